Kit-update ECO on the routed database of c028cf7
================================================

The kit update bans 36 cells (every drive-0 and drive-1 logic cell with five or more inputs,
sequential cells included, and the dlymetal6s family) and raises met1 to met3 capacitance by 12%
in the technology LEF and the extraction rules (``make kit``). The ECO stages run on the frozen
routed database with that kit (``make eco``): extraction of the frozen database on the kit's
rules, the swap of every banned instance, design, setup and hold repair on the raised
capacitance, legalization with the unchanged cells locked, the reroute of every net whose pins
changed or moved, fill and the final database with its three extractions. The only routed
database is that of ``c028cf7`` (``route_5_row_route``), whose route overflowed, so this trial
proves the stages and their counts rather than a clean ECO. The stages ran at 3 threads.

What the ECO changed
--------------------

.. code-block:: text

   eco: 59198 standard cells in the frozen database, 766 banned
   eco: replaced 336: sky130_fd_sc_hd__a221oi_1 -> sky130_fd_sc_hd__a221oi_2
   eco: replaced 151: sky130_fd_sc_hd__o2111ai_1 -> sky130_fd_sc_hd__o2111ai_2
   eco: replaced 1: sky130_fd_sc_hd__dlymetal6s2s_1 -> sky130_fd_sc_hd__dlygate4sd1_1
   eco: banned cells added 0 removed 0 resized 766; since the frozen database 766 changes, 1.29% of 59198 (limit 8%)
   eco: repair_design added 53 removed 0 resized 485; since the frozen database 1304 changes, 2.20% of 59198 (limit 8%)
   eco: setup repair added 82 removed 0 resized 1240; since the frozen database 2590 changes, 4.38% of 59198 (limit 8%)
   eco: hold repair added 274 removed 0 resized 0; since the frozen database 2864 changes, 4.84% of 59198 (limit 8%)
   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   eco: 1845 frozen instances moved
   eco: 8136 nets lose their wires for the reroute
   eco: the ECO added 409 removed 0 resized 2455; since the frozen database 2864 changes, 4.84% of 59198 (limit 8%)
   eco: 0 banned instances left

The routed netlist of ``c028cf7`` used 17 of the 36 banned masters. No a222oi_1 was among them,
so the two-cell rebuild of that cell did not run on this database. Before the ECO, 630 of the 766
banned instances had room in their row within 10 um for the allowed cell of the next drive and
136 did not (``scripts/banned_room.py`` on the routed database), which is why the first
legalization bound failed and 1,845 frozen instances moved.

``make check-eco`` compares the ECO database with the frozen one:

.. code-block:: text

   PASS banned cells: 0 instances of the 36 do-not-use cells
   PASS changed share: 2864 of 59198 standard cells, 4.84% (limit 8%)
   PASS die area: (0, 0, 2244800, 1496000) dbu
   PASS core area: (10120, 10880, 2234680, 1485120) dbu
   PASS pins: 296 ports with the frozen shapes
   PASS macros: 9 macros in their frozen places and orientations

``make check-eco-cases`` makes three bad copies (SRAM B one site off its place, one banned cell
put back, 9% of the cells resized), and the check fails each of them for its own fault.

Timing and sign-off on the updated kit
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen database on the updated kit
     - ECO database
   * - core_clk setup, ss_100C_1v60 (flow's extraction)
     - -11.281 ns at 2,281 endpoints
     - sign-off: -6.838 ns
   * - core_clk hold, ff_n40C_1v95
     - -0.391 ns at 167 endpoints
     - sign-off: -2.552 ns (worst of both modes)
   * - router violations
     - 100,421 (installed kit)
     - 294,794 after one iteration
   * - antenna nets
     - 979
     - 838

The detailed route was bounded to one iteration (``ROUTE_ITERATIONS=1``), because it starts
from the overflowing frozen route with the wires of 8,136 nets destroyed, and one iteration took
58 minutes. The ECO's sign-off run (``signoff/faience_rro_eco.toml``, whose ``[frozen]`` table
starts from the frozen database) gave SIGNOFF FAIL: structure, equiv, frozen, crossings, grid,
placement, parasitics, corners, power, macros, IR drop, gatesim, exceptions, constrained and sdc
passed; routing, antenna, slack, clocks and electrical failed on the route's shorts and detours,
and goals could not be judged because that run left out the bench. A run of the decks alone,
on a second pass of the same stages, gave DRC 3 of 24 rules passing, and LVS 707 shorts and
191,004 faults where wires touch the SRAMs' inner met1. The four-state check passed in all 4 cases and the scan shift simulation flushed all 8
chains on the ECO netlist. Sign-off counts 4.80% of the standard cells changed, against 4.84%
in the ECO's own count, which also counts the 274 hold buffers among the 2,864 changes.

What was not run, and what follows
----------------------------------

- The ECO ran on the database of ``c028cf7``, not on a clean frozen route, so none of its
  routing, timing and electrical figures can pass, and it inherits the frozen route's faults.
- The rebuild of a222oi_1 from two cells is scripted but had no instance to act on.
- The detailed route ran one iteration only, and no antenna repair ran after it.
