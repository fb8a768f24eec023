Hand-off views of the routed row floorplan
==========================================

We built the hand-off views of the routed database of ``route_5_row_route`` (``c028cf7``, flow
of ``19291ef``) with ``make handoff`` and the views script of ``8cbd989``. The database, DEF,
GDS, netlist and the three SPEF files were copies of that run's. The stamps of the earlier
stages were not copied, so make was told to take the database as built (``make -o
build/final.odb handoff``). Each OpenROAD session ran on two threads and took 27 to 33 s and
at most 1.2 GB.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``faience_rro.gds``
     - 135,710,002
   * - ``faience_rro.lef``
     - 59,616
   * - ``faience_rro.v``
     - 14,218,665
   * - ``faience_rro_ss_100C_1v60.lib``
     - 238,756
   * - ``faience_rro_tt_025C_1v80.lib``
     - 238,510
   * - ``faience_rro_ff_n40C_1v95.lib``
     - 238,516
   * - ``faience_rro_ss_100C_1v60.spef``
     - 104,530,116
   * - ``faience_rro_tt_025C_1v80.spef``
     - 102,561,799
   * - ``faience_rro_ff_n40C_1v95.spef``
     - 101,096,630
   * - ``faience_rro_func.sdc``
     - 127,336
   * - ``faience_rro_shift.sdc``
     - 127,082

The netlist is byte for byte the ``final.v`` of ``route_5_row_route``. The GDS was streamed again
from its DEF, since the stream script had changed, and compares identical to that run's GDS in
KLayout.

The clock port driver
---------------------

The first Liberty models still carried the SDC's driving cell at the clock ports. The views
script set ``set_drive 0`` on them, but in OpenSTA a driving cell takes precedence over a drive
resistance, so the sky130_fd_sc_hd__buf_4 kept driving the 0.30 pF clock port net. A path from
``core_clk`` in the views session at ss_100C_1v60 shows it:

.. code-block:: text

      Cap      Slew     Delay      Time   Description
   0.3036    1.3124    0.8974    0.8974 ^ core_clk (in)
             1.3131    0.0000    0.8974 ^ delaybuf_89_core_clk/A (sky130_fd_sc_hd__clkbuf_16)
   0.0255    0.0998    0.6776    1.5750 ^ delaybuf_89_core_clk/X (sky130_fd_sc_hd__clkbuf_16)

and with the driving cell cleared:

.. code-block:: text

   0.3036    0.0000    0.0201    0.0201 ^ core_clk (in)
   0.0255    0.0744    0.2256    0.2456 ^ delaybuf_89_core_clk/X (sky130_fd_sc_hd__clkbuf_16)

The 0.90 ns at the pin and the slow edge at the first tree buffer put about 1.3 ns into every
clock arc at the slow corner (the first entry of ``desc_tvalid``'s rise table went from 9.079 to
7.802 ns). The
script now clears the cell itself, and takes the clock ports at a 150 ps edge, the clock-pin slew
that sign-off allows, because the model's arcs do not follow the edge at the pin. That edge adds
72 ps to the same path.

We judged each model against flat timing of the hand-off netlist with its own SPEF. Both sides
were timed in OpenSTA with the same conditions: propagated clocks, a 150 ps edge at the clock
ports, sky130_fd_sc_hd__buf_4 driving every data input, 0.5 fF on every output, zero port
delays and no derates. The model stood under a wrapper netlist that instantiates the block once.
Differences are model minus flat, so a positive figure is pessimistic for setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock driver kept
     - Clock driver cleared, 150 ps edge
   * - output arrival, ss_100C_1v60, 154 outputs
     - +0.244 to +2.139 ns, median +1.291
     - -0.020 to +0.161 ns, median +0.138
   * - input setup, ss_100C_1v60, 126 inputs
     - -2.006 (``phy_data[1]``) to +1.136 ns, median -0.407
     - +0.088 to +2.374 ns (``msdu_tready``), median +0.120
   * - output arrival, ff_n40C_1v95
     - +0.072 to +0.648 ns, median +0.395
     - -0.014 to +0.083 ns, median +0.059
   * - input setup, ff_n40C_1v95
     - -0.601 to +0.570 ns, median -0.083
     - +0.031 to +0.933 ns, median +0.052
   * - earliest output arrival, ff_n40C_1v95
     - not compared
     - -0.016 to +0.049 ns, median +0.011

The old models were optimistic on input setup by up to 2 ns. The new ones are never optimistic on
setup, and at most 16 ps early on an output's earliest arrival. The model keeps the block's clock
insertion delay in its clock-tree-path arcs, which a timer counts only for propagated clocks. With
ideal clocks at the wrapper, ``desc_tvalid`` arrives at 1.771 ns instead of 8.414 ns at
ss_100C_1v60.

Loading the views
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - LEF
     - ``read_lef`` in OpenROAD after the technology LEF
     - macro ``faience_rro``, class BLOCK, 2,244.8 x 1,496.0 um, 294 signal pins (197 on met2,
       97 on met3), VDD and VSS on met5, every layer from nwell to met5 obstructed
   * - Liberty, each corner
     - ``read_liberty`` in OpenSTA, then the wrapper above linked and timed
     - read without a warning, 296 pins linked
   * - netlist and SPEF, each corner
     - ``read_verilog``, ``link_design`` and ``read_spef`` in OpenSTA with the kit's Liberty
     - 59,207 instances, 59,118 nets, no partly annotated net, 1,293 drivers without parasitics,
       all of them without a load (clock-tree load cells, unused SRAM read ports, tie cells'
       spare outputs and the four unread address inputs)
   * - SDC, each mode
     - ``read_sdc`` on the netlist with the ss_100C_1v60 SPEF
     - read without a warning; ``func`` WNS -9.65 ns, TNS -3,001 ns (sign-off's slack on the same
       database is -9.741 ns), ``shift`` setup met
   * - GDS
     - KLayout
     - one top cell ``faience_rro``, 2,244.8 x 1,496.0 um, 493 cells

``report_lib_cell`` crashed OpenSTA (signal 11) on every model, after listing the arcs up to
``lite_clk``. It fails on the clock-tree-path timing groups, which have no related pin. With those
groups taken out of a copy it lists the whole cell, so the models were read and timed through the
wrapper instead.

The ECO's rule
--------------

No ECO database existed yet. To try ``make handoff-eco``, we linked the frozen database, its DEF
and its three SPEF files into ``build/eco/``. Make streamed ``build/eco/final.gds`` from the DEF
through the GDS pattern rule and wrote all eleven files into ``build/handoff/faience_rro_eco``.
Their models equal the frozen ones apart from the library name. The first try stopped in the
stream script, because the build folder is a link to a folder elsewhere:

.. code-block:: text

   stream: LEF ../../../b7_handoff/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef not found from .../build/eco

The script counted the LEF paths from the DEF's folder as given, and ``..`` from inside the link
leads out of its target. It now resolves the folder first (``3871923``). The links were removed
after the try.

Not run
-------

The views were not read by a chip-level placer or router, and no sign-off check judges them. Hold
constraints of the inputs were not compared with flat timing. The abstract carries no antenna
figures for its pins. Every timing figure here rests on the SRAMs' typical-only Liberty, so all of
them are estimates, and all of them describe a route that overflows and shorts.
