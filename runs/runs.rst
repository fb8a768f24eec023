Runs
====

Placed timing is at ss_100C_1v60 with ideal clocks, 5% derates and 3% setup uncertainty. Hold,
DRC and routing figures come later in the flow. The SRAM delays rest on their typical-only views
with 10% derate, so every slack here is an estimate. Each run has a record of the same name in
this folder. The table is ``runs.csv``, which the sign-off record also reads.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Route after the tree
--------------------

The global route after the tree has overflowed on every floorplan and netlist so far, and every
open layout and extracted-timing check waits on it. The attempts at it, in the order they ran, are
below with the figure that decided each. Figures are the overflow after the tree at the flow's
adjustment of 0.2 unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Change
     - Overflow
     - Record
   * - ``55697c4``
     - freeze netlist in three columns, placement and adjustment changes
     - above 130,000 (above 110,000 with no adjustment)
     - ``route_1_capacity``
   * - ``1be2e21``
     - fewer reads of the agreement table
     - 164,283 to 69,423
     - ``route_2_table_reads``
   * - ``1be2e21``
     - three columns with a 100 um west strip
     - 63,558 at 85.2%
     - ``route_3_floorplan_trials``
   * - ``c028cf7``
     - SRAM rows at the core edges, single-port descriptor banks
     - 28,321 at 78.2%
     - ``route_4_rows``
   * - ``c028cf7``
     - streets beside F and B held to 45%
     - 66,673 at 85.3%, not kept
     - ``route_5_row_route``
   * - ``c028cf7``
     - a clock-gate copy for each register cluster
     - stopped at the tree (setup -2.174 ns), not kept
     - ``route_5_row_route``
   * - ``c028cf7``
     - pin keep-outs, port buffers, tree without dummy loads
     - 27,678 at 78.1%
     - ``route_6_two_ports``
   * - ``9b3dfd0``
     - descriptor banks on both ports with write strips
     - 29,431 at 77.3%
     - ``route_6_two_ports``
   * - ``56091f0``
     - F and C swapped
     - trial route 40,206, not kept
     - ``route_6_two_ports``
   * - ``7120173``
     - release-rate changes (52,668 cells)
     - 56,044 at 85.7%, trial route doubled to 42,308 with 5% more cell area
     - ``route_6_two_ports``
   * - ``35ada57``
     - fragment reads from registers (52,766 cells), release 1.0
     - 50,530 at 84.5%
     - ``route_6_two_ports``, ``release_1_signoff``
   * - ``99b6d69``
     - layer adjustment 0.1 and 0.0
     - 32,508 and 15,401, not kept (the rest from units on both sides of F and B)
     - ``route_7_adjustment``
   * - ``208b337``
     - adjustment by layer, met4 at 0.0
     - 36,618, met4 still at 56%, not kept
     - ``route_7_adjustment``
   * - ``cd9a250``
     - third clean-checkout run (51,706 cells)
     - 48,289 at 84.1%
     - ``signoff_3_clean_checkout``
   * - ``f436a85``, ``76864de``
     - cuts of the placer's kept buffers, the hold margin and the leaf buffers
     - none smaller after the tree, not kept
     - ``area_1_growth``
   * - ``cd9a250``
     - wire by net class, measured
     - 3.345 m after the tree, 68% of the router's derated 4.89 m against the plan's 60%
     - ``wire_1_by_class``
   * - ``091aadd``
     - stock synthesis script
     - trial route 32,319 against 33,786, placed setup -2.730 ns, not kept
     - ``synth_4_stock_mapping``
   * - ``d9cca2f``
     - tree sized to its loads and balanced from timing
     - 44,413 at 82.75%, kept
     - ``cts_2_tree_sizing``
   * - ``bc73cf0``
     - agreement table as an array east of B
     - 143,790, not kept
     - ``place_9_table_array``
   * - ``ac1fa2c``
     - units seeded in their planned areas
     - 45,232, the west half's share unchanged at 78%, not kept
     - ``place_10_unit_seeds``
   * - ``39030b3``
     - fourth clean-checkout run, with the sized tree
     - 44,413 at 82.75%
     - ``signoff_4_clean_checkout``
   * - ``568adc6``
     - update queue's entry words in spare rows of D2
     - 32,842, but the queue's head stalls behind a release walk in D2, not kept
     - ``arch_1_queue_memory``
   * - ``e9dd1b6``, ``9901a28``
     - entry words copied into D1 and D3
     - 44,963 and 43,617, setup after the tree -0.906 and -0.823 ns, not kept
     - ``arch_1_queue_memory``
   * - ``77b79d0``
     - entry words copied into D0 and D1 behind a four-entry head cache
     - 37,487 at 78.59%, trial route 31,922 against 33,786, kept
     - ``arch_1_queue_memory``
   * - ``d83915b``
     - fifth clean-checkout run, release 1.1
     - 37,487 at 78.59%, 646 nets across an SRAM (779 on ``39030b3``)
     - ``signoff_5_clean_checkout``, ``place_11_routability``
   * - ``d83915b``
     - routability-driven placement
     - 61,692 with the RUDY estimate, a crash of the placer with the FastRoute estimate, not kept
     - ``place_11_routability``
   * - ``d83915b``
     - repeat at four threads
     - every figure of the eight-thread run
     - ``place_11_routability``
   * - ``1ddba96``
     - cells that repair leaves off the rows moved to their nets before legalization
     - 37,839, with 0.254 m of guide over the SRAMs as before, not kept
     - ``place_12_off_row_cells``
   * - ``1ddba96``
     - the same without the placer's kept buffers
     - 53,844, not kept
     - ``place_12_off_row_cells``
   * - ``77b79d0``
     - F, B and C turned at the band's ends (cut budget 2.49 against 1.98 legalized)
     - 40,634 at 75.15%, one start, not kept; the turned SRAM does not route clean
     - ``floorplan_1_candidates``, ``floorplan_2_turned_sram``
   * - ``77b79d0``
     - F and B turned at the west end, C at the east end (2.32)
     - 43,462 at 75.97%, one start, not kept
     - ``floorplan_1_candidates``
   * - ``77b79d0``
     - both staging banks in the north row, units seeded (2.46)
     - 74,889 at 87.64%, one start, not kept
     - ``floorplan_1_candidates``
   * - ``77b79d0``
     - B beside C at the band's east end, units seeded (2.38)
     - 69,039 at 85.85%, one start, not kept
     - ``floorplan_1_candidates``
   * - stock mapping
     - the stock-mapped netlist on the turned floorplan (2.61)
     - 49,056 at 77.58%, one start, not kept
     - ``floorplan_1_candidates``
   * - ``abebe82``
     - sixth clean-checkout run, the RTL with nine mends at the ports on release 1.1's floorplan
     - 45,547 at 81.70%, 752 nets across an SRAM, one start; the mends are kept for their function
     - ``signoff_6_clean_checkout``
   * - ``b95d09f``
     - seventh clean-checkout run, the reorder engine with its park register, ten threads
     - 47,811 at 83.39%, one start; the park register is kept for its function
     - ``signoff_7_clean_checkout``
