Stock synthesis script on the row floorplan
===========================================

``place_4_density`` placed the stock synthesis on the older column floorplan and found as much
wire as with the script that maps for delay, and 6 ns worse timing. The RTL and the floorplan
have both changed since, so we asked again whether the mapping changes the wire. The RTL and
flow are those of ``091aadd``, whose stages are the ones of ``cd9a250``. Only the three
variables of ``synth_1_noabc`` were set back to the ORFS defaults, on the command line:

.. code-block:: text

   make BUILD=... THREADS=4 \
     SYNTH_TRIAL="SYNTH_ARGS= ABC_AREA=0 ADDER_MAP_FILE=$FLOW_HOME/platforms/sky130hd/cells_adders_hd.v" \
     synth place route-trial wire-demand

With an empty ``SYNTH_ARGS`` the Yosys ``synth`` pass runs its own ABC step again, the adder map
extracts full and half adders (``extract_fa``), and ``ABC_AREA = 0`` selects
``abc_speed.script``. Hierarchy, ``SYNTH_OPT_HIER`` and the do-not-use list stay as in
``flow/config.mk``. The Yosys log confirms the three: ``Using ABC speed script``, a first
``Executing ABC pass`` inside ``synth`` and ``cells_adders_hd.v`` read before the final ABC
run. The reference is the placement of ``signoff_3_clean_checkout``. That run made no trial
route, so ``route_trial.tcl`` and ``wire_demand.py`` were run on a copy of its ``place.odb``, at
four threads like the trial.

Note that ``SYNTH_TRIAL`` enters the synthesis stamp, so it must be given to every later make
call on the same folder. A first ``make place`` without it synthesized again with the project's
settings and was stopped in global placement. That netlist was identical to the one of
``signoff_3_clean_checkout``, byte for byte.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Standard cells
     - Area (um2)
     - Flops
     - fa_1 and ha_1
     - Banned-class changes
   * - delay mapping (``signoff_3_clean_checkout``)
     - 51,706
     - 410,643
     - 10,312
     - 0
     - 888, 1.72%
   * - stock script
     - 36,237
     - 389,848
     - 10,312
     - 1,243
     - 1,716, 4.74%

The banned share is from ``scripts/banned_cells.py --liberty`` on the tt_025C_1v80 Liberty, with
each a222oi_1 counted twice. The stock netlist has 1,560 banned instances, 156 of them a222oi_1,
so it comes within 0.26 points of the 5% that keeps the ECO inside its budget.

Placement and trial route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Delay mapping
     - Stock script
   * - cells placed without taps
     - 55,341
     - 40,698
   * - standard-cell area with taps, after placement (um2)
     - 531,248
     - 517,699
   * - spanning length, met1-met4 (m)
     - 3.043
     - 2.894
   * - half perimeter (m)
     - 2.640
     - 2.472
   * - reorder engine spanning length (m)
     - 0.803
     - 0.798
   * - core_clk setup in global placement, before and after repair (ns)
     - -0.520 at 112 endpoints to +0.071
     - -4.427 at 834 endpoints to -2.432 at 417
   * - core_clk setup after placement, WNS / TNS (ns)
     - -0.068 / -0.912, 41 endpoints
     - -2.730 / -359.031, 460 endpoints
   * - trial route usage and overflow
     - 77.39%, 33,786
     - 75.17%, 32,319
   * - met1 / met2 / met3 / met4 overflow
     - 14,964 / 14,188 / 3,082 / 1,552
     - 15,986 / 12,542 / 2,573 / 1,218
   * - trial route wirelength (m)
     - 5.400
     - 5.167
   * - setup on the trial route's parasitics, WNS / TNS (ns)
     - -2.04 / -932.07
     - -9.14 / -1178.63

The trial route's own lines for the stock netlist:

.. code-block:: text

   met1            234102        187081           79.91%             6 /  1 / 15986
   met2            209680        188226           89.77%             1 /  8 / 12542
   Total           707371        531697           75.17%            16 / 14 / 32319
   [INFO GRT-0018] Total wirelength: 5167258 um

The stock script removes 15,469 cells but only 4.9% of the spanning length and 4.3% of the
overflow. The saving is in the smaller units (the splitter, counters, receive FIFO and
defragmentation unit lose 0.03 to 0.04 m each), and the update queue gains 0.03 m. The reorder
engine, whose nets load the streets, keeps the same wire with 3,652 fewer nets, and met1 overflows
more than before. The placer also packs the stock netlist tighter into the streets. Above and below
F, B and C the streets reach 64.5 to 69.7% against 61.7 to 67.4%, while the band east of C falls
from 59.5% to 18.8% and the channels between the row SRAMs from 26 to 31% to 3 to 29%
(``scripts/check_floorplan.py``).

Timing is much worse. The worst path runs from ``u_reorder_engine/release_base[0]`` into the
release sequencer's queue and holds a chain of 29 buffers from the setup repair, all within
27 by 22 um, which add 6.7 ns. The next paths go through or3 and or4 cells of the speed script,
at 0.8 to 1.2 ns each at the slow corner.

The stock netlist still overflows by 32,319, and the 5% that it saves costs 2.7 ns of placed setup
and most of the banned-class margin. We keep the delay mapping. The tree stage and the global route
after it were not run on the stock netlist, because the trial showed no clear gain.

Not checked
-----------

Each netlist was placed and routed once, so the scatter between runs is not known. Earlier trial
routes on this floorplan, after small changes of netlist and placement, gave 39,333 to 42,308
(``route_6_two_ports``), a spread twice the 1,467 between these two runs. The congestion reports of both trial routes stop at 20,000
gcells, so the overflow was not compared by region. No tree, hold, detailed route or extracted
timing was run on the stock netlist.
