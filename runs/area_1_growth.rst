Standard-cell area from synthesis to the route
==============================================

The synthesized netlist fills 48% of the core less the SRAMs, as the outline rule sets it, and
the rows hold about two thirds of their area once the tree is built, which is where the global
route runs out of track. We broke that growth down by stage and by cell class, to find which part
each stage adds and whether it can be cut where it comes from.

The figures come from the stage databases of the third clean-checkout run (``make signoff`` at
eight threads in a clean clone of ``cd9a250``, ``signoff_3_clean_checkout``), read with our own
script that sums each instance's master area by class. Synthesis is the floorplan database, which
holds the synthesized netlist unchanged. The rows of the core hold 878,799 um2
(``global.tcl``'s count). Areas are in um2, counts in brackets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Of the rows
     - Added
     - What was added
   * - synthesis
     - 410,643
     - 46.7%
     -
     - 10,312 flops 206,663; logic 163,842; inverters 19,686; buffers 9,106; 362 clock gates
       6,794; clock buffers and inverters that synthesis used as logic 4,412
   * - scan
     - 475,218
     - 54.1%
     - 64,576
     - every flop to its scan twin (``sdfxtp_1`` is 26.28 against 20.02 for ``dfxtp_1``)
   * - taps
     - 493,712
     - 56.2%
     - 18,494
     - 14,781 tap cells at the kit's 14 um
   * - global placement and repair
     - 530,807
     - 60.4%
     - 37,095
     - buffers +34,186 (1,382 to 5,730); sizing +4,996; ties +1,374 (403 inserted); 1,100 of
       synthesis's clock buffers and inverters removed, -4,072
   * - stitch, legalization
     - 531,248
     - 60.5%
     - 441
     - 12 lockup latches and the scan-enable buffers
   * - tree and its repair
     - 602,284
     - 68.5%
     - 71,036
     - clock buffers +45,692 (1,855, of which 1,796 ``clkbuf_16``); hold delay cells +22,361
       (2,234 ``dlygate4sd3_1``); gates taken at drive 4 +1,359; setup repair +1,624
   * - shift-mode hold
     - 602,414
     - 68.5%
     - 130
     - 13 delay cells

From synthesis to the route the standard cells grow by 191,771 um2, 46.7%: the scan swap gives
34% of it, the tree 24%, placement repair 19%, hold repair 12% and the taps 10%. The route adds
nothing, because an overflowing global route is neither repaired nor given diodes.

Where each part comes from
--------------------------

- Scan swap. The requirements put every flop on one of eight chains, and the kit has no scan
  flop smaller than ``sdfxtp_1``. It can only fall with the flop count, which ``SYNTH_OPT_HIER``
  already took from 10,460 to 10,312 (``synth_3_constants``).
- Taps. The kit's rule sets the distance; nothing to cut.
- Placement repair. The timing-driven global placer runs the resizer twice, at overflow 0.63 and
  0.19, and keeps its buffers: 1,138 and 827 buffers and 19,355 um2 (the placer's own line,
  ``Total timing-driven delta area: 19355.11 (+3.79%)``). After placement, ``repair_design``
  adds 636 buffers in 296 nets, the port buffers add 252 and the scan-enable trees 276.
- Tree. The tree builder takes ``clkbuf_16`` for 1,796 of its 1,855 buffers, leaves included.
  A tree of ``clkbuf_4`` and ``clkbuf_8`` alone is recorded in ``cts_1_port_registers``: 1,278
  hold insertions, but setup after the tree 0.155 ns worse than the tree that was kept. On the
  placement of this run, ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8`` (an edit not
  committed) made 283 of the buffers ``clkbuf_8`` and 1,626 ``clkbuf_16``, 4,100 um2 less, left
  the clock pins over 150 ps at ss_100C_1v60 at 1,652 (1,651), and took setup after the tree to
  -0.486 ns at 137 endpoints (-0.423 at 69). Not kept.
- Hold repair. At the fast corner, before repair, 1,195 endpoints miss hold (989 of them on
  core_clk, worst -0.417 ns), and with the stage's margin of 0.1 ns the repair finds 3,576 and
  adds 2,234 delay cells.

A trial that cut two parts
--------------------------

We ran the stages from the floorplan of that run to the tree again, six threads, with two edits
that are not committed: ``-keep_resize_below_overflow 0`` on the global placer, so that its
resizer only estimates and the repair after placement does the buffering at the final places,
and a hold margin of 0.0 instead of 0.1 in ``cts.tcl``, since the global-route stage repairs hold
again on its own parasitics once the route is clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run on ``cd9a250``
     - Trial
   * - Buffers after placement
     - 5,749
     - 3,625
   * - Standard cells after placement (um2)
     - 531,248
     - 537,069
   * - Placed setup, core_clk (ns, endpoints)
     - -0.068 (41)
     - -0.359 (223)
   * - Hold delay cells after the tree
     - 2,247
     - 2,092
   * - Setup after the tree, core_clk (ns, endpoints)
     - -0.423 (69)
     - -0.220 (37)
   * - Standard cells after the tree (um2)
     - 602,414
     - 605,517

Without the placer's buffers, the repair after placement inserted 1,585 buffers in place of
about 2,600, but sized more, and the placed area rose by 5,800 um2 with placed setup 0.29 ns
worse. With no hold margin the repair still inserted 2,092 delay cells: most of the hold misses
need several cells each, so the margin is not what sets their number. The cells after the tree
came out 3,100 um2 above the run, so the trial was stopped before its global route and nothing
is kept. Its setup after the tree (-0.220 ns) was better than the run's, but on a placement whose
own timing was worse, so it tells nothing of either edit alone.

So the growth that can still be cut lies in the tree: its buffers, and the hold misses that come
with it (989 core_clk endpoints before repair). The scan swap and the taps are set by the
requirements and the kit.
