Layer adjustment on the current netlist
=======================================

``route_1_capacity`` lowered the global router's layer adjustment on the freeze netlist, whose
demand then stood above the whole derated resource, and the overflow stayed above 110,000 even
without any adjustment. The current netlist asks for less (84.5% of the derated resource after
the tree in ``release_1_signoff``), so we asked the same question again: is the rest a margin
that the router keeps, or wire that the band cannot carry? We routed the database after the tree
and the shift-mode hold stage of ``cts_1_port_registers`` (netlist of ``35ada57``, flow of
``99b6d69``) with ``ROUTING_ADJUSTMENT`` at 0.1 and 0.0, three threads each, beside the stock
0.2 of that run:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Resource (gcell edges)
     - Usage
     - Overflow
     - met1 / met2 / met3 / met4 usage
     - Wirelength (m)
   * - 0.2
     - 708,920
     - 84.5%
     - 50,856
     - 87% / 95% / 80% / 63%
     - 5.91
   * - 0.1
     - 795,926
     - 77.2%
     - 32,508
     - 81% / 89% / 73% / 51%
     - 5.99
   * - 0.0
     - 923,385
     - 68.9%
     - 15,401
     - 75% / 81% / 63% / 41%
     - 6.08

With no adjustment the band itself routes. Of the 15,401, the congestion report (complete at this
size, 13,906 gcells) puts 12,321 over the SRAMs and 2,770 in gcells beside them, mostly at the
mouths of the channels between the row SRAMs (``adjustment_zero_congestion.png``). The guides
cross the SRAMs for 949 nets, 167 mm in all (own script on the failed route's database), and
they are not nets that must cross a macro: most are buffered nets of the parser, the
defragmentation unit and the descriptor store whose cells sit on both sides of F and B. At
placement the parser has 24% of its area in the north street west of B, 25% in the south
street under B and the rest spread from the band west of F to the south street east of B, so
its own nets run from one street to the other.

So the overflow has two parts. With the stock margin it is global: the band's streets need more
track than met1 to met4 give them less 20%, as ``route_1_capacity`` found for the freeze netlist.
Without the margin it is topological: units that the placer spreads on both sides of a band SRAM
join their halves over it. Neither route is kept. An adjustment of 0.0 leaves the detailed router
no room for pin access on met1, where the cell pins and the followpins sit, and the route still
overflows. Keeping each unit on one side of each SRAM would need room that the west of the band
does not have: the streets, gap and margin west of B hold 113,000 um2 of cells at placement,
about 64% of their rows by our estimate of the row area.

Adjustment by layer
-------------------

The flat adjustment treats every layer alike, while only met1 and met2 lose track to the cells:
their pins are reached through met1, and the vias from it climb through met2. met3 and met4 carry
no cell pins, and the grid's straps and the SRAMs' obstructions are already outside the router's
resource. After the tree met4 stood at 63.9% while met1 and met2 overflowed, so we asked whether
that spare met4 is a margin that the router keeps. The route after the tree was run again on the
database of the lengthening fix (the placement of ``signoff_2_clean_checkout`` with the tree of
``329fb08``, netlist of ``aa240a2``), with ``LAYER_ADJUSTMENTS="met1 0.2 met2 0.2 met3 0.1 met4
0.0"`` (the setting of ``208b337``), four threads, against the stock 0.2 of the run on that
database:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Resource
     - Usage
     - Overflow
     - met1 / met2 / met3 / met4 overflow
     - met1 / met2 / met3 / met4 usage
     - Wirelength (m)
   * - 0.2 on every layer
     - 709,235
     - 84.1%
     - 48,289
     - 18,962 / 17,154 / 7,306 / 4,867
     - 87% / 95% / 79% / 64%
     - 5.90
   * - 0.2, 0.2, 0.1, 0.0
     - 768,164
     - 79.0%
     - 36,618
     - 14,478 / 12,703 / 6,108 / 3,329
     - 83% / 92% / 76% / 56%
     - 5.97

The free met4 is not a margin that the router keeps: given 37% more met4 resource it places 20%
more wire there, and met4 then stands at 56%, further below the other layers than before. The
overflow that is left is mostly on the horizontal layers (met1 and met3, 20,586) and on met2
(12,703), where the vias from the cell pins climb. The band's streets run east to west, and met4
is a vertical layer, so its spare track cannot take the streets' horizontal demand. The setup
figure of this route (core_clk -10.202 ns at the slow corner on its detours) is no guide, since
nothing was repaired on it. Not kept: the route still overflows by 36,618.
