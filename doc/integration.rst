Faience-RRO integration notes
=============================

Faience-RRO is one flat hard block of 2,244.80 x 1,496.00 um on sky130_fd_sc_hd, with nine SRAM
macros inside. The SoC sees 294 signal pins on met2 and met3 at the die edges, three clocks with a
reset each, and the ends of the block's met5 supply straps on the west and east edges. The abstract
obstructs every layer up to met5 over the whole outline, so the SoC routes nothing across the
block. What the ports do is specified in the interface specification, and how the block is
built in the specification.

The block is **not signed off**. The views described below come from the seventh clean-checkout
run, on ``b95d09f`` (``signoff_7_clean_checkout``), the first with the reorder engine's park
register, after the sixth run on ``abebe82`` and release 1.1 (``d83915b``,
``signoff_5_clean_checkout``). Its global route overflows,
so the routing, DRC, LVS, antenna, slack, clock and electrical checks fail on the result. Release
1.0 (``1bb9e0a``, ``release_1_signoff``) is superseded. Each open item stands with its figure in
the sign-off pending list (``signoff/pending``) and in the README (What is closed and what is
open). The views can be built and read now, but they describe that database, with its shorts
and detours. Every figure on this page names its run.

Pins
----

The pins stage places the ports in six groups, each in one stretch of its edge, in the order of the
flow settings. Positions are pin centres in um from the die's lower left corner, read from the
routed database of the seventh run, where they stand as in release 1.1. Pins on the west and east
edges are met3 shapes of 0.80 x 0.30 um at a pitch of 0.68 um. Pins on the north and south edges
are met2 shapes of 0.14 x 0.485 um at a pitch of 0.46 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position along the edge
   * - west
     - ``phy_*``
     - 39
     - met3
     - y 970.02 to 995.86
   * - east
     - ``hnd_*``
     - 18
     - met3
     - y 950.30 to 961.86
   * - east
     - ``msdu_*``
     - 40
     - met3
     - y 501.50 to 528.02
   * - north
     - ``desc_*``
     - 66
     - met2
     - x 1,504.43 to 1,534.33
   * - south
     - ``core_clk``, ``core_rst_n``, ``lite_clk``, ``lite_rst_n``, ``irq``, then ``axil_aw*``,
       ``axil_w*`` and ``axil_b*``
     - 61
     - met2
     - x 1,478.67 to 1,506.27 (``core_clk`` at 1,478.67, ``lite_clk`` at 1,479.59)
   * - south
     - ``rx_clk``, ``rx_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``,
       then ``axil_ar*`` and ``axil_r*``
     - 70
     - met2
     - x 735.31 to 767.05 (``rx_clk`` at 735.31)

The PHY and buffer manager pins sit on the west and east edges of the band of logic between the
two SRAM rows. The descriptor pins leave the north edge between descriptor banks D0 and D1, the
AXI4-Lite write channels leave the south edge with ``core_clk`` and ``lite_clk`` between D2 and
D3, and the read channels leave it between S1 and D2, with ``rx_clk``, its reset and the scan
ports. The specification
(Floorplan) gives the reasons. The kit-update ECO keeps the outline, the pins and the macro
placement, so this table holds for both designs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 13.333 ns (75 MHz)
     - reference
   * - ``lite_clk``
     - 26.666 ns (37.5 MHz)
     - ``core_clk`` divided by two in the SoC, synchronous, rising edges aligned at the pins
   * - ``rx_clk``
     - 25.0 ns (40 MHz)
     - asynchronous to both
   * - all three, scan shift
     - 40.0 ns (25 MHz)
     - driven in phase from one tester source

The block times every path between ``core_clk`` and ``lite_clk`` as a single-cycle path of
``core_clk``, and its constraints put no skew between the two pins. Whatever skew the SoC's tree
leaves between them at the pins therefore comes out of the crossing paths' margins (setup
uncertainty 0.4 ns on ``core_clk`` and 0.8 ns on ``lite_clk``, hold 0.05 ns). ``rx_clk`` meets
the core only in the receive FIFO and the reset bridges, through two-flop synchronizers.

The clock tree inside the block starts at each clock pin. The Liberty views give its insertion
delay to the registers as clock-tree-path arcs, taken from an ideal pin driver with a 150 ps edge
(views of the seventh run, ``signoff_7_clean_checkout``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` (ns)
     - ``lite_clk`` (ns)
     - ``rx_clk`` (ns)
     - Pin capacitance, ``core_clk``, ``lite_clk``, ``rx_clk`` (pF)
   * - ss_100C_1v60
     - 2.589 to 6.014
     - 3.929 to 4.147
     - 4.331 to 4.623
     - 0.0156, 0.0154, 0.0109
   * - tt_025C_1v80
     - 1.459 to 3.414
     - 2.139 to 2.277
     - 2.343 to 2.580
     - 0.0148, 0.0143, 0.0104
   * - ff_n40C_1v95
     - 0.946 to 2.112
     - 1.387 to 1.480
     - 1.496 to 1.681
     - 0.0142, 0.0133, 0.0099

Each clock pin drives one buffer beside it (``clkbuf_16`` on ``core_clk``, ``clkbuf_8`` on the
others), so its capacitance is little more than that buffer's input.

The chain that balances ``lite_clk`` against ``core_clk`` stands at the ``lite_clk`` pin and is
sized at the tree on placement parasitics. On the routed database of the seventh run, whose clock
wires detour, the mean arrivals at the port registers are 4.410 ns on ``core_clk``, 4.115 ns on
``lite_clk`` and 4.521 ns on ``rx_clk`` at ss_100C_1v60 (2.449, 2.241 and 2.449 ns at
tt_025C_1v80). On a route without overflow the chain must be checked again.

The port budgets below count from the mean clock arrival at each interface's port registers, so
the SoC must clock the registers on its side of a port at that mean. The block's own port
registers do not all arrive together yet: on ``core_clk`` 46 of 666 lie more than the 0.5 ns
that sign-off allows from the mean at ss_100C_1v60, the worst (a data register of the MSDU
output) 1.489 ns after it, which is one of the open items. ``rx_clk`` (0.186 ns) and
``lite_clk`` (0.133 ns) are within their limits (``signoff_7_clean_checkout``).

Resets
------

Each clock has its own active-low reset, ``core_rst_n``, ``lite_rst_n`` and ``rx_rst_n``. A reset
may be asserted at any time, alone or with the others, and must be held low for at least 32
``lite_clk`` periods (853 ns), which is the specification's minimum length. All three clocks must
run while any reset is low. The block releases each reset through a synchronizer in its own
domain, so the SoC needs no timing on the release. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen at the ports while it is low
     - Back after release (from the synchronizer counts, not measured)
   * - ``rx_rst_n`` alone
     - ``phy_ready`` falls at once
     - about 75 ns to ``phy_ready``
   * - ``lite_rst_n`` alone
     - every AXI4-Lite ready and valid output and ``irq`` fall at once
     - about 53 ns, or once an agreement command that was in progress has taken effect
   * - ``core_rst_n`` alone
     - ``phy_ready`` and the AXI4-Lite ready outputs fall within four cycles of their own clocks,
       accepted AXI4-Lite requests get SLVERR, then ``hnd_ready``, ``msdu_tvalid`` and
       ``desc_tvalid`` fall
     - 53 ns, ``phy_ready`` after 153 ns
   * - all together
     - all of the above
     - 227 ns

A core reset loses every handle that the buffer manager has returned and that has not yet reached
the host, so the SoC must reset the buffer manager together with the block. In ``test_mode`` each
internal reset follows its pin directly, with no synchronizer, under the tester's control. The
interface specification (Clocks and resets) gives the behaviour in full.

Port budgets
------------

Each budget is the share of its clock period that the SoC may use outside the block: an input
delay from the SoC's launching register to the pin, and an output delay from the pin to the SoC's
capturing register. The block takes the rest of the period. Every minimum delay is zero, so the
SoC may change an input right at the clock edge and the block's hold check counts from there. The
block's constraints assume a sky130_fd_sc_hd__buf_4 driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - PHY receive
     - ``phy_*`` in, ``phy_ready`` out
     - ``rx_clk``
     - 45% (11.25 ns)
     - 45% (11.25 ns)
   * - buffer manager MSDU stream
     - ``msdu_*`` out, ``msdu_tready`` in
     - ``core_clk``
     - 45% (6.00 ns)
     - 50% (6.67 ns)
   * - buffer manager handle return
     - ``hnd_valid``, ``hnd_data`` in, ``hnd_ready`` out
     - ``core_clk``
     - 45% (6.00 ns)
     - 50% (6.67 ns)
   * - host descriptors
     - ``desc_*`` out, ``desc_tready`` in
     - ``core_clk``
     - 40% (5.33 ns)
     - 40% (5.33 ns)
   * - AXI4-Lite and interrupt
     - ``axil_*``, ``irq``
     - ``lite_clk``
     - 50% (13.33 ns)
     - 50% (13.33 ns)
   * - scan data in functional mode
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 50% (6.67 ns)
     - 50% (6.67 ns)
   * - every port in shift mode
     - all
     - 40 ns
     - 50% (20.0 ns)
     - 50% (20.0 ns)

The resets are bounded at one ``core_clk`` period from the pin to their synchronizers and have no
hold check. In functional mode ``scan_en`` and ``test_mode`` must be held at 0.

The block does not meet all of these yet. In the seventh run output setup misses by 5.317 ns at
ss_100C_1v60 (``msdu_tkeep[0]``, 35 of 139 outputs) and by 0.407 ns at tt_025C_1v80 (4 of 139),
on the parasitics of a route that detours (``signoff_7_clean_checkout``).

Supply
------

The grid has met1 followpins, met4 vertical straps between the macros and met5 horizontal straps
over the whole block. The met5 straps are 3.2 um wide at a pitch of 27.2 um, 54 of VDD with centres
at y = 38.08 to 1,479.68 um and 54 of VSS at y = 24.48 to 1,466.08 um, alternating. Each strap is a
pin of the abstract across the full width. Its two ends, at x = 0.80 and 2,244.00 um on the west
and east die edges, are the supply feed points, where the SoC's met5 grid must continue it. That
gives 108 feed points for each net.

Sign-off analyses the static drop with ideal supplies at those 108 points, the workload's cell
power and 3 mW for each SRAM, as the specification asks (``signoff_7_clean_checkout``,
estimate):

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst at
     - Limit
   * - VDD
     - 0.112% (2.02 mV)
     - descriptor bank D2
     - 3%
   * - VSS
     - 0.124% (2.23 mV)
     - the reorder engine's bitmap SRAM
     - 3%

The block is flat, so it has used its 3% alone. The SoC's own drop up to the feed points adds to
these figures. The workload's power is 80.25 mW at tt_025C_1v80, of which 60.63 mW is in the SRAMs
and 11.09 mW in the clock network (``signoff_7_clean_checkout``, estimate).

SRAM timing views
-----------------

Both SRAM macros, sky130_sram_2kbyte_1rw1r_32x512_8 and sky130_sram_1kbyte_1rw1r_32x256_8, come
with a Liberty view at TT_1p8V_25C only. Every corner of the block takes that view, with a derate
of 10% on its delays in place of 5%. The flow's copy of the view drops the macro's 0.04 ns slew
limit on the address and mask pins, which no cell can drive at ss_100C_1v60, and those pins are
held to the constraints' 1.5 ns instead.

Every slack, clock and hold figure of the block, at every corner, therefore rests on a typical
view, and so does the SRAM read-data budget of about 5.5 ns in the specification (Timing
budgets). The SRAM power in the workload figure and the 3 mW per SRAM in the drop analysis
are estimates too. The hand-off Liberty views see the SRAMs only as the loads of their pins,
because every port is registered on the block side, but they inherit the typical view's pin
capacitance at every corner. A flat analysis in the SoC must read the same SRAM views to agree
with the block's figures.

Hand-off views
--------------

``make handoff`` builds the views of the frozen design into ``build/handoff/faience_rro/``, from
``build/final.odb`` and with it the whole flow from a clean checkout. ``make signoff`` builds them
as well. ``make handoff-eco`` builds the views of the kit-update ECO into
``build/handoff/faience_rro_eco/`` from ``build/eco/final.odb``. The views of either design need
only its database and the DEF and SPEF files that its stage writes beside it. Nothing in these
folders is committed. The files of the frozen design, as the seventh run built them:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
   * - ``faience_rro.gds``
     - layout, top cell ``faience_rro``, with the kit's cell layouts and the SRAMs'
     - 140,383,172
   * - ``faience_rro.lef``
     - abstract, class BLOCK, signal pins, the met5 straps as VDD and VSS pins, every layer from
       nwell to met5 obstructed
     - 59,516
   * - ``faience_rro.v``
     - netlist without fill, tap and decap cells and without supply ports, 59,308 instances
     - 14,496,626
   * - ``faience_rro_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing model of the functional mode at each corner
     - 224,853, 224,430, 224,430
   * - ``faience_rro_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - OpenRCX extraction with the kit's max, nom and min rules
     - 111,059,722, 108,829,406, 107,161,724
   * - ``faience_rro_func.sdc``, ``faience_rro_shift.sdc``
     - the constraints of each mode as OpenSTA resolved them on the layout
     - 134,484, 134,230

Each Liberty view is written by OpenSTA in an OpenROAD session of its own, with one corner loaded,
because with several corners loaded the fast view gets the slow corner's clock-to-output. The
clock pins are taken without the constraints' driving cell and with a 150 ps edge, and the data
inputs with the constraints' buf_4 driver. The insertion delay sits in the clock-tree-path arcs,
which a timer counts only for propagated clocks, so the SoC must time the block with propagated
clocks. With ideal clocks the outputs come out early by the insertion (``desc_tvalid`` at 1.771 ns
in place of 8.414 ns at ss_100C_1v60). Against flat timing of the netlist with its SPEF under the
same conditions, the models' output arrivals lie within -0.020 to +0.161 ns at ss_100C_1v60, and
their input setup is larger by 0.088 to 2.374 ns, so they are never optimistic on setup
(``handoff_1_views``). A final check of the chip should still time the block flat.

Note the following when reading the views:

- The Liberty views list VDD and VSS as input pins of zero capacitance, not as supply pins.
- OpenSTA's ``report_lib_cell`` crashes on the models' clock-tree-path arcs. Reading and timing
  them works.
- The abstract carries no antenna figures for its pins, so the SoC's router cannot account for the
  gates behind them. Check antennas on the chip's GDS.
- The SDC files take every port delay against the clock at one register clock pin inside the block
  (``-reference_pin``), which is how the budgets count from the mean arrival. They are valid only
  on this netlist.

Kit update and ECO
------------------

After freeze the kit team's update makes every drive-0 and drive-1 cell with five or more inputs
and the dlymetal6s delay cells do-not-use, and raises met1 to met3 capacitance by 12% in the
technology LEF and the extraction rules. The update is applied by script at build time and is
never committed. The flow takes the block through it in three steps:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``make kit``
     - runs ``scripts/kit_update.py``, which writes the do-not-use list, the updated technology LEF
       and the updated extraction rules of each corner into ``build/kit/``, and ``make kit-test``
       holds each of them to the installed file it came from
   * - ``make eco``
     - takes the frozen routed database onto the updated kit, swaps and resizes cells, reroutes
       what changed and writes the ECO's database, DEF and SPEF into ``build/eco/``
   * - ``make handoff-eco``
     - writes the ECO's views into ``build/handoff/faience_rro_eco/``

The ECO keeps the frozen outline, pins and macro placement, may leave no banned instance and
changes at most 8% of the standard-cell instances, which a script checks against the frozen
database. It is signed off as ``faience_rro_eco`` with the frozen design's limits. The pin table
and the supply feed points above therefore hold for both designs, while the timing views, the
netlist and the SPEF differ. The ECO's figures of the seventh run stand in the README.
