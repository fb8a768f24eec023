Freeze netlist: placement, clock trees and global route
=======================================================

The RTL of commit ``bb892f8`` (RTL freeze) was synthesized, sized at 48% of its scan-ready area,
placed, stitched into eight scan chains and legalized, then given its clock trees and a global
route. Synthesis gave 53,933 standard cells (416,621 um2 as mapped, 479,927 um2 scan-ready), and
the outline came out as the specification records it:

.. code-block:: text

   outline: cells 416621 um2 as mapped, 479927 um2 with scan flops
   outline: die 2244.80 x 1496.00 um (aspect 1.5005), core 2224.56 x 1474.24 um inset 10.12 x 10.88 um

Placement
---------

The first placement ran the stages as they were at the freeze, with ``repair_design`` only:

.. code-block:: text

   timing: core_clk wns -1.224946 tns -65.054 failing endpoints 221 of 19506

The reorder core's own runs on the mapped-netlist outline had reached -0.652 ns
(``place_5_reorder_rework``), and this run shows how far the slack moves with the outline alone.
The worst paths were single gates too small for their loads, which is what the placement stage
did not repair. A trial ``repair_timing -setup`` on the stitched placement, followed by
legalization, gave -0.334 ns and -0.96 ns of TNS, so the global placement stage now runs that
repair on the placement estimate before stitching. The clean clone of commit ``55697c4`` ran it
through CI:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
         0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.148 |     -114.9 |      -40.9 |    204
      final  |       0 |      34 |        0 |      0 |     0 |    +0.0% |    0.005 |     -106.7 |        0.0 |      0
   timing: core_clk wns -0.334192 tns -0.956 failing endpoints 5 of 19506
   timing: lite_clk wns 4.464086 tns 0.000 failing endpoints 0 of 258
   timing: rx_clk wns 9.16764 tns 0.000 failing endpoints 0 of 1250

In the same run, 11 of the 13 regions stayed within the plan's 60% of their rows. W1 reached
61.9% and the centre north street 61.6%. The chains came out as 8 of 1,263 or 1,264 flops with
12 lockup latches. That slack is within the 0.67 ns that the placed target allows (ss_100C_1v60, ideal clocks, 5% derate,
3% setup uncertainty, scan flops and clock gates in). The endpoints include every scan input.

Clock trees and global route
----------------------------

The tree and global route ran on the first placement, before the repair was added, with
``ALLOW_ROUTING_FAULTS=1``, on 8 threads. The tree stage took 310 clock gates to drive 4, held
the 18 SRAM clock pins off the tree and joined them to core_clk leaves, read the constraints
again with the tree built, and repaired setup at ss_100C_1v60 and hold at ff_n40C_1v95:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree built
     - After repair
   * - core_clk setup, ss_100C_1v60
     - -4.328 ns, TNS -415.5 ns, 752 endpoints
     - -1.560 ns, TNS -18.5 ns, 48 endpoints
   * - core_clk hold, ff_n40C_1v95
     - -0.348 ns, 840 endpoints
     - +0.095 ns
   * - lite_clk hold, ff_n40C_1v95
     - -0.352 ns, 86 endpoints
     - +0.119 ns
   * - rx_clk hold, ff_n40C_1v95
     - -0.061 ns, 332 endpoints
     - +0.113 ns

The global route then overflowed, more than the trial routes, because the tree and the hold
buffers add wire:

.. code-block:: text

   met1            230619        262302          113.74%            11 /  2 / 67432
   met2            206216        242502          117.60%             2 /  8 / 56396
   met3            163666        156802           95.81%            11 /  2 / 24981
   met4             97451         77082           79.10%             2 /  6 / 15471
   Total           697952        738688          105.84%            26 / 18 / 164280
   [INFO GRT-0018] Total wirelength: 7134096 um

With the overflowing route's parasitics, core_clk read -14.55 ns at ss_100C_1v60, a figure of
the detours rather than of the design.

We looked again at the hot band at the height of the street between B and C (y from 440 to
590 um, x from the west strip to pocket E2), this time counting the nets in its overflowing
gcells by unit. The reorder engine's own nets make up 10,871 of the entries (2,803 distinct
nets), against 484 for the descriptor store, 410 for the counters, 54 for ``msdu_tdata`` and 93
for ``agr_gen``. Among the named ones, the release-head flops ``g_agreement[*].rh_r`` appear
1,429 times: every bit of the 25 release heads feeds several read trees of the agreement table
(the head check at the queue head, the walk, the table read port). The band is therefore mostly
the engine's own table reads, packed beside B, and less the traffic that crosses the block,
which the die-wide count in ``place_4_density`` had put first. The route is not usable, so no detailed route was
started on this netlist.

Logic checks on the stitched placement
--------------------------------------

Without a final netlist, we took the stitched and legalized database as the final one for one
run of the logic checks (a copy at the configuration's ``files.odb`` path, removed afterwards):
``size``, ``structure``, ``crossings``, ``gatesim`` and ``equiv`` passed apart from their pending
rows. The netlist holds the 12 listed lockup latches, the two AXI4-Lite response bits that are
always 0 and the four undecoded address bits, and every crossing matches its listed scheme.
Equivalence was proved with scan_en and test_mode at 0, and the bench passed on the synthesized
and the placed netlist. The ``rtl`` check did not pass: synthesis re-encodes three state machines
(``u_regs.u_core.state``, ``u_defrag.job_phase``, ``u_amsdu_splitter.state``, as Yosys's FSM
passes find them) and renames or merges some output registers, so 40 registers of the RTL and 25
of the netlist found no partner, and over random cycles from those unmatched states
``axil_awready`` and ``msdu_tkeep`` differed:

.. code-block:: text

   fail outputs: 5 of 148 outputs differ from the RTL: axil_awready, msdu_tkeep[0], msdu_tkeep[1], msdu_tkeep[2], msdu_tkeep[3]
   fail registers: 3916 of 10111 registers' next states differ from the RTL

Keeping the state encodings (an ``fsm_encoding`` attribute on those three registers) is the next
step. None of this stands for the routed netlist.

Tree and route on the repaired placement
----------------------------------------

The CI build of ``55697c4`` then ran ``make grt THREADS=8 ALLOW_ROUTING_FAULTS=1`` (tree 319 s,
global route 1,169 s). The figures hardly moved:

.. code-block:: text

   tree: setup ss_100C_1v60 core_clk wns -4.328 tns -232.892 failing 634 of 19506
   cts: setup ss_100C_1v60 core_clk wns -1.546 tns -18.952 failing 52 of 19506
   cts: hold ff_n40C_1v95 core_clk wns 0.095 tns 0.000 failing 0 of 19506
   Total           697931        737864          105.72%            24 / 22 / 164283

The tree costs about 4 ns of setup before its repair. On the earlier netlist the core_clk
register arrivals spread over about 2 ns (``flow_1_stages``); the spread was not measured here.
The tree, and not the placement, is now the first timing item.

Not run
-------

Detailed route, fill, the final database, the GDS, the hand-off views, extraction, power, IR
drop, DRC, LVS and the whole sign-off run.
