First detailed route of the row floorplan
=========================================

The global route after the tree of ``route_4_rows`` (``c028cf7``, channels held to 50%) still
overflows by 28,321. We took it through the detailed route and every later stage anyway, so that
the current netlist has a routed, streamed database and a whole sign-off run, as the freeze
netlist had in ``flow_2_first_pass``. The stages are those of the flow at ``19291ef``, run one
at a time on the databases of ``route_4_rows``. Two changes aimed at the overflow and at the
tree were tried alongside and are not kept.

Detailed route and sign-off
---------------------------

The detailed route ran with ``ALLOW_ROUTING_FAULTS=1`` and four iterations at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 175782.
   [INFO DRT-0199]   Number of violations = 146770.
   [INFO DRT-0199]   Number of violations = 139506.
   [INFO DRT-0199]   Number of violations = 100421.
   route: 979 nets break the antenna rules
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:04:52
   Maximum resident set size (kbytes): 5346668

Fill (65,077 fillers), the final database with its three extractions, the GDS, the views of the
three corners, the floorplan and scan check, the feed-point check, the four-state check and the
scan shift simulation on ``final.v`` then ran from the scripts. ``signoff run`` ran in full
twice. The first run failed only its record check, whose figures still came from the freeze
netlist, and the second, with ``--record``, gave SIGNOFF OPEN with 21 checks passed and 8 open,
and the figures below. Both took about 19 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Freeze netlist (``flow_2_first_pass``)
     - ``c028cf7``, rows
   * - global route after the tree
     - 164,283
     - 28,321
   * - router violations
     - 988,881 after 3 iterations
     - 100,421 after 4 iterations
   * - routing (sign-off's checker)
     - thousands on every layer
     - 21,774 shorts, met1 spacing 10,437, no opens
   * - drc
     - 231,461
     - 31,326, of which m1.2 17,508, m2.2 7,524, m1.7 2,509
   * - lvs
     - 934 shorts, 414,635 wires touching SRAM met1
     - 1,003 shorts, 79,266 wires touching SRAM met1, no opens
   * - antenna
     - 929 nets
     - 979 nets
   * - slack, setup func ss_100C_1v60
     - -12.702 ns
     - -9.741 ns, 1,881 of 21,881 endpoints
   * - slack, hold
     - -1.452 ns (shift, ss)
     - -2.531 ns (shift, ss), -0.920 ns (func, ss), -0.402 ns (func, ff)
   * - clocks, core_clk port skew at ss_100C_1v60
     - 0.826 ns
     - 1.320 ns, 383 of 682 port registers over 0.5 ns
   * - clocks, clock-pin slew at tt_025C_1v80
     - 916 ps
     - 309.5 ps on 484 of 10,605 pins
   * - electrical, ss_100C_1v60
     - 2,530 slew and 581 capacitance pins
     - 1,438 slew and 417 capacitance pins, 70 ports without a buffer
   * - power (workload, tt_025C_1v80)
     - 80.66 mW
     - 81.25 mW, of which 60.63 mW in the SRAMs (estimate)
   * - ir
     - 0.112% VDD, 0.115% VSS
     - 0.115% VDD, 0.122% VSS (estimate)
   * - scan shift on ``final.v``
     - 8 of 8 chains
     - 8 of 8 chains, 1,324 or 1,325 flops
   * - four-state check on ``final.v``
     - passed
     - passed in all 4 cases, 11 control outputs known
   * - banned-class share of ``final.v``
     - 1.83%
     - 1.29% (766 of 59,198)

The setup and hold figures are those of a route that detours and shorts, with no timing repair
after the tree, so they say little about the design. The routed picture shows the cause plainly:
the router ran wires straight over the SRAMs, where every signal layer is blocked.

.. image:: row_routed.png

The ``rtl`` check improved: with the state machines in their declared encoding, all 148 outputs,
10,337 of 10,637 register next states and all 525 macro inputs are proved equal to the RTL. Its
random runs still find 56 differences, led by ``desc_tdata[49]`` to ``[53]`` in cycle 0. Bits 63
to 49 are the descriptor's reserved zeros, which the RTL carries through the release sequencer's
descriptor registers. A trial that drives them as constants at the output took 629 cells off the
synthesized netlist and passed the bench, coverage and mutant runs, but it changes the netlist
that was routed, so it waits for the next pass. In that trial the mutant draw changed with the
RTL and one new mutant survived (``walk_active`` stuck at 1 in ``g_entry[3].follow_here``).

The ``electrical`` check also lists 70 ports that meet logic without a buffer, because the flow
inserts no port buffers. That was the case at freeze too (97 ports).

Where the overflow comes from
-----------------------------

The global route puts guides over the SRAMs for 448 nets, 180 mm of them, and that accounts for
most of the overflow, since the SRAMs block every signal layer. These are not nets that
need to cross a macro. For example, ``net7125`` runs from a buffer at (792, 953) to
``u_mpdu_parser/sn[0]`` at (1321, 1005), both in the street between the band SRAMs and the north
row, yet its guide climbs over D0. Of the overflow in the 20,000 gcells that the congestion
report lists, 17,727 lies over macros and 5,012 beside them, because the router fills the streets
to capacity and spills the rest over the macros.

We summed the horizontal guide length inside each street between x = 600 and 1500 um and traced
each net through its buffers to the units it joins (own script on the route's guides):

.. list-table::
   :header-rows: 1

   * - Street
     - Horizontal guides
     - Largest shares
   * - south (y 435 to 549 um)
     - 345 mm
     - parser's own nets 99 mm, clock 53, engine's own 46, registers to engine 35, engine to
       parser 30
   * - north (y 946 to 1061 um)
     - 345 mm
     - descriptor store's own nets 58 mm, release sequencer's own 51, clock 49, defragmentation's
       own 46, descriptor store to its SRAMs 28, update queue to defragmentation 22

Each street is about 16 gcells tall, which at 24 horizontal tracks a gcell gives about 350 mm
over those 900 um. The streets are full of the wires of the units placed in them, not of
traffic passing through. Before the tree, the band stands at 57 to 64% everywhere and the
channels between row SRAMs at 27 to 30%, so no region has room to take cells from the streets.

Streets held to a lower density
-------------------------------

A soft blockage at 45% over the streets above and below F and B and the band beside them took
those regions to 32 to 36% and the trial overflow from 19,518 to 13,297. The cells went east:
the open block between B and C rose to 73.7%, the streets around C to 72 to 76%. Setup after
the tree fell to -2.242 ns at 367 endpoints, with 2,507 hold buffers, and the global route after
the tree overflowed by 66,673 at 85.3% usage, more than twice the 28,321 without it. At 40% the
trial route stopped::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (222, 159) usage=65535 limit=2200

A lower density in the streets only moves the crowding into the regions that hold the timing
paths, so the blockage is not kept.

A clock gate for each cluster of its registers
----------------------------------------------

The worst endpoints after the tree are clock-gate enables, because a gate whose registers lie far
apart gets a deep subtree of its own and the balanced tree then clocks it early. We gave each
gate a copy for every cluster of its registers no wider than 150 um (at least 8 registers a
copy), placed among them, before the tree was built. That made 421 copies of the 371 gates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register arrival (ns)
     - Setup after repair (ns)
     - Hold buffers
   * - one gate per enable (settings)
     - 6.91
     - -1.247, 52 endpoints
     - 482
   * - a gate copy per cluster
     - 6.08
     - -2.174, 115 endpoints
     - 2,013

The tree got 0.8 ns shorter, but the copies still sat 2.7 ns ahead of their registers, and the
enable nets now reach several copies across the old spread. The worst path after repair ends at
``g_agreement[19].u_address_low_gate`` through a ``nor2_1`` of 3.32 ns that drives three
copies, and the gate's setup time is 1.11 ns at that slew. The copies are not kept.

Not run
-------

The router stopped after four iterations, with violations left, so ``route.tcl`` ran no antenna
repair and ``grt.tcl`` ran no timing repair on this overflowing route. The floorplan check read
the placement of ``route_4_rows`` with a floorplan database that the floorplan, macro, pin and
scan stages wrote again from the same netlist. The trials above stopped at the stages named, and
the street blockage was judged on one placement only.
