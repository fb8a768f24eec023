Outline sized on the scan-ready netlist
=======================================

The first complete placements filled every region to 64 to 72% of its rows, against the 60%
that the plan keeps free for the ECO. The outline was sized on the netlist as mapped, while the
scan stage then turns about 10,000 ``dfxtp_1`` (20.0 um2) into ``sdfxtp_1`` (26.3 um2). Scan
replacement is the last step of our synthesis, so the floorplan stage now counts every flop at
its scan twin's area before it applies the 48% rule. Both runs below placed the same netlist
(25 agreements, delay-mapping synthesis, ``build/synth.v`` of commit ``ba170a0``) on 6 and 4
threads, and both went through the trial global route (``flow/scripts/route_trial.tcl``).

.. code-block:: text

   outline: cells 413797 um2 as mapped, 476389 um2 with scan flops
   outline: die 2243.88 x 1493.28 um (aspect 1.5027), core 2223.64 x 1471.52 um inset 10.12 x 10.88 um
   PASS utilization at floorplan: 476389 um2 of cells in 992762 um2 beside the macros, 47.99%

.. list-table::
   :header-rows: 1

   * - Outline from
     - Core (um)
     - Rows filled before placement
     - Regions above 60%
     - core_clk WNS / TNS placed (ns)
     - Trial route usage
     - Overflow
     - Wirelength (m)
   * - mapped netlist (``ba170a0``)
     - 2174.9 x 1444.3
     - 62.6%
     - all 13
     - -2.145 / -377.7
     - 103.4%
     - 137,819
     - 6.02
   * - scan-ready netlist
     - 2223.6 x 1471.5
     - 53.8%
     - 3 (W1 61.2%, centre north street 62.0%, east north edge 60.4%)
     - -1.740 / -620.0
     - 93.6%
     - 109,036
     - 6.29

The larger core added 15.7% of routing resource and 4.8% of demand. The route still does not
fit. Per layer, met1 is at 100.8% and met2 at 111.2% of capacity, met3 at 80.4% and met4 at
61.5%.

Where the overflow lies
-----------------------

We sorted the gcells of the congestion report (the first 20,000 of them, which is all the report
holds) by what lies under them. Most of the overflow is in gcells over macros, where met1 to met4
have no capacity at all: the router runs nets straight across S0 to D2 because the channels
beside them are full. Of the nets it put over macros, the reorder engine's own nets, top-level
nets between units and the descriptor store's bank nets are the most frequent, and the 32
``msdu_tdata`` outputs cross the whole die from the splitter in the west strip to their pins on
the east edge. Only 341 nets span the centre column at all, so traffic between the strips is not
the cause. The channels are simply too full of wire: the average net is 107 um long, because the
reorder engine's 24,500 nets spread along the 1.4 mm east strip.

Decision and what is left
-------------------------

The scan-ready sizing stays: it meets the region limit in 10 of 13 regions and is the
synthesized netlist of this flow. The route needs about 20% less demand again. The delay-mapping
synthesis gives 54,179 cells, mostly two-input gates (16,242 ``nand2_1``), where the stock
script gave 36,883 with complex cells, so the next step is RTL that closes timing with fewer,
larger cells, together with registers that keep the longest nets to one strip. Detailed routing
was not tried on either placement.
