Seventh clean-checkout sign-off run
===================================

We cloned ``b95d09f`` into an empty folder and ran the stages of ``make signoff`` in it at ten
threads (``THREADS=10 ALLOW_ROUTING_FAULTS=1 ROUTE_ITERATIONS=1``): the frozen flow to GDS and its
hand-off views, then the frozen design's four-state check, scan shift and sign-off beside the
kit-update ECO, its checks and its views, and last the ECO's sign-off. Both sign-offs ran with
``--record``, so ``runs/signoff.csv`` holds the figures of both designs from this run. The
commits after ``b95d09f`` (``5bb9615`` and the records) change the window run's cases and
documents only; the checkout was brought to ``5bb9615`` before the sign-off steps, so both
sign-offs ran that commit's cases.

It is the first full run of the reorder engine with the park register (``5655d45``, ``b95d09f``):
an update that waits for a walk of its own agreement no longer holds up the other agreements, a
retry with a hole before it in its block is a duplicate at once, and a reassembled MSDU never
waits aside. The floorplan, the constraints and every flow stage are those of the sixth run; the
thread count went from eight to ten, so placement and routing differ from it for that reason too.

The frozen flow took 3 h 1 min to its hand-off views: global placement 23.5 min, the tree 18.8
min, the global route after the tree 76 min and the one detailed-route iteration 49 min. The
frozen sign-off took 38 min beside the ECO, the ECO 1 h 27 min to its views and its sign-off 51 min,
5 h 19 min in all.

Running the frozen design's checks and the ECO as two ``make`` calls on one build folder at the
same time did not work: both calls rewrote the content stamps of the shared stages at their start,
one of them found a stamp that the other had just moved, and the four-state and scan-shift targets
stopped at once. A later ``make four-state`` then took the stages as changed and began to rebuild
them from the tree on, and we stopped it before it had written a database. The four-state check
and the scan shift of both designs were therefore run by their scripts directly
(``scripts/four_state.sh``, ``scripts/scan_shift.py``, ``flow/scripts/feed_points.tcl``), with the
arguments that the ``make`` targets give them. The stamps are not safe for two ``make`` calls in
one build folder, so ``make signoff`` keeps its steps in sequence.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_6_clean_checkout`` (``abebe82``)
     - This run (``b95d09f``)
   * - cells after synthesis, flops
     - 50,669, 9,585
     - 51,358, 9,657
   * - tree stage's target arrival for ``core_clk``
     - 4.188 ns
     - 4.006 ns
   * - tree cells and area (drivers of clock nets in the tree database)
     - 2,726, 22,395 um2
     - 2,368, 20,924 um2
   * - setup after the tree and its repair, hold cells (placement parasitics)
     - -0.088 ns at 4 endpoints, 780
     - -0.616 ns at 32 endpoints, 584
   * - density before the tree, regions above 60%
     - 7 of 16, worst below B 69.0%
     - 8 of 16, worst below B 69.4% (above B 69.2%, above F 66.8%)
   * - global route after the tree
     - 45,547 at 81.70%
     - 47,811 at 83.39%
   * - router violations after one iteration
     - 248,720
     - 256,595
   * - sign-off routing markers, shorts
     - 37,073, 73,833
     - 36,852, 77,178
   * - DRC, antenna nets
     - 54,222, 939
     - 55,194, 895
   * - LVS shorts, wires touching the SRAMs' inner met1
     - 865, 121,854
     - 870, 131,160
   * - setup, ss_100C_1v60 / tt_025C_1v80
     - -11.224 ns (2,162 endpoints) / -0.093 ns (1 endpoint)
     - -5.537 ns (1,997 endpoints) / met
   * - output setup, ss_100C_1v60 / tt_025C_1v80
     - -6.701 ns at ``msdu_tdata[27]``, 10 of 139 / met
     - -5.317 ns at ``msdu_tkeep[0]``, 35 of 139 / -0.407 ns, 4 of 139
   * - hold, func ss / tt / ff, shift ss
     - -2.888 / -1.812 / -1.045 ns, -2.888 ns
     - -1.788 / -1.161 / -0.694 ns, -1.788 ns
   * - ``core_clk`` port skew, ss_100C_1v60 / tt_025C_1v80, ``rx_clk`` at ss
     - 0.606 ns, 40 of 666 over / 0.367 ns, 0.158 ns
     - 1.489 ns, 46 of 666 over / 0.923 ns, 0.186 ns
   * - clock-pin slew, tt_025C_1v80
     - 1,743 ps, 1,845 of 9,597 pins over
     - 368 ps, 1,508 of 9,667 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,651 and 479
     - 1,755 and 525
   * - standard-cell area by sign-off's count, placed cells
     - 530,476 um2, 58,421
     - 538,938 um2, 59,299
   * - power, IR drop VDD / VSS (estimates)
     - 80.72 mW, 0.112% / 0.125%
     - 80.25 mW, 0.112% / 0.124%
   * - verdict
     - FAIL in the run, OPEN after ``--record`` (21 pass)
     - OPEN (21 pass, 7 open)

The park register and the hole test cost 72 flops and 689 cells after synthesis. The tree came out
smaller than on ``abebe82`` and needed fewer hold cells, but setup after the tree and its repair
is 0.53 ns further from closure, at 32 endpoints that all start at the engine's registered release
word base (``release_base[0]``) and end at the read chip-select and address pins of the
descriptor banks or at their bank-select registers. That path, from the walk's posted word through
the sequencer's head multiplexer to the banks, did not change in the RTL; the new placement put
the engine farther from D1 and D3. The global route after the tree overflows by 47,811, 5% more
than on ``abebe82``, and one more region stands above the plan's density (below C 61.3%). We did
not count the nets that cross an SRAM in this run.

Every layout and extracted-timing check still inherits the detours. The extracted figures moved
in both directions against the sixth run: setup at ss is half as far off (-5.537 ns, from
``u_reorder_core/u_release_sequencer/source_out[16]`` into ``u_defrag/awaiting[0]``), internal
setup at tt is met and clock-pin slew is down to 368 ps, while ``core_clk`` port skew grew to
1.489 ns. Its worst port register (``u_amsdu_splitter/msdu_tdata[29]``) was within 0.2 ns of the
mean at the tree, so the skew comes from the routed clock wires. ``equiv`` passes (9,657 of 9,657
registers) and ``rtl`` passes (9,686 of 9,719 register next states proved, the rest in 64 random
runs with no difference). Bench, coverage (99.07% of lines, 98.51% of branches), mutants (29 of
30, and 20 of 20 in control after mutant 93 was set aside by sign-off's rule) and gatesim pass on
the cases of ``5bb9615``. The four-state check and the scan shift of all eight chains (1,207 or
1,208 flops, 10 lockup latches) passed on the routed netlist.

.. code-block:: text

   setup/func/ss_100C_1v60: -5.5365 ns, u_reorder_core/u_release_sequencer/source_out[16]$_DFFE_PP_/Q to u_defrag/awaiting[0]$_SDFFE_PN0P_/D; 1997 of 20114 endpoints miss
   output_setup/func/tt_025C_1v80: -0.40726 ns, u_amsdu_splitter/msdu_tkeep[0]$_SDFFE_PN0P_/Q to msdu_tkeep[0]; 4 of 139 endpoints miss
   hold/func/ss_100C_1v60: -1.7876 ns, u_defrag/dropped[7]$_SDFFE_PP0P_/Q to u_defrag/sequence_equal[4]$_DFF_P_/SCD; 324 of 20088 endpoints miss
   port_skew/func/ss_100C_1v60/core_clk: 1.4886 ns (at most 0.5), u_amsdu_splitter/msdu_tdata[29]$_DFFE_PP_/CLK at 5.899, mean 4.41; 46 of 666 port registers over
   cts: setup ss_100C_1v60 core_clk wns -0.616 tns -8.972 failing 32 of 18722
   shorts: 77178 shorts

Kit-update ECO
--------------

.. code-block:: text

   eco: 59299 standard cells in the frozen database, 952 banned
   eco: setup repair added 60 removed 0 resized 1411; since the frozen database 3152 changes, 5.32% of 59299 (limit 8%)
   eco: hold repair added 697 removed 0 resized 0; since the frozen database 3849 changes, 6.49% of 59299 (limit 8%)
   eco: 2271 frozen instances moved
   eco: 10854 nets lose their wires for the reroute
   eco: 0 banned instances left

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_6_clean_checkout``
     - This run
   * - banned instances before, after
     - 875, 0
     - 952, 0
   * - cells added, resized, share (``make check-eco``)
     - 1,200, 2,631, 6.56% (sign-off counts 6.43%)
     - 870, 2,979, 6.49% (sign-off counts 6.40%)
   * - router violations after one iteration of the reroute
     - 495,663
     - 475,737
   * - sign-off routing markers, shorts
     - 39,634, 112,428
     - 39,267, 113,187
   * - DRC, antenna nets, LVS shorts
     - 123,624, 850, 792
     - 115,277, 766, 828
   * - setup, output setup, ss_100C_1v60
     - -12.772 ns (2,232 endpoints), -7.415 ns at ``msdu_tdata[28]``
     - -13.981 ns (1,972 endpoints), -6.397 ns at ``msdu_tlast``
   * - setup at tt_025C_1v80
     - -0.857 ns
     - -0.937 ns (43 endpoints)
   * - hold, func ss / tt / ff
     - -0.762 (2 endpoints) / -0.501 (58) / -0.291 ns (11)
     - -0.307 (1) / -0.287 (12) / -0.152 ns (4)
   * - ``core_clk`` port skew, ``rx_clk`` port skew
     - 0.577 ns (47 of 666 over), 0.190 ns
     - 1.430 ns (46 of 666 over), 0.190 ns
   * - clock-pin slew, tt_025C_1v80
     - 1,677 ps, 3,081 pins over
     - 393 ps, 2,633 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,131 and 227
     - 913 and 195
   * - power, IR drop VDD / VSS (estimates)
     - 81.51 mW, 0.100% / 0.118%
     - 81.03 mW, 0.097% / 0.117%
   * - verdict
     - FAIL, 22 pass (record); not run again with ``--record``
     - OPEN with ``--record``, 22 pass, 7 open

Every ECO step passed: ``check-eco`` with its three failing copies, the ECO's hand-off views, the
feed points, the four-state check and the scan shift of all eight chains on the ECO netlist, and
sign-off's ``frozen`` check found no change to ports, logic, clock tree, pins, pin order or
outline. ``equiv`` and ``rtl`` pass on the ECO netlist as well. The ECO needed 697 hold cells
against 1,027 on ``abebe82`` and took 6.49% of the cells. Its worst setup path runs from the
engine's release word base (``release_base[0]``) into a word-used flag of the agreement table,
the same start point as the frozen design's setup after the tree, and its functional hold misses
at one endpoint at ss (-0.307 ns, from ``u_mpdu_parser/tid[3]`` into a scan input of the parser).

Both sign-offs ran with ``--record`` and gave SIGNOFF OPEN, so ``runs/signoff.csv`` now holds
both designs' figures of this run, in place of the ECO figures of ``d83915b`` that it held
before. Not run in this record: the count of nets across the SRAMs (``make sram-crossings``) and
the clock wire length of the tree.

.. code-block:: text

   setup/func/ss_100C_1v60: -13.981 ns, u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q to u_reorder_core/u_reorder_engine/word_used_q[48]$_SDFF_PP0_/D; 1972 of 20114 endpoints miss
   hold/func/ss_100C_1v60: -0.30655 ns, u_mpdu_parser/tid[3]$_SDFFCE_PN0P_/Q to u_mpdu_parser/last_bytes[0]$_DFF_P_/SCD; 1 of 20088 endpoints miss
   port_skew/func/ss_100C_1v60/core_clk: 1.4301 ns (at most 0.5), u_amsdu_splitter/msdu_tdata[29]$_DFFE_PP_/CLK at 6.01, mean 4.58; 46 of 666 port registers over
   SIGNOFF OPEN faience_rro_eco (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
