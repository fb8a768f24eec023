Repair buffers over the SRAMs and the wire that crosses them
============================================================

On the global route after the tree of ``d83915b`` (fifth clean-checkout run), 646 nets run more
than one gcell inside an SRAM (``make sram-crossings``), with 0.254 m of guide there. Sorted by
the cells on each net, 522 of them, with 226 mm of that guide, carry a buffer that repair
inserted. The timing-driven placer's kept buffers (``place*``) stand on 448 of them (203 mm), the
repair after placement (``wire*``) on 80 (29 mm), and hold buffers on 9. Only 69 nets (13 mm)
join logic cells alone, and 55 are clock nets.

The placer runs the resizer at overflow 0.63 and 0.19 and keeps its buffers:

.. code-block:: text

   [INFO GPL-0101]    Iter: 298, overflow: 0.633, keep resizer changes at: 1, HPWL: 2083376121
   [INFO RSZ-0038] Inserted 1235 buffers in 796 nets.
   [INFO GPL-0101]    Iter: 404, overflow: 0.192, keep resizer changes at: 1, HPWL: 2155593813
   [INFO RSZ-0038] Inserted 941 buffers in 523 nets.
   [INFO GPL-1013] Total timing-driven delta area: 18955.65 (+3.87%)

On that run's placement before legalization, 1,251 cells stand off the rows, 651 of them over an
SRAM and 600 in the strips and pin keep-outs, most of them buffers. The legalizer takes the
nearest free site, so it moved 365 cells more than 50 um and 174 more than 100 um (one 684 um).
A buffer left over D2 near its south face went to a site deep in the channel beside D2, 400 um
from its one load at the channel mouth, and a buffer over D2 on the engine's write data went
300 um west into the channel between S1 and D2.

Two changes
-----------

Both runs started from the synthesized netlist of ``77b79d0`` and ran to the global route after
the tree at seven threads, side by side. Both moved every off-row cell, after the last repair of
the placement stage, to the point of a row segment where the half-perimeter of its nets plus the
distance moved is least (``snap_off_row_cells``). The move counts because the half-perimeter is
blind to the macros, so a point across an SRAM is taken only where the nets gain more than the
move. The second run also set ``-keep_resize_below_overflow 0``, so that the placer's resizer
only estimates and the repair after placement buffers the final placement
(``keep_timing_buffers``).

.. code-block:: text

   off-row cells: 1287 moved onto a row, 0 left to the legalizer       (kept buffers)
   off-row cells: 1413 moved onto a row, 0 left to the legalizer       (no kept buffers)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``d83915b`` (fifth run)
     - Off-row move
     - Off-row move, no kept buffers
   * - Cells moved over 50 um by legalization
     - 365
     - 43
     - not counted
   * - Placed setup, core_clk (ns, endpoints)
     - -0.159 (40)
     - -0.436 (42)
     - -0.681 (289)
   * - Setup after the tree, core_clk (ns, endpoints)
     - -0.330 (7)
     - -0.285 (3)
     - -0.417 (32)
   * - Hold delay cells
     - 795
     - 803
     - 800
   * - Spanning length after the tree (m)
     - 3.162
     - 3.168
     - 3.333
   * - Nets inside an SRAM, guide inside
     - 646, 0.254 m
     - 659, 0.254 m
     - not counted
   * - Global route after the tree (overflow, usage)
     - 37,487, 78.59%
     - 37,839, 79.03%
     - 53,844, 83.38%

.. code-block:: text

   off-row move:
   met1            239323        197155           82.38%             5 /  2 / 15972
   met2            209680        189020           90.15%             1 /  6 / 13975
   Total           712592        563192           79.03%            12 / 14 / 37839
   off-row move, no kept buffers:
   [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
   met2            209680        198472           94.65%             2 /  8 / 21298
   Total           712790        594336           83.38%            15 / 14 / 53844

Diagnosis
---------

The move did what it was meant to do at the legalizer. It cost 0.28 ns of placed setup, which
the tree stage's repair won back, and the guide over the SRAMs stayed at
0.254 m to the millimetre. The nets that cross changed (523 of 659 still carry a repair buffer,
78 of them now the descriptor store's, against 84), but their total did not. So the buffers are
not what puts wire over the macros. FastRoute takes a net across an SRAM where every detour
through the streets overflows too, and the streets above and below F and B are full with the
wire of the cells that they hold. Which nets spill is a matter of order, and how much spills is
set by the streets' demand against their tracks. That agrees with the route's layers: met1 and
met2 are at 82% and 90%, and met4 at 55%, for both runs.

Without the placer's buffers the repair after placement inserted 1,703 buffers in 1,558 nets on
the final placement (783 in 338 nets with them), the stage took 24 minutes instead of 10, and the
wire grew by 0.17 m and the overflow by 44%. The placer's buffers
let it pull the cells of a long net together while it still spreads them, which the later repair
cannot do.

Neither change is kept. Both settings are committed and off.
