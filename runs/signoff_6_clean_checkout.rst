Sixth clean-checkout sign-off run
=================================

We cloned ``abebe82`` into an empty folder and ran ``make THREADS=8 ALLOW_ROUTING_FAULTS=1
ROUTE_ITERATIONS=1 signoff`` in it, as for ``signoff_5_clean_checkout``. It is the first full run
of the RTL with the nine mends at the ports since release 1.1: the reset bridge and an agreement
command cut by a lite reset (``51db815``, ``e62cfc6``), the generation of fragments, of the
parser's lookup and of queued updates (``e12c2c6``, ``83d2c2a``, ``70fbf73``), the walk against
the next update of its agreement (``f086fd9``) and counter reads behind owed walk counts
(``4326ec5``). The floorplan, the constraints and every flow stage are those of release 1.1. The
frozen design ran to GDS, its hand-off views and its sign-off in 3 h 23 min, against 1 h 39 min on
``d83915b``, because the global route after the tree (56 min) and the one detailed-route
iteration (52 min) took longer on a route that overflows more.

The commits after ``abebe82`` change no RTL, constraint or flow file. One of them reworks the
``counters`` run's timeout read (``41c02f0``), whose first form failed on the merged engine. The
frozen sign-off inside ``make signoff`` ran the bench of ``abebe82``, so its ``counters`` run
failed there and took bench, coverage, mutants and gatesim with it. The ECO's sign-off and the
``--record`` runs below read the testbench cases of ``45d370c``.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_5_clean_checkout`` (``d83915b``)
     - This run (``abebe82``)
   * - cells after synthesis, flops
     - 50,904, 9,535
     - 50,669, 9,585
   * - tree stage's target arrival for ``core_clk``, clock spanning length
     - 4.139 ns, 0.330 m
     - 4.188 ns, 0.313 m
   * - tree cells and area (drivers of clock nets in the tree database)
     - 2,611, 22,883 um2
     - 2,726, 22,395 um2
   * - setup after the tree and its repair, hold cells (placement parasitics)
     - -0.330 ns at 7 endpoints, 795
     - -0.088 ns at 4 endpoints, 780
   * - spanning length after the tree
     - 3.162 m
     - 3.294 m
   * - density before the tree, regions above 60%
     - 7, worst above B 68.0%
     - 7 of 16, worst below B 69.0% (above B 68.1%, above F 66.5%)
   * - global route after the tree, nets inside an SRAM
     - 37,487 at 78.59%, 646
     - 45,547 at 81.70%, 752
   * - router violations after one iteration
     - 208,566
     - 248,720
   * - sign-off routing markers, shorts
     - 36,591, 65,143
     - 37,073, 73,833
   * - DRC, antenna nets
     - 43,930, 949
     - 54,222, 939
   * - LVS shorts, wires touching the SRAMs' inner met1
     - 979, 112,912
     - 865, 121,854
   * - setup, ss_100C_1v60 / tt_025C_1v80
     - -9.574 ns (1,807 endpoints) / +0.396 ns
     - -11.224 ns (2,162 endpoints) / -0.093 ns (1 endpoint)
   * - output setup, ss_100C_1v60
     - -4.201 ns at ``msdu_tdata[28]``, 7 of 139
     - -6.701 ns at ``msdu_tdata[27]``, 10 of 139
   * - hold, func ss / tt / ff, shift ss
     - -1.728 / -1.136 / -0.647 ns, -1.728 ns
     - -2.888 / -1.812 / -1.045 ns, -2.888 ns
   * - ``core_clk`` port skew, ss_100C_1v60 / tt_025C_1v80, ``rx_clk`` at ss
     - 0.518 ns, 1 of 666 over / 0.267 ns, 0.419 ns
     - 0.606 ns, 40 of 666 over / 0.367 ns, 0.158 ns
   * - clock-pin slew, tt_025C_1v80
     - 542.8 ps, 1,911 of 9,545 pins over
     - 1,743 ps, 1,845 of 9,597 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,841 and 555
     - 1,651 and 479
   * - standard-cell area by sign-off's count, placed cells
     - 525,139 um2, 58,191
     - 530,476 um2, 58,421
   * - power, IR drop VDD / VSS (estimates)
     - 80.02 mW, 0.112% / 0.127%
     - 80.72 mW, 0.112% / 0.125%

The mends cost 50 flops and little area (cells after synthesis fell by 235, cell area rose by
1%), and setup after the tree and its repair came closer than on any earlier run (-0.088 ns at 4
endpoints). The route went the other way. One start of the global route after the tree overflows
by 45,547, 21% above release 1.1 and outside the spread of 37,487 to 39,048 that three placement
densities gave on that netlist (``floorplan_1_candidates``), and 752 nets run across an SRAM
against 646. Three of the mends add fan-in from the agreement table: the defragmentation stage
reads every agreement's valid flag and generation, the engine's hold decision reads which
agreements have a queued timeout walk, and the parser registers its TA compare in every cycle of
an MPDU. We did not trace the overflow to nets, so which change moved the route is not known.

Every layout and extracted-timing check inherits the detours. The worst setup path runs from the
defragmentation stage register (``u_defrag/stage_update[48]``) to its descriptor register, through
the new generation compare, and it is also the one endpoint that misses at tt_025C_1v80 (-0.093
ns), where release 1.1 met setup. The worst hold path runs from a defragmentation count into a
context's scan input, and the worst clock pin is a synchronizer of the receive FIFO
(``u_rx_fifo/g_read_sync[4]``, 1,743 ps). ``rx_clk`` port skew improved to 0.158 ns, ``core_clk``
port skew now misses at 40 port registers. ``equiv`` passes (9,585 of 9,585 registers) and
``rtl`` passes (9,613 of 9,645 register next states proved, the rest in 64 random runs with no
difference). The four-state check and the scan shift of all eight chains (1,198 or 1,199 flops,
10 lockup latches) passed on the routed netlist.

.. code-block:: text

   setup/func/ss_100C_1v60: -11.224 ns, u_defrag/stage_update[48]$_DFF_P_/Q to u_defrag/defrag_desc[37]$_DFF_P_/D; 2162 of 19971 endpoints miss
   setup/func/tt_025C_1v80: -0.092621 ns, u_defrag/stage_update[48]$_DFF_P_/Q to u_defrag/defrag_desc[37]$_DFF_P_/D; 1 of 19971 endpoints miss
   hold/func/ss_100C_1v60: -2.8883 ns, u_defrag/context_count[12]$_SDFF_PP1_/Q to u_defrag/g_context[0].stored_retired[1]$_DFF_P_/SCD; 539 of 19945 endpoints miss
   port_skew/func/ss_100C_1v60/core_clk: 0.60608 ns (at most 0.5), u_staging_buffer/stage_rd_data[15]$_DFF_P_/CLK at 5.313, mean 4.707; 40 of 666 port registers over
   shorts: 73833 shorts

Kit-update ECO
--------------

.. code-block:: text

   eco: 58421 standard cells in the frozen database, 875 banned
   eco: setup repair added 56 removed 0 resized 1231; since the frozen database 2804 changes, 4.80% of 58421 (limit 8%)
   eco: hold repair added 1027 removed 0 resized 0; since the frozen database 3831 changes, 6.56% of 58421 (limit 8%)
   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   eco: 2035 frozen instances moved
   eco: 10257 nets lose their wires for the reroute
   eco: 0 banned instances left

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_5_clean_checkout``
     - This run
   * - banned instances before, after
     - 761, 0
     - 875, 0
   * - cells added, resized, share (``make check-eco``)
     - 774, 2,321, 5.32% (sign-off counts 5.25%)
     - 1,200, 2,631, 6.56% (sign-off counts 6.43%)
   * - router violations after one iteration of the reroute
     - 351,186
     - 495,663
   * - sign-off routing markers, shorts
     - 36,689, 90,102
     - 39,634, 112,428
   * - DRC, antenna nets, LVS shorts
     - 89,495, 790, 913
     - 123,624, 850, 792
   * - setup, output setup, ss_100C_1v60
     - -10.969 ns (2,128 endpoints), -2.762 ns at ``msdu_tuser``
     - -12.772 ns (2,232 endpoints), -7.415 ns at ``msdu_tdata[28]``
   * - hold, func ss / tt / ff
     - +0.030 / -0.172 / -0.021 ns
     - -0.762 (2 endpoints) / -0.501 (58) / -0.291 ns (11)
   * - hold, shift ss
     - -0.201 ns
     - -0.762 ns
   * - ``core_clk`` port skew, ``rx_clk`` port skew
     - 0.562 ns (2 of 666 over), 0.473 ns
     - 0.577 ns (47 of 666 over), 0.190 ns
   * - clock-pin slew, tt_025C_1v80
     - 477.0 ps, 3,199 pins over
     - 1,677 ps, 3,081 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,097 and 173
     - 1,131 and 227
   * - power, IR drop VDD / VSS (estimates)
     - 80.82 mW, 0.101% / 0.125%
     - 81.51 mW, 0.100% / 0.118%
   * - verdict
     - FAIL, 22 pass (record); OPEN after ``--record``
     - FAIL, 22 pass (record); not run again with ``--record``

Every ECO step passed (``check-eco`` with its failing cases, the ECO's hand-off views, feed
points, four-state and scan shift), and sign-off's ``frozen`` check found no change to ports,
logic, clock tree, pins, pin order or outline. The ECO needed 1,027 hold cells against 658 on
``d83915b`` and took 6.56% of the cells, within the 8% limit. Its reroute of 10,257 nets over a
frozen route that overflows more left 41% more router violations. The ECO's functional hold no
longer meets at ss (-0.762 ns at 2 endpoints, from ``u_mpdu_parser/delimiter_error`` into a scan
input of the agreement table), and its worst setup path runs from the defragmentation unit's
output register into a clock-gate enable of the engine's store stage.

The whole ``make signoff`` took 5 h 51 min. The ECO's sign-off failed only its record check, and
for lack of time we did not run it again with ``--record``, so ``runs/signoff.csv`` still holds
the ECO's figures of ``d83915b``. The frozen design's ``--record`` run took 38 min.

.. code-block:: text

   setup/func/ss_100C_1v60: -12.772 ns, u_defrag/engine_update[52]$_DFF_P_/Q to u_reorder_core/u_reorder_engine/u_stage_gate/u_cell/GATE; 2232 of 19971 endpoints miss
   hold/func/ss_100C_1v60: -0.76153 ns, u_mpdu_parser/delimiter_error$_SDFF_PN0_/Q to u_reorder_core/u_reorder_engine/agr_ta[1080]$_DFF_P_/SCD; 2 of 19945 endpoints miss
   port_skew/func/ss_100C_1v60/core_clk: 0.57725 ns (at most 0.5), u_staging_buffer/stage_rd_data[15]$_DFF_P_/CLK at 5.462, mean 4.884; 47 of 666 port registers over
