Kit-update ECO on the routed row floorplan (trial)
==================================================

The ECO stages were run end to end on the routed database of ``route_5_row_route``
(``c028cf7``, flow of ``19291ef``), copied into the build folder as ``build/final.odb`` and taken
as given (``make -o build/final.odb``). That database comes from a global route that overflows,
so it holds 100,421 router violations and thousands of shorts, and no ECO on it can come out
clean. The trial shows that the stages run on the kit of ``make kit``, count what they change,
and that ``check_eco.py`` and sign-off agree on the count. The run was

.. code-block:: text

   make THREADS=3 ALLOW_ROUTING_FAULTS=1 ROUTE_ITERATIONS=1 -o build/final.odb eco

with one iteration of the detailed route, the least the route stage takes.

The frozen database on the kit
------------------------------

``eco_extract`` extracted the frozen database with the kit's max and min rules. The same stage
had run once before ``make kit`` existed, on a copy of the installed files, which gives the
column on the left. The 12% on met1 to met3 costs 1.6 ns of setup on these detoured wires and
adds a third to the slew and capacitance misses:

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Installed kit
     - Updated kit
   * - core_clk setup, ss_100C_1v60
     - -9.647 ns, 1,882 of 20,503 endpoints
     - -11.281 ns, 2,281 endpoints, TNS -4,494 ns
   * - core_clk hold, ff_n40C_1v95
     - -0.348 ns, 152 endpoints
     - -0.391 ns, 167 endpoints
   * - max slew, max capacitance pins
     - 1,430 and 417
     - 1,961 and 552
   * - banned instances
     - 766
     - 766

What the ECO changed
--------------------

The ``eco`` stage replaced the 766 banned instances of 17 masters (336 a221oi_1, 151 o2111ai_1,
89 o221ai_1, 44 a41oi_1 and 13 smaller groups, one dlymetal6s2s_1 among them) and then repaired:

.. code-block:: text

   eco: 59198 standard cells in the frozen database, 766 banned
   eco: banned cells added 0 removed 0 resized 766; since the frozen database 766 changes, 1.29% of 59198 (limit 8%)
   eco: repair_design added 53 removed 0 resized 485; since the frozen database 1304 changes, 2.20% of 59198 (limit 8%)
   eco: setup repair added 82 removed 0 resized 1240; since the frozen database 2590 changes, 4.38% of 59198 (limit 8%)
   eco: hold repair added 274 removed 0 resized 0; since the frozen database 2864 changes, 4.84% of 59198 (limit 8%)
   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   eco: 1845 frozen instances moved
   eco: 8136 nets lose their wires for the reroute
   eco: the ECO added 409 removed 0 resized 2455; since the frozen database 2864 changes, 4.84% of 59198 (limit 8%)
   eco: 0 banned instances left

Before the ECO, 630 of the banned instances had room for the wider cell in the free row length
within 10 um of them and 136 had not (``scripts/banned_room.py`` on the frozen database), so
those 136 had to find a gap further off. The 82 cells of the setup repair are 81 clones and one
buffer. It stopped after its ten passes at -7.435 ns on its own estimates, with RSZ-0062. With
every unchanged cell locked, 9 of the new and resized cells found no gap within 100 by 30 um, so
legalization ran again within 400 by 100 um. Seven of them lie in the open block between B and
C (x 1,239 to 1,327 um), six of those 9.2 um clones from the setup repair. The largest move
was then 73.9 um, and the 1,845 frozen instances that moved are all resized ones, 605 um in all.

Route and timing after the ECO
------------------------------

The detailed route kept the wires of every net that it was not given (sign-off counts 8,043
rerouted nets), but its one iteration visits every region of the die, as a full route does:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:22:33, elapsed time = 00:07:31, memory = 1426.73 (MB), peak = 1441.15 (MB)
   [INFO DRT-0199]   Number of violations = 294794.
   [INFO DRT-0267] cpu time = 03:33:55, elapsed time = 01:12:02, memory = 4655.87 (MB), peak = 4674.93 (MB)
   route: 294794 router violations after at most 1 iterations
   route: 838 nets break the antenna rules

The route had violations, so the route stage ran no antenna repair, as it would not on the
frozen flow either. The final stage extracted with the kit's rules:

.. list-table::
   :header-rows: 1

   * - Figure (func, kit's rules)
     - Frozen
     - After the ECO
   * - banned instances
     - 766
     - 0
   * - core_clk setup, ss_100C_1v60
     - -11.281 ns, 2,281 endpoints, TNS -4,494 ns
     - -7.429 ns, 1,840 endpoints, TNS -5,861 ns
   * - hold, ff_n40C_1v95
     - -0.391 ns (core_clk), -0.121 ns (rx_clk), -0.019 ns (lite_clk)
     - -0.000 ns at one core_clk endpoint
   * - max slew, max capacitance pins
     - 1,961 and 552
     - 1,113 and 180
   * - antenna nets
     - 979
     - 838
   * - changed standard cells
     - none
     - 2,864 of 59,198 (4.84%)

The worst slack improved by 3.9 ns, but the total got worse. The rerouted nets run 240 mm longer
in all (signal wire 3.79 m before and 4.03 m after, by sign-off's count), through streets that
were already full.

Checks and sign-off
-------------------

``make check-eco`` passed, with the same count as the stage and as sign-off's ``[frozen]``
figures (409 added, none removed, 2,455 resized):

.. code-block:: text

   PASS banned cells: 0 instances of the 36 do-not-use cells
   standard cells: 59198 frozen, 59607 after the ECO
   added 409, removed 0, changed in master 2455
   PASS changed share: 2864 of 59198 standard cells, 4.84% (limit 8%)
   PASS die area: (0, 0, 2244800, 1496000) dbu
   PASS core area: (10120, 10880, 2234680, 1485120) dbu
   PASS pins: 296 ports with the frozen shapes
   PASS macros: 9 macros in their frozen places and orientations

``make check-eco-cases`` saw each bad copy fail for its own fault, with the other items passing:

.. code-block:: text

   FAIL macros: 1 macros differ: u_reorder_core/u_reorder_engine/u_bitmap/u_macro ('sky130_sram_1kbyte_1rw1r_32x256_8', 609960, 548600, 'R0', 'FIRM') -> ('sky130_sram_1kbyte_1rw1r_32x256_8', 610420, 548600, 'R0', 'FIRM')
   FAIL banned cells: 1 instances of the 36 do-not-use cells: u_amsdu_splitter/_3728_
   FAIL changed share: 8228 of 59198 standard cells, 13.90% (limit 8%)

On the ECO's ``final.v`` the four-state check passed in all 4 cases with the 11 control outputs
known, and the scan shift simulation flushed all 8 chains.

``signoff run signoff/faience_rro_eco.toml --only bench,frozen,structure,equiv,gatesim,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``
(``-j 3``, 29 minutes) gave SIGNOFF FAIL with 17 checks passed. No row of ``signoff/pending``
covers the ECO's name, so each miss is a failure rather than an open item. The ECO keeps the
function: ``equiv`` proves the ECO's netlist equal to the frozen synthesis, ``gatesim`` passes
the bench on it, and ``frozen`` finds the ports, logic, clock tree, pins, pin order and outline
unchanged. ``goals`` passed, among them the changed share by sign-off's count (4.80% of its
59,607 placed cells). The failures are those of the frozen route, mostly larger:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen (``route_5_row_route``)
     - ECO trial
   * - routing
     - 36,461 markers, 21,774 shorts
     - 37,478 markers, 58,771 shorts
   * - antenna
     - 979 nets
     - 838 nets
   * - drc
     - 31,326
     - 81,412
   * - lvs
     - 1,003 shorts, 79,266 wires touching SRAM met1
     - 716 shorts, 197,234 wires touching SRAM met1
   * - slack, setup func ss_100C_1v60
     - -9.741 ns (installed kit)
     - -7.404 ns, 1,835 of 21,881 endpoints
   * - slack, hold
     - -2.531 ns (shift, ss), -0.402 ns (func, ff)
     - -2.587 ns (shift, ss), -0.110 ns (func, ss), -0.0005 ns (func, ff)
   * - clocks, core_clk port skew at ss_100C_1v60
     - 1.320 ns
     - 1.293 ns, 478 of 682 port registers over 0.5 ns
   * - clocks, clock-pin slew at tt_025C_1v80
     - 309.5 ps
     - 409.4 ps on 700 of 10,605 pins
   * - electrical, ss_100C_1v60
     - 1,438 slew and 417 capacitance pins, 70 ports without a buffer
     - 1,113 slew and 180 capacitance pins, 68 ports without a buffer

The clock-pin slew grew. The kit raises met3, which carries part of the tree, and the clock
nets of the 66 scan flops that the repair resized were rerouted with the rest. We have not
separated the two. The hold misses in shift mode are the
frozen ones, since the flow repairs hold in the functional mode only.

Wall time
---------

All at 3 threads, on a machine that other runs shared (load 5 to 6):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``eco_extract``
     - 117 s
   * - ``eco``
     - 1,178 s
   * - ``route`` (pin access 7.5 min, one iteration 72 min)
     - 4,884 s
   * - ``fill``, ``final``, GDS
     - 33 s, 306 s, 16 s
   * - ``make eco`` from ``eco`` on
     - 6,555 s
   * - ``check-eco``, ``check-eco-cases``
     - 6 s, 20 s
   * - four-state check, scan shift simulation
     - 25 s, 185 s

The detailed route is most of the time even at one iteration, since it visits the whole die, so
a trial on this database cannot take well under an hour at 3 threads. An earlier pass of the same
stages took 77 minutes (route 58) on a quieter machine. It ran without the frozen global route's
layer adjustment and turned the dlymetal6s2s_1 into a dlygate4sd1_1. It made the same counts,
ended at -6.838 ns with 293,161 router violations, and its first GDS stream stopped on the linked
build folder, which ``stream_gds.py`` now resolves.

Not run or not checked
----------------------

- The ECO ran on a database that does not route, so its detailed route, DRC, LVS, antennas,
  slack, clocks and slew say little about the ECO itself. Antenna repair did not run, because
  the route stage repairs only a route without violations.
- ``lock``, ``design``, ``coverage``, ``mutants``, ``size`` and ``rtl`` were left out, since the
  RTL and the bench are the frozen ones. ``rtl`` would meet the 56 differences of the reserved
  descriptor bits that ``faience_rro:rtl`` lists.
- ``make check-feed-points FEED_TOML=signoff/faience_rro_eco.toml`` was not run: the trial's
  build folder has no ``pdn.odb``. The ECO's ``[power]`` table is a copy of the frozen one.
- The ECO's hand-off views (Liberty, abstract) were not written.
- No a222oi_1 is in this netlist, so the rebuild from two cells ran only in a scratch session
  on one instance made for it, where the a21oi_1 kept the name and the inputs and the a22o_1
  took the first two pairs.
- The frozen database here is a copy. ``make signoff`` rebuilds it, and then runs the ECO with
  the strict route (64 iterations, no routing faults allowed).
