Unit seeds for global placement
===============================

The global route after the tree of ``signoff_3_clean_checkout`` overflows by 48,289, and most of
the overflow lies over D0, D2, F and B in the west half of the band, where the router spills from
full streets. On that run's placement several units lie far from the SRAM faces that they use or
straddle a band SRAM: the defragmentation unit sits 400 to 900 um east of F, the parser runs from
x 147 to 1,176 um, and the entries of the receive FIFO and the keys of the defragmentation
contexts each spread over more than 1 mm. We asked whether a placement that starts every unit in
its planned area keeps the units compact, and whether that cuts the wire demand in the west half.

How the seeds work
------------------

With seeds in the settings (``placement.unit_seeds``), ``global.tcl`` runs the initial placement
alone, moves each unit named there into part of a region of the plan, and then starts Nesterov placement
from there (``-skip_initial_place``). A cell belongs to the longest instance-name prefix that it
matches, so the agreement addresses (``u_reorder_engine/agr_ta``), which only the parser's lookup
reads, start with the parser and not with the rest of the engine. Each unit keeps the shape that
the initial placement gave it, scaled from its 5th to its 95th percentile onto its seed. The
descriptor store, the reset control and the top-level cells are not seeded.

Two settings make the seeds hold. The first trial spread each unit over its whole area, which
left the placement at an overflow of 0.548. The placer makes its first timing-driven repair once
the overflow falls below about 0.64 (at 0.634 in the stock placement), so that repair ran at the
first iteration on the seeds' long nets (HPWL 6.39 m against 0.93 m at the start of the stock
placement) and had not finished after 8 minutes. We stopped it. Each seed is now shrunk until
its cells would fill its rows twice over (``seed_density``), and the placement starts at an
overflow of 0.76 to 0.82. With the placer's default initial density penalty, the wirelength pull
then gathered the units into one clump again before spreading them (overflow up to 0.906 at
iteration 60, HPWL from 4.18 to 1.67 m). At ten times the default the same happened (0.82 to 0.89
in 40 iterations, stopped). At 200 times the default (``seed_density_penalty``, 1.6e-2) the
overflow falls from the start, and the units stay where they were seeded unless their nets pull
them away.

Trials
------

Each trial ran ``global``, ``stitch``, ``place`` and ``route_trial`` at four threads on the
``pdn.odb`` of ``signoff_3_clean_checkout`` (netlist and flow of ``cd9a250``). The reference is
that run's ``place.odb``, trial-routed again here with the same script. The seeds were:

- ``spec``: the receive FIFO in the west half of the street above F, by the ``phy_`` pins, the
  staging control in the band west of F, the parser in the east half of the street above F with
  the agreement addresses beside it above B, the splitter below F, the defragmentation unit in the
  gap between F and B, the release sequencer in the north-west of the open block, the rest of the
  engine in the open block, the register file at its south edge by the AXI4-Lite pins, the update
  queue above C and the counters below C. The first run of it used the default density penalty
  and spread each unit's cells evenly over its seed in the order of the initial placement. The
  second used the scaled shape and the settings above.
- ``east``: as the second ``spec`` run, but with the defragmentation unit and the release
  sequencer in the north-west of the open block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference
     - ``spec``, default penalty
     - ``spec``
     - ``east``
   * - trial route overflow (usage)
     - 33,786 (77.39%)
     - 44,892 (80.70%)
     - 35,758 (78.39%)
     - 34,948 (77.85%)
   * - met1 / met2 / met3 / met4 overflow
     - 14,964 / 14,188 / 3,082 / 1,552
     - 20,569 / 18,007 / 4,354 / 1,962
     - 15,834 / 16,049 / 2,556 / 1,319
     - 15,268 / 15,596 / 2,550 / 1,534
   * - listed overflow in the west half
     - 19,559 of 25,150 (78%)
     - 22,074 of 28,263 (78%)
     - 20,385 of 26,239 (78%)
     - 20,387 of 26,063 (78%)
   * - spanning length (m)
     - 3.043
     - 3.049
     - 2.989
     - 2.975
   * - nets between units (m)
     - 0.410
     - 0.420
     - 0.369
     - 0.375
   * - net crossings of x = 850 um (through B)
     - 802
     - 927
     - 787
     - 813
   * - net crossings of x = 310 um (through F)
     - 412
     - 409
     - 383
     - 385
   * - core_clk setup placed, WNS / TNS (ns)
     - -0.068 / -0.912, 41 endpoints
     - -0.166 / -3.300, 44
     - -0.239 / -4.326, 51
     - -0.344 / -1.096, 12
   * - setup on the trial route, WNS / TNS (ns)
     - -2.04 / -932.07
     - -4.45 / -948.19
     - -4.78 / -2812.26
     - -5.30 / -1312.67
   * - regions above 60% before the tree
     - 9 of 17, 61.3 to 67.4%
     - 10 of 17, 60.9 to 69.1%
     - 10 of 17, 61.1 to 68.3%
     - 10 of 17, 60.8 to 68.5%

The west half is S0, S1, D0, D2, F and B with their streets, gaps and channels. The congestion
report lists at most 10,000 gcells of each direction, so its split is a sample of about three
quarters of the overflow. The crossings count the edges of each net's spanning tree that cross
the line inside the band (our own script). The first ``spec`` run also failed lite_clk at
placement (-1.554 ns, one endpoint).

With the default penalty the seeds were lost and every figure got worse. With the stronger
penalty the units held where they were seeded, but one. Seeded in the gap between F and B, the
defragmentation unit moved into the open block (29,561 of its 35,659 um2), because 570 of its nets
go to the release sequencer, the engine, the update queue and the descriptor store against 71 to
F. Seeding it there in the first place (``east``) gave nearly the same placement. The per-unit
spread of ``east`` against the reference, cells only, 10th to 90th percentile in um:

.. list-table::
   :header-rows: 1

   * - Unit
     - Reference x / y
     - ``east`` x / y
   * - reorder engine
     - 1,118-1,658 / 500-900
     - 759-1,637 / 479-813
   * - parser
     - 147-1,176 / 457-1,001
     - 199-1,006 / 743-1,047
   * - update queue
     - 1,484-2,180 / 952-1,042
     - 1,567-2,200 / 873-1,031
   * - splitter
     - 23-444 / 430-683
     - 33-559 / 441-563
   * - counters
     - 1,931-2,219 / 462-740
     - 1,871-2,212 / 460-604
   * - defragmentation
     - 443-965 / 960-1,053
     - 1,064-1,398 / 868-1,031
   * - release sequencer
     - 770-1,302 / 936-1,031
     - 1,267-1,584 / 821-1,134
   * - receive FIFO
     - 29-744 / 957-1,265
     - 16-128 / 770-1,164
   * - register file
     - 1,349-1,522 / 117-490
     - 769-1,523 / 122-468

The register file was seeded at the south edge of the open block, but the placer split it between
the channels on both sides of D2, by the AXI4-Lite write and read pins, so its own nets now run
past D2. The listed overflow over D2 grew from 3,967 to 5,031, the most of any region.

The gated groups shrank where their unit did: the receive FIFO entries from 1,129 to 623 um of
half perimeter (median of 16 gates), the defragmentation keys from 1,032 to 454 um, the update
queue entries from 533 to 486 um. The agreement addresses grew from 325 to 820 um (high half),
since they now lie above F and B while their writes come from the register file at the south
edge.

Why the west half did not gain
------------------------------

The band is filled to the placer's 0.64 in every street, so what leaves the west half is
replaced. In ``east`` the defragmentation unit and the sequencer left it (about 35,000 um2), and
33,000 um2 of the engine took their place: the agreement addresses as seeded, and the agreement
timers (``timeout_r``, ``ticks_left``) and their logic in the street below B. The engine's own
nets now cross B instead of the defragmentation unit's, and the line through B is crossed by
787 to 813 nets in every trial. The two streets beside B have about 755 horizontal tracks on met1
and met3 after the router's 20% (our estimate, before the cells' own use of met1), so B stays over
capacity whichever units stand there. The wire that the seeds save (2% of the spanning length,
9% of the nets between units) lies mostly in the open block and the east, where there was room.

After the tree
--------------

``east`` went on through ``cts``, ``shift_hold`` and ``grt`` (adjustment 0.2,
``ALLOW_ROUTING_FAULTS=1``), four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference
     - ``east``
   * - setup after the tree and its repair, ss_100C_1v60 (ns)
     - -0.423 / -4.972, 69 endpoints
     - -0.262 / -2.414, 67 endpoints
   * - hold cells (dlygate4sd3_1), tree stage and shift-mode stage
     - 2,234 and 2,247
     - 1,819 and 1,830
   * - clock buffers (of them clkbuf_16)
     - 1,861 (1,796)
     - 1,847 (1,779)
   * - standard-cell area with taps after the shift-mode stage (um2)
     - 602,414
     - 595,409
   * - spanning length after the tree (m)
     - 3.345
     - 3.258
   * - nets between units after the tree (m)
     - 0.421
     - 0.382
   * - global route overflow (usage)
     - 48,289 (84.06%)
     - 45,232 (83.21%)
   * - met1 / met2 / met3 / met4 overflow
     - 18,962 / 17,154 / 7,306 / 4,867
     - 18,728 / 16,823 / 6,102 / 3,579
   * - listed overflow in the west half
     - 19,133 of 24,365 (79%)
     - 19,720 of 25,220 (78%)
   * - setup on the overflowing route's parasitics (ns)
     - -9.831 / -3,772.197, 2,053 endpoints
     - -23.257 / -6,787.098, 2,924 endpoints

The route's own lines:

.. code-block:: text

   met1            236363        204061           86.33%             6 /  1 / 18728
   met2            209680        198057           94.46%             1 /  5 / 16823
   met3            165163        126318           76.48%             6 /  1 / 6102
   met4             98426         62032           63.02%             2 /  4 / 3579
   Total           709632        590468           83.21%            15 / 11 / 45232
   grt: setup ss_100C_1v60 core_clk wns -23.257 tns -6787.098 failing 2924 of 20015

After the tree the seeded placement overflows by 6.3% less, mostly on met3 and met4, although its
trial route before the tree overflowed by 3.4% more. The two routes disagree in sign, so one
trial route says little about a change of this size, and each figure here comes from a single
run. The west half still holds 78% of the listed overflow, now more over B and D2 and less over
D0 and S0. The tree gained most: 415 fewer hold cells, 7,000 um2 less area, and setup after the
tree 0.161 ns better. The slack on the overflowing route's parasitics is much worse, and we did
not trace its worst paths. The flow does not repair on those parasitics, because an overflowing
route's detours are not the design's wires, but a placement that routes worse on them may also
time worse once routed.

Result
------

The seeds keep the units where they are seeded, except where their nets pull them away, and they
save wire. Before the tree they do not cut the demand in the west half: its listed overflow is
20,387 against 19,559, and the line through B is crossed as often. After the tree the west half
keeps its share of a 6.3% smaller overflow, so it gains about as much as the whole, and that gain
rests on one route that its own trial route contradicts. The overflow moves between B, D2, D0
and S0, because the west half holds as many cells as before. We do not propose the seeds for the
flow on the strength of these runs. A placement that lowers the west half's
demand has to take cells out of it, which in ``route_5_row_route`` moved the crowding east and
doubled the overflow after the tree, or move wires out of it (fewer nets between the parser and
the agreement addresses, or the engine's timers outside the streets beside B).

With the tree stage of ``d9cca2f`` on the ``east`` placement, the tree took 526 hold cells and
setup after the tree was -0.338 ns at 2 endpoints, but the route after the tree overflowed by
53,909 at 83.94% usage (met1 22,959, met2 22,480), against 44,413 for the same tree on the
placement of ``signoff_3_clean_checkout`` and 45,232 for the seeds with the old tree. That route
ran at six threads, the others at four. The two gains do not add, and the spread between single
routes is larger than either gain.

Not run
-------

No detailed route, extraction or sign-off was run on any of these databases, and hold, port
skew and slew were not judged beyond the stages' own reports. Only the densities of
``scripts/check_floorplan.py`` were read. The two stopped runs (seeds spread over their whole
area, and the penalty at ten times the default) were not measured. Every slack rests on the SRAMs'
typical-only Liberty and on placement or global-route parasitics, so it is an estimate.

The seeds stay in ``global.tcl`` as an option, and ``flow/settings.yaml`` leaves the list empty,
so the flow places as before. The ``east`` trial is repeated by setting the list to these seeds:

.. code-block:: yaml

   unit_seeds:
     - {prefix: "u_rx_fifo/", region: F_north, part: [0.0, 0.0, 0.5, 1.0]}
     - {prefix: "u_staging_buffer/", region: band_1, part: [0.0, 0.3, 1.0, 0.7]}
     - {prefix: "u_mpdu_parser/", region: F_north, part: [0.5, 0.0, 1.0, 1.0]}
     - {prefix: "u_reorder_core/u_reorder_engine/agr_ta", region: B_north, part: [0.0, 0.0, 0.6, 1.0]}
     - {prefix: "u_amsdu_splitter/", region: F_south, part: [0.0, 0.0, 1.0, 1.0]}
     - {prefix: "u_defrag/", region: band_3, part: [0.0, 0.6, 0.35, 1.0]}
     - {prefix: "u_reorder_core/u_release_sequencer/", region: band_3, part: [0.35, 0.75, 0.7, 1.0]}
     - {prefix: "u_reorder_core/u_reorder_engine/", region: band_3, part: [0.0, 0.0, 1.0, 0.7]}
     - {prefix: "u_regs/", region: band_3, part: [0.5, 0.0, 0.8, 0.2]}
     - {prefix: "u_update_queue/", region: C_north, part: [0.0, 0.0, 1.0, 1.0]}
     - {prefix: "u_counters/", region: C_south, part: [0.0, 0.0, 1.0, 1.0]}

The trials ran on the flow of ``ac1fa2c`` with this code in ``global.tcl``, which differs from
the committed option only in its line breaks and the condition around it. Run again with the
code as it stood after the trials, ``global``, ``stitch`` and ``place`` gave the same placement,
instance for instance, and the same chains.
