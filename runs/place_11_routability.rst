Routability-driven placement and the nets that cross the SRAMs
==============================================================

The global route after the tree of ``77b79d0`` overflows by 37,487 at 78.59% usage. Over a
macro every signal layer is blocked, so FastRoute reports a wire that it takes across an SRAM as
one unit of overflow in each gcell it passes. We counted those nets on the route's guides
(``make sram-crossings``, ``flow/scripts/sram_crossings.py``). A guide counts when it lies more
than one gcell inside an SRAM, so pin access at the faces is left out.

.. code-block:: text

   crossings: 646 of 58313 routed nets run inside an SRAM, 0.254 m of guide inside
   crossings: by SRAM B 163, D0 143, D2 110, F 74, S0 56, C 48, D1 47, D3 43, S1 12
   crossings: by layer met1 0.131 m, met2 0.091 m, met3 0.020 m, met4 0.012 m
   crossings:    84 nets   38.5 mm  u_descriptor_store -> u_descriptor_store
   crossings:    59 nets   22.8 mm  u_defrag -> u_defrag
   crossings:    55 nets   14.7 mm  clock
   crossings:    46 nets   18.7 mm  u_regs -> u_regs
   crossings:    30 nets   10.6 mm  u_mpdu_parser -> u_mpdu_parser
   crossings:    30 nets   15.9 mm  u_update_queue -> u_defrag

On the route of ``39030b3`` the same count gives 779 nets and 0.300 m. So about 1.1% of the nets
find no path in the streets, and their detours over the macros make up most of the overflow. No
class dominates. They are nets between cells of one unit on two sides of an SRAM, such as the
descriptor store's bank registers beside D2 and D3 and their sources in the band, or the
register file's read data between the two channels of its AXI4-Lite pins, which run across D2.
The streets above and below F and B carry them together with the cells that they hold at 64% to
68% (``check_floorplan``). The band between B and C holds 511 of the 23,304 units of overflow
that the congestion report lists.

Routability-driven placement
----------------------------

That uneven load is what the placer's routability mode is meant to even out. It inflates the
cells where its congestion estimate is high, so that they spread towards emptier rows. Both
runs started from the synthesized netlist of ``77b79d0`` with ``routability_driven`` set in
``flow/settings.yaml`` and ran to the global route after the tree at three threads. The first
used the placer's own wire-density estimate (RUDY). The second asked it to run FastRoute for its
estimate (``-routability_use_grt``), with the flow's adjustment of 0.2.

The RUDY run inflated the cells by 26.6% and spread them, but the wire grew with them:

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 130537.50 (+26.64%)
   [INFO GPL-1014] Final placement area: 638235.38 (+30.23%)
   met2            209680        206758           98.61%             1 /  8 / 22067
   Total           713288        626009           87.76%            12 / 16 / 61692

The FastRoute estimate found that no inflation the rows can hold brings the congestion down to
its target, reverted to its least congested iteration, and then crashed in the timing-driven
repair that follows:

.. code-block:: text

   [INFO GPL-0075] Final routing congestion: 1.4999917
   [INFO GPL-0079] New target density: 1.1548815
   [INFO GPL-0053] Target density 1.1549 exceeds the maximum allowed 0.9900.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin

The crash is a fault of the placer in this combination of options. We did not work round it,
because its own estimate already says that spreading cannot reach its target in this outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``77b79d0``
     - routability, RUDY
   * - setup after the tree and its repair (placement parasitics)
     - -0.330 ns, 7 endpoints
     - -1.884 ns, 20 endpoints
   * - hold cells
     - 795
     - 886
   * - regions above 60% before the tree
     - 7 of 17, worst above B 68.0%
     - 8 of 17, worst below F 77.5%
   * - spanning length after the tree
     - 3.162 m
     - 3.567 m
   * - global route after the tree, overflow and usage
     - 37,487, 78.59%
     - 61,692, 87.76%
   * - global route met1 / met2 / met3 / met4
     - 15,732 / 13,489 / 5,710 / 2,556
     - 23,549 / 22,067 / 9,387 / 6,689
   * - global route wire length
     - 5.53 m
     - 6.14 m
   * - nets inside an SRAM
     - 646, 0.254 m
     - 912, 0.385 m
   * - setup on the global route's parasitics
     - -9.758 ns, 1,943 endpoints
     - -12.270 ns, 2,196 endpoints

Neither run is kept, and the flow keeps ``routability_driven: false``.

Repeat at another thread count
------------------------------

Single runs of different netlists moved unchanged paths by up to 0.5 ns
(``runs/arch_1_queue_memory.rst``), so we ran the same commit again at four threads instead of
eight, from synthesis to the global route after the tree. Every figure repeated exactly: the same
netlist, placement area (509,049 um2), setup after the tree (-0.330 ns, 7 endpoints), 795 hold
cells, spanning length (3.162 m) and route (37,487 at 78.59%, 5,531,626 um). The flow is
deterministic across thread counts, so a repeat cannot show the placer's spread on one netlist.
That spread shows only between netlists, and its size is still not separated from the effect of
a change.

What follows
------------

Spreading does not help, because the only rows with room are the channels between row SRAMs
and the east end of the band, away from the ends of these wires. The route needs fewer wires in
the streets around F and B. The crossing count names where. The
descriptor store's write data fan out from one register in the band to the four banks' write
registers at the mouths of their channels, in both rows, and the defragmentation unit and the
register file are each split over two sides of an SRAM. These, and the remaining flop groups
that the requirements do not name, are the next candidates.

Not run
-------

The FastRoute estimate was not run without the timing-driven mode, and no detailed route was
started on either placement. Slack figures rest on the SRAMs' typical-only timing views and are
estimates.
