Placement density, routability-driven placement and the stock synthesis
=======================================================================

After the scan-ready outline (``place_3_scan_ready_outline``) the trial global route still ran
at 93.6% of capacity with 109,036 overflow. We tried four changes on the same outline, each
judged at placement and at the trial global route, all from the RTL of commit ``ba170a0``:

- the stock synthesis script (ABC speed script with the adder map, 36,883 cells), to see whether
  fewer and larger cells route better;
- a global placement target density of 0.70 and of 0.80 in place of 0.55, because at 0.55 the
  placer spreads every unit over the whole of its strip, which stretches the reorder engine's
  nets along the 1.4 mm east strip;
- routability-driven global placement at 0.70;
- soft blockages at 50% over the pockets and centre streets, at 0.70.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - core_clk WNS / TNS placed (ns)
     - Failing endpoints
     - Route usage
     - Overflow
     - Wirelength (m)
   * - density 0.55 (``place_3_scan_ready_outline``)
     - 54,170
     - -1.740 / -620.0
     - 731
     - 93.6%
     - 109,036
     - 6.29
   * - stock synthesis, density 0.55
     - 36,883
     - -6.218 / -3142.9
     - 1,942
     - 98.7%
     - 129,523
     - 6.13
   * - density 0.70
     - 54,170
     - -1.847 / -226.0
     - 261
     - 86.5%
     - 103,199
     - 5.87
   * - density 0.80
     - 54,170
     - -0.740 / -56.9
     - 137
     - 85.1%
     - 109,847
     - 5.73
   * - routability-driven, 0.70
     - 54,170
     - -2.496 / -649.5
     - 775
     - stopped
     - stopped
     -
   * - soft blockages, 0.70
     - 54,170
     - not placed
     -
     -
     -
     -

The failing endpoints count the scan inputs from ``stitch`` on, so the runs after the stitching
stage landed have about 19,270 endpoints rather than 9,986.

The stock synthesis does not help the route: it has a third fewer cells but as much wire, and it
misses timing by 6 ns. Denser placement shortens the wire by 9% and helps timing a great deal, but
the overflow stays near 100,000, so it is not set by the average load. The routability-driven run
inflated the cells by 64% and then stopped global routing:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 841767.29 (+63.61%)
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (113, 146) usage=65535 limit=2200

and the run with soft blockages failed legalization (``DPL-0036``) after 23 minutes.

Where the overflow lies
-----------------------

``make congestion-picture`` draws the overflowing gcells (``flow/scripts/congestion_map.py``).
In the run at 0.80, 28,906 of the listed overflow lies in gcells over macros and 10,090 beside
them. The hot spot is one horizontal band at the height of the street between B and C. It runs
from the west strip through that street and across the east strip into pocket E2.

.. image:: route_trial_congestion.png

The nets that appear most often in the overflowing gcells are the 32 ``msdu_tdata`` outputs, which
run from the splitter in the west strip to their pins in E2. Next come the 25 x 48 ``agr_ta``
bits of the agreement table, which feed the parser's lookup, and the descriptor bank nets to
D3, which is the only descriptor bank in the west column. These are the paths that cross the
block from west to east. The four centre streets are their only way across, and the placer
loads the street between B and C with the reorder engine's own logic as well.

A later count of only the gcells inside that band, on the freeze netlist's global route
(``place_6_freeze``), found the reorder engine's own nets far ahead of these crossing nets.

What follows
------------

The target density and the routability option do not remove the overflow. It takes fewer wires
across the centre column, which is a matter of the floorplan and the RTL. The candidates are the
agreement lookup next to the agreement table (so that only the frame's address crosses), a
floorplan that puts all four descriptor banks east of the centre column, and the ``msdu_``
output registers at the east edge. None of them has been tried. The plan's 60% limit per region holds in 10 of 13 regions at 0.55, where the worst is 62.0%,
and in 9 of 13 at 0.80, where the east strip reaches 65.5%, W1 74.4% and the streets on both
faces of B 78.6% and 75.6%. We keep 0.55 for the frozen flow, because the ECO must upsize cells
in those regions. Detailed routing was not tried on any of these placements.
