First pass to GDS
=================

We took the freeze netlist through every stage to GDS and ran the whole sign-off once, knowing
that the global route overflows (``route_1_capacity``), so that every class of violation is on
the table. The databases up to the global route are those of ``place_6_freeze`` (the CI build
of ``55697c4``). The RTL of the committed state differs from it by one moved declaration, and
its synthesized netlist is equal to the one routed apart from the source-line attributes.

Stages
------

The detailed route ran with ``ALLOW_ROUTING_FAULTS=1`` and three iterations at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1085711.
   [INFO DRT-0199]   Number of violations = 993978.
   [INFO DRT-0199]   Number of violations = 988881.
   route: 929 nets break the antenna rules
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:36:27
   Maximum resident set size (kbytes): 6503876

Fill (67,202 fillers), the final database with extraction for the three rule sets, the GDS,
the hand-off views of the three corners, the floorplan and scan check, the four-state check and
the scan shift simulation on ``final.v`` then ran from the scripts. Two faults came out of this
pass and are fixed in the flow:

- The clock tree stage names its ``lite_clk`` balance buffers and their output nets alike,
  which Icarus, Yosys and the extraction reject. The final stage now renames such nets (18).
- The feed points in the sign-off configuration still came from the outline before freeze.
  They now equal the built grid (108 a rail at both die edges).

The router's iteration count was also off by one (``ROUTE_ITERATIONS=2`` ran three), which
``route.tcl`` now corrects. That run's process ended with an error after the database was
saved, because the script was edited while it ran.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the first routed database
   * - project's own: scan shift on ``final.v``
     - 8 of 8 chains flushed at 40 ns
   * - project's own: four-state check on ``final.v``
     - passed in all 4 cases, 11 control outputs known
   * - project's own: floorplan and scan targets
     - 71 passed, 0 failed
   * - banned-class share of the routed netlist
     - 1,153 of 62,845 standard cells (1.83%)
   * - size, structure, crossings, equiv, gatesim, coverage, mutants
     - pass
   * - placement, macros, grid, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - power (workload, tt_025C_1v80)
     - 80.66 mW, of which 60.63 mW in the SRAMs (estimate)
   * - ir
     - 0.112% on VDD, 0.115% on VSS (estimate, typical-only SRAM views)
   * - goals
     - update 2.00, release 1.00, BAR 7 cycles
   * - slack
     - core_clk setup -12.702 ns at ss_100C_1v60, 2,146 of 20,884 endpoints; hold -0.724 ns
       (func, ss) and -1.452 ns (shift, ss)
   * - clocks
     - core_clk port skew 0.826 ns against 0.5; clock slew 916 ps against 150 on 736 pins
   * - electrical
     - 2,530 pins over the slew limit and 581 over capacitance at ss_100C_1v60
   * - antenna
     - 929 nets
   * - routing
     - thousands of shorts and spacing faults on every cut and metal layer
   * - drc
     - 231,461 violations, of which m1.2 74,401, m1.7 66,992, m2.2 46,638, m2.7 21,344
   * - lvs
     - 934 shorts, 414,635 wires touching the SRAMs' inner met1, no opens
   * - rtl
     - incomplete: three re-encoded state machines, axil_awready and msdu_tkeep differ from
       unmatched states

The verdict was ``SIGNOFF FAIL`` only because sixteen pending rows covered checks that now pass
(with the update figure at 2.00 since the bench measures between descriptors). Those rows are
removed, and the rest stand in ``signoff/pending``. The timing, slew and clock figures rest on
the parasitics of detours around overflow (a clock-gate enable path of 12.7 ns), so they say
little about the design until the route is clean.

.. image:: first_pass_routed.png

The picture (``make routed-picture``) shows the top cell's wires on met1 to met4. The router
laid met1 and met2 across every SRAM, which is what the LVS check reads as wires touching the
macros' inner met1. Nothing here changes the conclusion of ``route_1_capacity``: the netlist
needs about a quarter less wire before a clean route can be expected.

A second whole run on the same database, with ``--record`` and the stale rows removed, gave
``SIGNOFF OPEN``: 21 checks passed and rtl, routing, antenna, drc, lvs, slack, clocks and
electrical stayed open. It wrote ``runs/signoff.csv``.
