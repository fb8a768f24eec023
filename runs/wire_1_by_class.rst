Wire demand by unit and net class, before and after the tree
==============================================================

Earlier records measured the spanning length of the placement only, by driving unit. The tree
adds wire of its own and moves none of the logic, so we now also measure the tree's database,
and split every net into one class: clock, scan, the agreement table's reads and writes, nets
between units, and nets within a unit. A net counts as a table net when the register or gate at
either end belongs to the table, and as scan when every load is a scan data or scan enable pin.
Repair, hold and port buffers stand at the top level, so a net's units are found through them,
back to the buffered net's driver and forward to every load behind it
(``make wire-demand WIRE_STAGE=cts``, ``flow/scripts/wire_demand.py``).

Both databases come from the clean-checkout run of ``cd9a250``
(``runs/signoff_3_clean_checkout.rst``). The router's derated resource of that run is 709,235
crossings of 6.9 um gcells on met1 to met4, about 4.89 m of track.

.. code-block:: text

   wire: spanning length 3.345 m (43.6% of the raw capacity), half perimeter 2.972 m
   wire: class within a unit                       48987 nets   2.174 m spanning (65.0%)
   wire: class between units                        2692 nets   0.421 m spanning (12.6%)
   wire: class clock                                2195 nets   0.413 m spanning (12.3%)
   wire: class agreement table                      3875 nets   0.211 m spanning (6.3%)
   wire: class scan                                 1826 nets   0.126 m spanning (3.8%)

.. list-table:: Spanning length in m
   :header-rows: 1

   * - Class
     - Placement
     - After the tree
   * - Within a unit
     - 2.080
     - 2.174
   * - Between units
     - 0.410
     - 0.421
   * - Clock
     - 0.263
     - 0.413
   * - Agreement table
     - 0.187
     - 0.211
   * - Scan
     - 0.104
     - 0.126
   * - Total
     - 3.043
     - 3.345
   * - Share of the derated resource
     - 62%
     - 68%

The tree adds 0.30 m, half of it clock wire (0.15 m) and the rest in the repair and hold
buffers it brings. The plan's budget of 60% of the derated resource is about 2.93 m after the
tree, so the tree's database is 0.41 m over it.

Within a unit, the reorder engine carries 0.687 m, the descriptor store 0.271 m, the parser
0.226 m, the splitter 0.195 m and the update queue 0.166 m. The descriptor store has only 210
registers, so its share is the SRAM data and address wiring from the band to banks in the north
and south rows. The agreement table's own nets are 0.211 m, of which 0.066 m are the register
file's writes from ``u_regs``. Of the clock wire, 0.323 m hangs from the tree's buffers and
0.077 m from the ports. The scan class is mostly the buffered ``scan_en`` and ``test_mode``
trees (0.100 m from the ports), since the chains are stitched by location.

Before the tree, each clock gate's net still reaches all its registers, so its spanning length
shows how far a gated group is spread. The widest groups on the placement:

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Half perimeter, median (um)
     - Largest (um)
   * - 16 receive FIFO entries
     - 593
     - 1,129
     - 1,189
   * - 8 defragmentation context keys
     - 338
     - 1,032
     - 1,061
   * - 25 agreement address (low) groups
     - 800
     - 614
     - 941
   * - 32 update queue entries
     - 1,088
     - 533
     - 782
   * - 25 agreement configuration groups
     - 450
     - 415
     - 642
   * - 25 agreement window-start groups
     - 475
     - 319
     - 372

The agreement table is not the only spread register file. The receive FIFO, whose entries are
written in the ``rx_clk`` domain and read in the ``core_clk`` domain, the update queue and the
defragmentation keys are spread as widely, and each of their gates needs a subtree of its own
that the builder then balances.
