Fifth clean-checkout sign-off run
=================================

We cloned ``d83915b`` into an empty folder and ran ``make THREADS=8 ALLOW_ROUTING_FAULTS=1
ROUTE_ITERATIONS=1 signoff`` in it, as for ``signoff_4_clean_checkout``. It is the first full run
of the netlist in which the update queue keeps its entry words in spare rows of D0 and D1
(``77b79d0``, ``runs/arch_1_queue_memory.rst``). Synthesis, the tree and the global route after
it gave exactly the figures of that change's trial: 50,904 cells, setup after the tree -0.330 ns
at 7 endpoints, 795 hold cells and 37,487 overflow at 78.59%. The frozen design ran to GDS,
hand-off views and its sign-off in 1 h 39 min, and the ECO, its checks, views and sign-off in
1 h 06 min more (2 h 45 min in all). This run is release 1.1, and its hand-off views give the
figures of the integration notes.

Both sign-off runs failed only their ``record`` check, because setup, hold, cell area, wire
length and the ECO's share moved from the recorded figures. Run again with ``--record`` on the
same build (own output folders), both gave SIGNOFF OPEN, and ``runs/signoff.csv`` holds those
figures. On this netlist ``equiv`` and ``rtl`` pass (9,535 of 9,535 registers proved against the
synthesized netlist; against the RTL 24 of 29,362 compare points rest on random runs, none
differs).

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_4_clean_checkout`` (``39030b3``)
     - This run (``d83915b``)
   * - cells after synthesis, flops
     - 51,706, 10,312
     - 50,904, 9,535
   * - tree cells and area, clock spanning length
     - 2,284, 23,853 um2, 0.403 m
     - 2,611, 22,883 um2, 0.330 m
   * - tree stage's target arrival, branch means (ss_100C_1v60)
     - 4.097 ns, 3.044 to 4.587 ns
     - 4.139 ns, 3.097 to 4.459 ns
   * - setup after the tree and its repair, hold cells (placement parasitics)
     - -0.180 ns at 2 endpoints, 769
     - -0.330 ns at 7 endpoints, 795
   * - spanning length after the tree
     - 3.293 m
     - 3.162 m
   * - global route after the tree, nets inside an SRAM
     - 44,413 at 82.75%, 779
     - 37,487 at 78.59%, 646
   * - router violations after one iteration
     - 229,442
     - 208,566
   * - sign-off routing markers, shorts
     - 37,132, 67,079
     - 36,591, 65,143
   * - DRC, antenna nets
     - 51,492, 938
     - 43,930, 949
   * - LVS shorts, wires touching the SRAMs' inner met1
     - 962, 124,687
     - 979, 112,912
   * - setup, ss_100C_1v60 / tt_025C_1v80
     - -13.410 ns (1,773 endpoints) / -0.536 ns
     - -9.574 ns (1,807 endpoints) / +0.396 ns
   * - output setup, ss_100C_1v60
     - -0.321 ns at ``scan_out[1]``
     - -4.201 ns at ``msdu_tdata[28]``, 7 of 139
   * - hold, func ss / tt / ff
     - -1.624 / -1.149 / -0.710 ns
     - -1.728 / -1.136 / -0.647 ns
   * - hold, shift ss
     - -1.624 ns
     - -1.728 ns
   * - ``core_clk`` port skew, ss_100C_1v60 / tt_025C_1v80
     - 1.934 ns, 42 of 666 over / 1.249 ns
     - 0.518 ns, 1 of 666 over / 0.267 ns
   * - ``rx_clk`` port skew, ss_100C_1v60
     - 0.812 ns, 5 of 602 over
     - 0.419 ns, met
   * - clock-pin slew, tt_025C_1v80
     - 1,894.9 ps, 2,554 pins over
     - 542.8 ps, 1,911 of 9,545 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,904 and 550
     - 1,841 and 555
   * - standard-cell area by sign-off's count, placed cells
     - 546,510 um2, 58,430
     - 525,139 um2, 58,191
   * - power, IR drop VDD / VSS (estimates)
     - 79.16 mW, 0.112% / 0.121%
     - 80.02 mW, 0.112% / 0.127%
   * - verdict
     - FAIL, 21 pass (record); OPEN after ``--record``
     - FAIL, 21 pass (record); OPEN after ``--record``

With 777 flops fewer the route after the tree overflows by 16% less, and 133 fewer nets run
across a macro, but the one-iteration detailed route still shorts and detours, so the layout
checks moved by a few percent only (DRC by 15%). The clock figures moved most. Every ``rx_clk``
port register and all but one ``core_clk`` port register lie within 0.5 ns of the mean at ss;
the one left is again ``u_amsdu_splitter/split_done``, 0.518 ns early. The worst clock pin is
542.8 ps (1,894.9 before) on a tree built by the same stage, so we read the earlier figure as
the detours of that route's clock nets rather than a lack of drive in the tree. We did not trace
it pin by pin. Slack moved less: setup at ss gained 3.8 ns and is met at tt, while hold and the
output setup got worse. The worst setup path runs from
``u_mpdu_parser/crc[2]`` into the enable of a head-cache slot gate of the update queue, on a
detoured net, and a new output miss sits at the splitter's ``msdu_tdata[28]`` register. The
worst hold paths run from the write-pointer synchronizer of ``u_rx_fifo`` into a scan input of
the defragmentation contexts.

Kit-update ECO
--------------

.. code-block:: text

   eco: 58191 standard cells in the frozen database, 761 banned
   eco: hold repair added 658 removed 0 resized 0; since the frozen database 3095 changes, 5.32% of 58191 (limit 8%)
   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   eco: 1729 frozen instances moved
   eco: 8602 nets lose their wires for the reroute
   eco: 0 banned instances left

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_4_clean_checkout``
     - This run
   * - banned instances before, after
     - 820, 0
     - 761, 0
   * - cells added, resized, share (``make check-eco``)
     - 995, 2,474, 5.94% (sign-off counts 5.84%)
     - 774, 2,321, 5.32% (sign-off counts 5.25%)
   * - router violations after one iteration of the reroute
     - 417,103
     - 351,186
   * - sign-off routing markers, shorts
     - 39,537, 95,648
     - 36,689, 90,102
   * - DRC, antenna nets, LVS shorts
     - 100,821, 831, 968
     - 89,495, 790, 913
   * - setup, output setup, ss_100C_1v60
     - -9.986 ns, -6.761 ns
     - -10.969 ns (2,128 endpoints), -2.762 ns at ``msdu_tuser``
   * - hold, func ss / tt / ff
     - -0.271 / -0.266 / -0.179 ns
     - +0.030 / -0.172 (15 endpoints) / -0.021 ns (3 endpoints)
   * - hold, shift ss
     - -1.219 ns
     - -0.201 ns (6 endpoints)
   * - ``core_clk`` port skew, ``rx_clk`` port skew
     - 1.891 ns, 0.886 ns
     - 0.562 ns (2 of 666 over), 0.473 ns
   * - clock-pin slew, tt_025C_1v80
     - 2,139.8 ps, 3,810 pins over
     - 477.0 ps, 3,199 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 960 and 186
     - 1,097 and 173
   * - power, IR drop VDD / VSS (estimates)
     - 80.02 mW, 0.097% / 0.114%
     - 80.82 mW, 0.101% / 0.125%
   * - verdict
     - FAIL, 22 pass (record); OPEN after ``--record``
     - FAIL, 22 pass (record); OPEN after ``--record``

Every ECO step passed (``check-eco`` with its failing cases, the ECO's hand-off views, feed
points, four-state and scan shift), and sign-off's ``frozen`` check found no change to ports,
logic, clock tree, pins, pin order or outline. The ECO's functional hold now meets at ss, and
its worst setup path runs inside the reorder engine (``select_phase_a`` to ``walk_block1[6]``)
on the reroute's detour.

What was not run: no clean route exists, so every layout and extracted-timing figure here rests
on a route that shorts and detours. The picture ``runs/signoff_5_routed.png`` is the frozen
design's GDS.
