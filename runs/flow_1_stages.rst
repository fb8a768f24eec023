First run of the stages after placement
=======================================

We took the placed database of commit ``ba170a0`` (the delay-mapping synthesis, core_clk
-2.145 ns at placement) through the new stages to see that each one works end to end. The
netlist is known not to route, so the run used ``ALLOW_ROUTING_FAULTS=1`` and one detailed
route iteration (``ROUTE_ITERATIONS=1``). All stages ran on 4 threads.

Clock tree
----------

The first tree put the core registers between 4.0 and 6.0 ns of latency at ss_100C_1v60 and
the lite registers at 1.0 to 1.5 ns. The tree builder balances the gated branches with chains of
delay buffers, and it balances each clock on its own, so lite-to-core paths (AXI4-Lite requests
into the register file) missed hold by up to 1.97 ns at the slow corner:

.. code-block:: text

   3.16 ^ u_regs/u_lite/request_data[23]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   6.05 ^ u_regs/u_core/agr_ta_low[23]$_SDFF_PN0_/CLK (sky130_fd_sc_hd__sdfxtp_2)
  -1.97   slack (VIOLATED)

The stage now measures both mean register arrivals after the tree and adds clock buffers after
the lite_clk port until they agree. Note that the first version measured before the parasitics
were estimated, which read 1.6 ns instead of 3.8 ns and put in only 9 buffers.

.. code-block:: text

   cts: core_clk registers 3.810 ns after lite_clk's at ss_100C_1v60
   cts: 20 buffers of 0.193 ns on lite_clk, -0.029 ns left

The RTL instantiates every clock gate at drive 1, and the stage takes all 308 of them at drive 4
before the tree is built. The 18 SRAM clock pins are taken off the tree and each is joined to
the nearest leaf of core_clk. Seventeen land within 300 um of their leaf buffer, but port 1 of
staging bank S0 is 870 um from the nearest one, because no registers sit near the north face
of S0. That port is never enabled, but the wire still loads its leaf.

.. list-table::
   :header-rows: 1

   * - Figure (core_clk)
     - Tree built, before repair
     - After setup and hold repair
   * - Setup WNS at ss_100C_1v60
     - -4.840 ns
     - -1.864 ns
   * - Setup TNS at ss_100C_1v60
     - -1072.8 ns (1,183 endpoints)
     - -34.3 ns (112 endpoints)
   * - Hold WNS at ff_n40C_1v95
     - -0.313 ns (733 endpoints)
     - +0.100 ns
   * - lite_clk hold WNS at ff_n40C_1v95
     - -0.249 ns
     - +0.150 ns

The stage took 428 s at 1.2 GB. These slacks come from the placement estimate with the RC
derived from the calibre rules. The SRAM figures rest on their typical-only Liberty, so every
slack here is an estimate.

Global route
------------

FastRoute overflowed more than the trial route of the same netlist, because the tree and the
hold buffers add wires:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            197416        238273          120.70%            10 /  2 / 71887
   met2            177522        215189          121.22%             2 / 11 / 55215
   met3            141613        140127           98.95%            12 /  2 / 24626
   met4             84217         71805           85.26%             3 /  6 / 16018
   Total           600768        665394          110.76%            27 / 21 / 167746

With global-route parasitics, core_clk setup read -8.764 ns (TNS -7090 ns, 2,429 endpoints).
The first attempt then ran ``repair_design`` on those parasitics and had not finished after
ten minutes, so an overflowing route now skips the repair, whose detours are not the design's
final wires. The second attempt stopped in antenna repair: the diodes for 1,696 nets found no room in
pocket E1 and legalization failed (DPL-0036). With jumpers only, the third and fourth attempts
found 1,625 nets still over the rule after five rounds and then stopped at
``estimate_parasitics`` (EST-0005, no global route). Moving ``global_connect`` out of the stage
did not change that, so the jumper rounds or the checks after them leave no route behind. An
overflowing route now gets no antenna repair, and the stage saves its database before it
estimates anything.

The fifth attempt saved ``grt.odb`` after 1,015 s at 2.1 GB. ``check_antennas`` found 1,118
nets (1,539 pins) over the rule. core_clk setup at ss_100C_1v60 read -8.764 ns, and hold at
ff_n40C_1v95 -0.361 ns on 18 endpoints, both with the overflowing route's parasitics.

Detailed route
--------------

``detailed_route`` first refused ``-bottom_routing_layer`` (DRT-0509), so the stage now takes
its layers from ``set_routing_layers``. The next start spent 6 min 22 s in pin access on 4
threads and then reached 10% of its first iteration after 6 minutes, but it had not reached
20% after 20 minutes (4.1 GB peak). We stopped it, because at that rate the first iteration alone
would take well over an hour, so it gave no violation count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - ``cts``
     - setup -1.864 ns (ss), hold +0.100 ns (ff)
     - 428 s, 1.2 GB
   * - ``grt``
     - 167,746 overflow (110.8%), 1,118 antenna nets
     - 1,015 s, 2.1 GB
   * - ``route``
     - stopped in its first iteration
     - stopped after 1,840 s, 4.1 GB

Not run
-------

Fill, the final database with its extraction, the GDS of a routed design, the hand-off views and
``make signoff`` have not run on this netlist, because the detailed route did not finish. The
GDS script was run on the placed DEF (481 cells in 5.6 s), and it fails as it must when an SRAM
layout or a LEF is missing. The final stage was run on the tree's database, where it stops at
``read_spef`` because there are no wires to extract. The shift mode was not timed in the flow.
