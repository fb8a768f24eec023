Fourth clean-checkout sign-off run
==================================

We cloned ``39030b3`` into an empty folder and ran ``make THREADS=8 ALLOW_ROUTING_FAULTS=1
ROUTE_ITERATIONS=1 signoff`` in it, as for ``signoff_3_clean_checkout``. It is the first full run
with the reworked tree stage of ``d9cca2f`` (``runs/cts_2_tree_sizing.rst``). The netlist and
the placement are those of ``cd9a250``: synthesis gave the same 51,706 cells, and the tree
stage's figures (769 hold cells, setup -0.180 ns at 2 endpoints) and the route after the tree
(44,413 at 82.75%) equal those that the tree trial reached on that run's placement. The frozen
design ran to GDS, hand-off views and its sign-off in 1 h 52 min, and the ECO, its checks, views
and sign-off in 1 h 11 min more (3 h 03 min in all).

Both sign-off runs failed only their ``record`` check, because setup, area and power moved from
the recorded figures. Run again with ``--record`` on the same build (own output folders), both
gave SIGNOFF OPEN, and ``runs/signoff.csv`` holds those figures.

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_3_clean_checkout`` (``cd9a250``)
     - This run (``39030b3``)
   * - tree area, hold cells at the tree
     - 45,332 um2, 2,268
     - 23,853 um2, 769
   * - setup after the tree and its repair (placement parasitics)
     - -0.423 ns, 69 endpoints
     - -0.180 ns, 2 endpoints
   * - global route after the tree
     - 48,289 at 84.1%
     - 44,413 at 82.75%
   * - router violations after one iteration
     - 245,891
     - 229,442
   * - sign-off routing markers, shorts
     - 36,948, 70,854
     - 37,132, 67,079
   * - DRC, antenna nets, LVS shorts
     - 55,501, 951, 975
     - 51,492, 938, 962
   * - setup, ss_100C_1v60 / tt_025C_1v80
     - -8.951 / +0.888 ns
     - -13.410 / -0.536 ns
   * - output setup, ss_100C_1v60
     - met
     - -0.321 ns at ``scan_out[1]``
   * - hold, func ss / tt / ff
     - -1.531 / -1.094 / -0.598 ns
     - -1.624 / -1.149 / -0.710 ns
   * - hold, shift ss
     - -1.658 ns
     - -1.624 ns
   * - ``core_clk`` port skew, ss_100C_1v60
     - 2.062 ns, 2 of 666 over
     - 1.934 ns, 42 of 666 over
   * - ``rx_clk`` port skew
     - 0.835 ns, 5 of 602 over
     - 0.812 ns, 5 of 602 over
   * - clock-pin slew, tt_025C_1v80
     - 1,490.9 ps, 743 pins over
     - 1,894.9 ps, 2,554 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,909 and 571
     - 1,904 and 550
   * - standard-cell area by sign-off's count
     - 583,920 um2
     - 546,510 um2
   * - power, IR drop VDD / VSS (estimates)
     - 81.96 mW, 0.113% / 0.126%
     - 79.16 mW, 0.112% / 0.121%
   * - verdict
     - FAIL, 21 pass (record); OPEN after ``--record``
     - FAIL, 21 pass (record); OPEN after ``--record``

The smaller tree took 21,479 um2 of buffers and 1,499 hold cells out of the rows, and the route
after the tree overflows by 8% less, but the one-iteration detailed route still shorts and
detours, so every layout figure moved by a few percent only. Timing on those detours got worse:
the worst setup path runs from ``u_mpdu_parser/crc[24]`` into the enable of
``u_update_queue/g_entry[24].u_info_gate``, whose input net has a slew of 13.77 ns at ss, and
1,773 endpoints miss (1,645 before). The clock pins over 150 ps rose from 743 to 2,554. The tree now sizes each buffer to 0.23 ns
of load slew on placement parasitics, so it has less drive in reserve for the detoured clock
wires; we read that as the cause but did not trace it pin by pin. The 42 ``core_clk`` port registers over 0.5 ns all sit near
``u_amsdu_splitter/split_done``, which arrives at 6.64 ns against a mean of 4.706 ns. A new miss
is the output setup of ``scan_out[1]`` (-0.321 ns) from ``agr_ta[1130]``, whose net is among the
detours (antenna ratio 851 against 400, shorts at x 55 to 141 um). The
worst hold paths run from one agreement-address register into the scan input of the next
(``agr_ta[900]`` to ``agr_ta[868]``), which the tree stage's repair had met on placement
parasitics.

Kit-update ECO
--------------

.. code-block:: text

   eco: 58430 standard cells in the frozen database, 820 banned
   eco: hold repair added 845 removed 0 resized 0; since the frozen database 3469 changes, 5.94% of 58430 (limit 8%)
   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   eco: 1812 frozen instances moved
   eco: 9318 nets lose their wires for the reroute
   eco: 0 banned instances left

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_3_clean_checkout``
     - This run
   * - banned instances before, after
     - 819, 0
     - 820, 0
   * - cells added, resized, share (``make check-eco``)
     - 766, 2,953, 6.25%
     - 995, 2,474, 5.94% (sign-off counts 5.84%)
   * - nets rerouted, router violations after one iteration
     - 9,984, 480,677
     - 9,318, 417,103
   * - sign-off routing markers, shorts
     - 40,055, 107,071
     - 39,537, 95,648
   * - DRC, antenna nets, LVS shorts
     - 122,588, 792, 938
     - 100,821, 831, 968
   * - setup, output setup, ss_100C_1v60
     - -5.164 ns, -6.302 ns
     - -9.986 ns, -6.761 ns
   * - hold, func ss / shift ss
     - -0.175 / -1.826 ns
     - -0.271 / -1.219 ns
   * - ``core_clk`` port skew, ``rx_clk`` port skew
     - 2.137 ns, 0.929 ns
     - 1.891 ns, 0.886 ns
   * - clock-pin slew, tt_025C_1v80
     - 1,680.0 ps, 922 pins over
     - 2,139.8 ps, 3,810 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 950 and 191
     - 960 and 186
   * - power, IR drop VDD / VSS (estimates)
     - 82.96 mW, 0.104% / 0.119%
     - 80.02 mW, 0.097% / 0.114%
   * - verdict
     - FAIL, 22 pass (record); OPEN after ``--record``
     - FAIL, 22 pass (record); OPEN after ``--record``

Every ECO step passed (``check-eco`` with its failing cases, the ECO's hand-off views, feed
points, four-state and scan shift), and sign-off's ``frozen`` check found no change to ports,
logic, clock tree, pins, pin order or outline. The ECO's worst setup path now runs between the
descriptor store's two write registers (``pending_data[7]`` to ``g_bank[3].bank_data[7]``), on
the reroute's detour. Its functional hold misses at one endpoint at the slow corner, and the
shift-mode hold at the write-pointer synchronizers of ``u_rx_fifo``, as before.

What was not run: no clean route exists, so every layout and extracted-timing figure here rests
on a route that shorts and detours. The picture ``runs/signoff_4_routed.png`` is the frozen
design's GDS.
