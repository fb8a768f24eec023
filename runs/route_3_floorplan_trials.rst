Floorplan and router trials after the table-read change
=======================================================

The table-read change (``route_2_table_reads``) took the overflow after the tree from 164,283 to
69,423, but the route still does not fit. We tried the floorplan, the router's settings and a
second round of RTL, each judged by the trial global route of the placed design (``make
route-trial`` or the same commands) on the netlist of ``1be2e21``. The base is that commit's
placement in the three-column floorplan: 48,535 overflow at 79.7% usage, spanning length
3.173 m, core_clk WNS -0.186 ns at placement.

Where the overflow sits
-----------------------

Of the overflowing gcells that the report lists, about half lie over the SRAMs, where met1 to
met4 have no capacity at all. Only 112 nets cross the centre column (on a placement of the same
RTL before the encoding attributes), so this is not traffic between the strips. It is demand
that the strips themselves cannot hold and that the router pushes sideways over the neighbouring
macro. Counting the guides of the route after the tree per region, met2 stands at 100 to 111% of
its raw tracks in the 60 um west strip and in the south half of the east strip, while met4
carries 20 to 50% in most regions. The report file holds at most 20,000 gcells, so the split
between regions is a lower bound.

A wider west strip
------------------

With ``west_strip`` at 100 um instead of 60 um, the centre column moves 40 um east and the east
strip narrows from 303 to 263 um. The trial route fell from 48,535 to 44,814 (79.9% usage), the
spanning length from 3.173 to 3.101 m, and the placed WNS improved to -0.053 ns. After the tree
(``cts`` and ``grt`` as in the flow) the overflow is 63,558 at 85.2% usage instead of 69,423,
with core_clk setup at -0.015 ns and hold at +0.097 ns on placement parasitics. The settings now
take 100 um.

SRAMs in two rows with a band of logic
--------------------------------------

We placed S0, D0 and D1 along the north core edge and S1, D2 and D3 along the south edge, with
the logic in the 625 um band between them and F, B and C in the band, using a one-off script
in place of the ``macros`` and ``pins`` stages (pins on the same edges as the plan). Unlike the
two-row trial of ``route_1_capacity``, the three smaller SRAMs sit at the band's ends, so that
the band keeps an open block of about 610 x 625 um between B and C.

.. list-table::
   :header-rows: 1

   * - Trial
     - Band SRAMs
     - Spanning (m)
     - WNS placed (ns)
     - Overflow (usage)
   * - columns (base)
     - none
     - 3.173
     - -0.186
     - 48,535 (79.7%)
   * - rows at the core edges
     - F, B west, C east, centred in the band
     - 2.972
     - -0.483
     - 27,131 (73.4%)
   * - same, band SRAMs against alternate rows
     - F and C low, B high
     - 3.015
     - -0.323
     - 39,692 (77.0%)
   * - rows 42 um off the core edges
     - as the first
     - 3.229
     - -0.131
     - 53,529 (81.5%)

The first arrangement nearly halves the overflow, and the open block stays free of it. It breaks
a rule of the plan, though. The descriptor banks use both ports, so one pin face of each of D0
to D3 looks onto the 7.7 um channel at the core edge, and much of what is left of the overflow
sits over D0 and D2 where their read data reaches the band. Moving the rows 42 um off the edges,
with the write faces in that channel, meets the 40 um rule but squeezes the strips above and
below F, B and C to 80 um and does worse than the columns. A row arrangement needs another
answer for the banks' outer faces before it can replace the columns. To estimate that answer, we
swapped the banks' dout0 and dout1 connections in a copy of the synthesized netlist, so that
their read data leaves on the face towards the band, and placed and trial-routed it in the first
arrangement. That netlist does not work, because it only moves pins. It gave 21,133 overflow at
71.2% usage, a spanning length of 2.851 m and a placed WNS of -0.554 ns. The plan uses each
descriptor bank through its read-write port only, with write buffers that release reads bypass.
RTL that does so would leave the outer face of every row SRAM unused, so the rows could stay at
the core edges.

Router settings
---------------

.. list-table::
   :header-rows: 1

   * - Database
     - Setting
     - Overflow (usage)
   * - placement
     - adjustment 0.6, 0.45, 0.2, 0.15 on met1 to met4
     - 102,219 (104.1%)
   * - placement
     - adjustment 0.5, 0.3, 0.0, 0.0
     - 60,731 (83.8%)
   * - placement
     - 100 congestion iterations instead of 30
     - 42,813 (79.3%)
   * - after the tree
     - adjustment 0.2, 0.2, 0.0, 0.0
     - 52,493 (77.7%)
   * - after the tree
     - 100 congestion iterations instead of 30
     - 62,888 (84.2%)
   * - after the tree
     - stock (``grt`` stage)
     - 69,423 (85.5%)

The rows after the tree are on the 60 um west strip. The rows marked placement used a placement
of the same RTL before the encoding attributes were added, whose stock trial route gave 49,748.
Taking capacity from met1 and met2 costs more than met3 and met4 give back. More iterations and
no margin on met3 and met4 both help, but neither reaches zero, and a route planned on all of
met3 and met4 leaves the detailed router nothing to spare. OpenROAD's other global router
(``-use_cugr``) ran in 9 s and left 39,452 nets with overflow.

A second round of RTL
---------------------

A further round shifted the set-up fill through one wire per agreement, added an image of
``AGR_CFG`` in the bitmap memory, registered the per-agreement selects, dropped the engine's
hold register and tracked the walk's window start. It passed the bench and mutants, but the
spanning length fell only from 3.173 to 3.066 m, and the trial route got worse (52,792
overflow). We did not keep it.

Not run
-------

No detailed route was run on any of these. The row floorplans were placed by a script outside
the flow and were not checked by ``make check-floorplan``.
