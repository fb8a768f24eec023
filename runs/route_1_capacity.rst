Routing capacity against wire demand
====================================

The freeze netlist overflows its global route by more than 130,000 gcell edges whatever we did
to the placement (``place_4_density``, ``place_7_street``). We checked whether the cause is
local, a hot spot that a floorplan change could move, or global, more wire than met1 to met4
can carry in the frozen outline. Every run here is on the freeze netlist of ``55697c4``.

Wire demand
-----------

``make wire-demand`` sums, net by net, the rectilinear spanning tree over the pins of the placed
design and compares it with the tracks of met1 to met4 over the 1.000 mm2 of core outside the
SRAMs. On the freeze placement:

.. code-block:: text

   wire: free area 1.000 mm2, met1-met4 track capacity 7.67 m
   wire: spanning length 3.900 m (50.8% of the raw capacity), half perimeter 3.421 m
   wire: u_reorder_core/u_reorder_engine           24295 nets   1.411 m spanning   1.224 m half perimeter
   wire: top                                        1492 nets   0.637 m spanning   0.555 m half perimeter
   wire: u_mpdu_parser                              7901 nets   0.439 m spanning   0.409 m half perimeter

The global router counts 909,000 track crossings of its 6.9 um gcells once the followpins, the
met4 straps and the macros are taken out (6.27 m), and 698,000 (4.82 m) after its stock
adjustment of 0.2. The spanning length alone is therefore 62% of the router's full resource and
81% of the derated one, before any via or detour. The routed wirelength of every run below is
close to twice the spanning length, because the router detours around overflow and then
overflows elsewhere.

Layer adjustment
----------------

If the overflow were a matter of the adjustment's margin, a smaller adjustment would remove it.
We routed the post-tree database of ``place_6_freeze`` again with ``ROUTING_ADJUSTMENT`` at 0.1
and 0.0:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Resource (gcell edges)
     - Usage
     - Overflow
     - Wirelength (m)
   * - 0.2 (``place_6_freeze``)
     - 697,952
     - 105.8%
     - 164,283
     - 7.13
   * - 0.1
     - 783,542
     - 97.0%
     - 138,587
     - 7.34
   * - 0.0
     - 910,384
     - 87.3%
     - 111,920
     - 7.66

With no adjustment at all the route still overflows by 112,000 edges, met2 at 103.8% and met1 at
95.7%, while met4 carries only 56%. The router uses whatever capacity it is given for longer
detours, and the vertical direction (met2 and met4 together) is at 88% of its full resource on
average, so large areas sit above it.

Two rows of SRAMs
-----------------

The three macro columns leave the logic in two narrow strips and in streets, which we suspected
of stretching the engine's table along the east strip. As a trial we placed the macros in two
rows instead, with the port-0 faces towards a logic band of 625 um across the full core width,
and the three dual-port macros in the band:

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east (x of the lower-left corner, um)
     - Orientation
   * - north, y = 1060.86
     - S0 (50.14), D0 (793.50), D1 (1536.40)
     - R0
   * - band, y = 548.60
     - F (350.06), C (960.02), B (1599.88)
     - R0
   * - south, y = 18.96
     - S1 (50.14), D2 (793.50), D3 (1536.40)
     - MX

The pins kept their edges (``phy_`` west, ``hnd_`` and ``msdu_`` east in the band, ``desc_``
north and the rest south through the gaps between the row macros), and the stages from scan
insertion to the trial route ran unchanged. The macros and pins were placed by a one-off script
from the coordinates above, which is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - core_clk WNS / TNS placed (ns)
     - Spanning length (m)
     - Trial route usage
     - Overflow
     - Wirelength (m)
   * - three columns (``place_7_street``)
     - -0.334 / -0.96
     - 3.900
     - 100.9%
     - 141,808
     - 6.80
   * - two rows
     - -0.456 / -7.03
     - 4.056
     - 105.7%
     - 159,379
     - 7.16

The rows did worse. The engine wrapped itself around C and B in the band's 114 um channels
instead of forming one block, and its spanning length grew from 1.41 to 1.52 m. The usage map
of the guides shows every part of the band at 97 to 108% of the raw met2 tracks and 100 to 120%
of met3, so there is no single hot spot to move.

Conclusion
----------

The overflow is global. The freeze netlist asks for about 3.9 m of spanning wire where the
router can place roughly 4.8 m of track with its margin, and no arrangement of the same logic
changes that by more than a few percent. To route, the demand has to fall by roughly a quarter,
which only a change of the logic can give. The reorder engine carries 36% of it, and its
agreement table (25 agreements of about 123 flop bits with four read ports and the export to
the parser's lookup) is the first target. No detailed route was run on any of these trials,
and the two-row floorplan was not carried past the trial route.
