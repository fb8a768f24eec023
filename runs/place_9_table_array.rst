The agreement table as an array
===============================

The reorder engine keeps its 25 agreements in 3,075 flops, written under six clock gates per
agreement and read by 25-way AND-OR trees in cycle A. Left to itself, the global placer lays the
table out field by field: each bit's 25 registers sit in a tight cluster around their read tree,
and every agreement's gate then reaches across the whole field. On the placement of the third
clean-checkout run (``cd9a250``) a gate's registers span 314 um (width plus height, median over
the 150 table gates), and the address gates up to 941 um. The tree builder balances those wide
branches against everything else, which is where we suspected the 6 ns insertion and most of the
2,234 hold cells came from. We tried laying the table out the way a register file is drawn:
agreements in rows under their own gates, bits in columns over their read trees.

What the global stage does
--------------------------

In both versions (``bc73cf0`` and ``1bcde8a``, kept in the history but not in the flow) the
global stage places twice. A first placement without timing shows where the engine and each
group of the table settle. The script then finds the table by query: every
``g_agreement[i].u_*_gate`` clock gate with the registers on its clock, and the engine's
per-agreement vectors on the free clock (validity, generation, word flags, restart) as one more
group. Every register keeps a fixed slot, so bit k of a group stands in the same place in every
agreement.

- The groups that the engine reads form an array east of B. It takes as many rows per agreement
  as B's height allows (5 rows, so 340 um for 25 agreements), and each group is a rectangle of
  columns in its agreement's rows, with its gate in the middle. The columns are pitched so that
  the registers and every cell that drives or reads them fill the array to the plan's 60%
  (19.32 um), and the rows are centred on the engine within B's height.
- Groups that meet in the same cells of one agreement stand side by side (the timeout and its
  counter, 149 shared cells), the others in the west-to-east order of their readers.
- The transmitter address (the two address gates, 52 registers an agreement), which only the
  parser's comparators read, forms a strip in the 30 rows under B, one tile of two columns at
  17.48 um for each agreement. In the first version (``bc73cf0``) it was part of the east array.

The table cells are then held FIRM, a blockage over each array keeps the cells that the placer
adds there to 60% in all, and the stage's timing-driven placement places everything else. The
table cells are released before repair and legalization.

Which second pass works
-----------------------

We compared three ways to let the rest follow, and then two changes to the layout.

.. list-table::
   :header-rows: 1

   * - Second pass
     - Spanning length, ``place.odb`` (m)
     - Placed core_clk WNS / TNS (ns)
     - Gate span, median (um)
     - Density in the array
   * - none (``cd9a250``)
     - 3.043
     - -0.068 / -0.91
     - 314
     -
   * - registers moved, no second pass
     - 5.099
     - -8.774 / -6,647
     - 77
     - 90.4%
   * - ``-skip_initial_place``, no blockage
     - 3.426
     - -0.843 / -40.0
     - 74
     - 77.6%
   * - whole placement, blockage
     - 3.655
     - -0.594 / -14.2
     - 75
     - 60.8%
   * - the same, timeout beside its counter
     - 3.652
     - -0.656 / -30.5
     - 72
     - 60.9%
   * - the same, address in a strip under B
     - 3.530
     - -1.151 / -17.5
     - 72
     - 60.3%, strip 60.8%

``global_placement -incremental`` does nothing here, because every instance is already placed:

.. code-block:: text

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

Moving the registers alone leaves their read and write logic behind. Restarting the Nesterov
phase from the current places without a blockage packs the array to 78%. A whole second
placement with the blockage keeps the array at the plan's limit, and it is the one we chose.
Every trial but the last used one array for every group.
Every variant legalized (largest move 330 to 353 um, as on ``cd9a250``).

At the tree and the global route
--------------------------------

Both versions against the run on ``cd9a250``, through ``cts.tcl``, ``shift_hold.tcl`` and
``grt.tcl`` unchanged, at four threads (``ALLOW_ROUTING_FAULTS=1``, adjustment 0.2). Spanning
lengths are ``wire_demand.py``. Tree buffers are the clock buffers and inverters on clock nets,
hold cells the ``dlygate`` cells, and the areas leave out fill, all counted with our own scripts
on ``cts.odb``. Arrivals are the late arrival at every core_clk register clock pin at
ss_100C_1v60 on placement parasitics, 10th and 90th percentile.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cd9a250``
     - one array (``bc73cf0``)
     - array and strip (``1bcde8a``)
   * - spanning length, ``place.odb`` (m)
     - 3.043
     - 3.652
     - 3.530
   * - of it the engine's nets (m)
     - 0.803
     - 1.365
     - 1.218
   * - spanning length, ``cts.odb`` (m)
     - 3.345
     - 3.913
     - 3.793
   * - of it clock nets (m)
     - 0.413
     - 0.334
     - 0.341
   * - table gate span, median / largest (um)
     - 314 / 941
     - 72 / 138
     - 72 / 137
   * - tree buffers (area, um2)
     - 1,830 (45,332)
     - 1,843 (45,703)
     - 1,845 (45,460)
   * - register clock arrival, 10th / 90th percentile (ns)
     - 5.157 / 6.204
     - 4.855 / 5.882
     - 5.079 / 6.060
   * - hold misses before repair, core_clk at ff_n40C_1v95
     - 989
     - 662
     - 1,358
   * - hold cells (area, um2)
     - 2,234 (22,361)
     - 1,546 (15,475)
     - 1,898 (18,998)
   * - setup after the tree and its repair, core_clk (ns, TNS, endpoints)
     - -0.423, -4.97, 69
     - -0.956, -5.45, 37
     - -0.303, -0.86, 8
   * - timing-driven placement's added area (um2)
     - 19,355
     - 30,612
     - 27,013
   * - standard cells after the tree (um2)
     - 602,284
     - 607,748
     - 605,341
   * - global route overflow (usage)
     - 48,289 (84.06%)
     - 143,790 (103.56%)
     - 144,597 (103.50%)
   * - global route wirelength (m)
     - 5.901
     - 7.139
     - 7.149

With one array the tree got shorter by about 0.3 ns and took 688 fewer hold cells, but the tree
buffers did not change, setup after the tree is 0.53 ns worse, and the global route overflows
three times as much:

.. code-block:: text

   met1            235956        248761          105.43%            13 /  2 / 51815
   met2            209680        251077          119.74%             3 / 19 / 58519
   met3            165163        151614           91.80%            18 /  2 / 19723
   met4             98426         82989           84.32%             3 / 11 / 13733
   Total           709225        734441          103.56%            37 / 34 / 143790

With the address in its own strip, 0.12 m of the extra wire comes back and setup after the tree
is the best of the three (the worst endpoint is the bitmap clear gate's enable,
``u_clear_gate/u_cell/GATE``), but the tree is only 0.1 ns shorter than on ``cd9a250`` and the
hold repair saves 336 cells. Its global route overflows as much as the one array's (144,597
at 103.50%), so the strip gains nothing for the route.

Where the wire goes
-------------------

With one array the clock nets got 0.08 m shorter and the data nets 0.65 m longer. On
``place.odb``, against ``cd9a250``, the nets at the table registers' outputs grew from 0.047 to
0.235 m, their scan nets from 0.062 to 0.114 m and the rest of the block from 2.733 to 3.150 m.
By field, the transmitter address alone takes 125 mm of output wire (8 mm before): the parser's
comparators, which read it one bit each, stayed near the rest of the parser, 93 um from their
registers at the median against 7 um, because the blockage leaves them little room in the array.
The timeout (42 mm) and the window start (37 mm) follow, with their readers 96 and 124 um away
against 14 and 7 um. A 25-way read now spans the array's 340 um height, and its tree cannot sit
beside all 25 registers. The strip under B brought the comparators to 45 um from the address
registers, but the timeout's readers went to 181 um, since in the smaller east array the
blockage leaves even less room beside the registers.

The rest of the block moved as well. With one array the engine's centre went from x = 1,364 to
1,236 um, the timing-driven placement added 11,300 um2 more buffers than on ``cd9a250``, and ten
band regions stand above 60% against nine (above F 69.9% against 64.9%, above C 68.7% against
64.2%). The worst path after the tree ends at the bitmap's read address
(``u_bitmap/u_macro/addr1[0]``).

So the register-file layout trades a shorter tree for wire that the block does not have. The
table's reads are wide, their trees want the registers of one bit together, and in this
floorplan that costs more track than the gated branches do. The tree itself hardly changed in
size: the builder still takes ``clkbuf_16`` for almost every buffer, and a compact gate branch
saves clock wire (0.07 to 0.08 m) but not buffers.

Not run and open
----------------

- The first two trials (registers moved alone, and ``-skip_initial_place``) started from a
  first placement with timing, as on ``cd9a250``. The chosen variant places first without timing,
  so that the timing-driven placement inserts its buffers once.
- The first run of the whole-placement variant, without the group order, stopped after its
  second placement with ``Error: global.tcl, 289 bad field specifier "t"``. Run again with one
  variable renamed and the databases written after each placement, it went through with the same
  placement, and the tail of the stage also ran clean on the saved database. We did not find the
  cause. Both committed versions ran through at their first try.
- The global route of the array and strip took 55 minutes at four threads, 36 minutes for the
  one array.
- No detailed route, extraction or sign-off was run on either version. Setup after the route of
  the one array is -13.174 ns on the overflowing route's parasitics and says nothing of the
  design.
- Other row counts per agreement were not tried. With one array, four rows or fewer make it wider
  than the band east of B.
