Clock tree sizing and balancing from timing
===========================================

The tree of the third clean-checkout run (``cd9a250``, ``signoff_3_clean_checkout``) holds 1,830
clock buffers below the three clock ports, 1,789 of them ``clkbuf_16`` (45,332 um2), and clocks
the ``core_clk`` registers at 5.47 ns on average at ss_100C_1v60, 11 to 13 cells deep for most of
them. We took its database apart before changing anything. All figures below are at the tree's
database with placement parasitics, and the trials all start from the run's ``place.odb``.

Where the tree comes from
-------------------------

- The builder gives every clock gate's net an H-tree of its own, and 1,481 of the 1,830 buffers
  stand below the 362 gates: 208 gates drive three ``clkbuf_16`` and 139 drive five, for 12 to
  143 registers each.
- It balances the gated branches against each other and the free registers against the gates
  with 89 delay buffers, placed by its own latency model. Timing does not agree with that model:
  the mean register arrival of the branches lies anywhere between 4.50 and 6.28 ns, and the free
  registers got a chain of seven ``clkbuf_16`` (1.9 ns) ahead of their tree.
- The ``core_clk`` pin drives the tree's root 1,170 um away without a buffer:

  .. code-block:: text

        2    0.31    1.33    0.93    0.93 ^ core_clk (in)
        2    0.11    0.20    0.71    1.64 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)

- Almost every buffer is a ``clkbuf_16``, even on leaves of six to nine registers, because the
  builder builds its H-tree from the buffer it characterizes and, with its default max-cap
  derate of 0.01, takes the strongest buffer for the sinks as well:

  .. code-block:: text

     [INFO CTS-0051] Sink buffer is sky130_fd_sc_hd__clkbuf_16.
     [INFO CTS-0049] Characterization buffer is sky130_fd_sc_hd__clkbuf_16.

Changes to the tree stage
-------------------------

The builder still builds the tree with the same options. After it has run and the SRAM clock
pins are joined to their leaves, ``flow/scripts/cts.tcl`` now

1. takes out the builder's delay buffers,
2. puts a ``clkbuf_16`` at the ``core_clk`` pin,
3. legalizes the tree,
4. gives every tree buffer the smallest ``clkbuf`` whose loads see at most 0.23 ns at
   ss_100C_1v60, which is about 150 ps at tt_025C_1v80, leaves first, and
5. balances each clock's branches from timing. A branch is a clock gate with its registers, or a
   register tree below its top buffer. Every branch whose mean arrival lies below the clock's
   90th percentile gets a chain at its head, first one ``clkdlybuf4s50_1`` for each whole 0.8
   ns and then ``clkbuf_2`` cells, in up to four rounds.

The rest of the stage is unchanged, except that the ``lite_clk`` and ``rx_clk`` chains now
stand at their pins. They used to stand at the first load of the port net, and once the order of
``lite_clk``'s two loads changed, the rounds alternated between the two trees 700 um apart and
every link of the chain drove 700 um of wire, so ``lite_clk``'s port registers lay up to 1.9 ns
from the clock's mean. The legalization before sizing has a similar cause. The builder put the
two top buffers of ``lite_clk``'s register tree on top of D2. Sized there, the first of them came
out ``clkbuf_4``, and legalization then took the two to opposite sides of the SRAM, where it drove
0.21 pF and took up to 1.2 ns on its own.

.. code-block:: text

   cts: 89 delay buffers of the builder removed
   cts: tree buffers by drive 1 29 2 233 4 570 8 577 16 292, 93 above 0.23 ns even at drive 16
   cts: core_clk 344 branches, means from 3.044 to 4.587 ns, target 4.097
   cts: core_clk round 0, 497 cells, means from 3.885 to 4.581 ns
   cts: core_clk round 1, 62 cells, means from 3.980 to 4.581 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (tree database, placement parasitics)
     - ``cd9a250``
     - New tree
   * - Tree cells
     - 1,830: 1,789 ``clkbuf_16``, 41 ``clkbuf_8``
     - 2,284: 292 ``clkbuf_16``, 591 ``clkbuf_8``, 570 ``clkbuf_4``, 800 ``clkbuf_2``, 29
       ``clkbuf_1``, 2 ``clkdlybuf4s50_1``
   * - Tree area (um2)
     - 45,332
     - 23,853, of which 2,803 in the balancing chains
   * - ``core_clk`` register arrival, ss_100C_1v60 (ns)
     - mean 5.465, 10th to 90th percentile 4.910 to 5.909
     - mean 4.089, 3.996 to 4.190
   * - Cells from the pin to a ``core_clk`` register
     - 7 to 14, most 11 to 13
     - 5 to 12, most 8 to 10
   * - Port registers, largest distance from the clock's mean, ss / ff (ns)
     - ``core_clk`` 0.490 / 0.156, ``lite_clk`` 0.159 / 0.038, ``rx_clk`` 0.163 / 0.064
     - ``core_clk`` 0.227 / 0.111, ``lite_clk`` 0.140 / 0.069, ``rx_clk`` 0.279 / 0.189
   * - Clock pins over 150 ps, tt_025C_1v80 / ss_100C_1v60
     - 131 (worst 520 ps) / 1,651
     - 131 (worst 456 ps) / 9,544
   * - Setup after the tree and its repair, ``core_clk``
     - -0.423 ns, 69 endpoints, TNS -4.972
     - -0.180 ns, 2 endpoints, TNS -0.204
   * - Hold delay cells inserted
     - 2,268
     - 769
   * - Standard cells after the tree (um2, taps included)
     - 602,284
     - 564,800
   * - Spanning length (``wire_demand.py``), of it clock (m)
     - 3.345, 0.413
     - 3.293, 0.403

The tt_025C_1v80 figures come from our own session with the kit's nominal wire rules and
two-sided coupling. The slow-corner count rises because the buffers are now sized for the tt
limit. The 131 pins over 150 ps at tt are the same leaves in both trees: ``clkbuf_16`` leaves of
gated nets whose registers are spread (the defragmentation unit's ``retired_clock`` and
``key_clock``, the reorder engine's ``hold_clock``), which no size can fix.

Trials on the way
-----------------

Each trial below ran the whole tree stage on the same placement at four threads. The figures of
``cd9a250`` come from that run's own database, built at eight threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup after repair (ns, endpoints)
     - Hold cells
     - ``core_clk`` mean (ns)
     - Port registers over 0.5 ns, ss
   * - Port buffer alone
     - -0.789, 49
     - 2,207
     - 4.875
     - none
   * - Sizing alone, builder's delay buffers kept
     - -0.471, 16
     - 2,423
     - 5.769
     - 64 on ``core_clk``
   * - Delay buffers out, port buffer, sizing before legalization, balancing with ``clkbuf_2``
     - -0.195, 13
     - 1,250
     - 4.155
     - 17 on ``lite_clk`` (chain placement)
   * - Same, with a branch for every leaf that drives registers alone, and ``clkbuf_1`` chains
     - -0.399, 9
     - 1,331
     - 4.218
     - 41 on ``core_clk``, 17 on ``lite_clk``
   * - Same, but with leaf branches that still nested, late branches moved one stage up and a
       buffer of its own for every SRAM clock pin farther than 60 um from its leaf
     - -1.463, 142
     - 1,541
     - 4.355
     - 40 on ``core_clk``, 17 on ``lite_clk``
   * - Delay buffers out, port buffer, sizing before legalization, balancing with
       ``clkdlybuf4s50_1`` and ``clkbuf_2``, chains at the pins
     - -0.116, 4
     - 1,151
     - 4.132
     - 70 on ``lite_clk``
   * - Kept: the same with legalization before sizing
     - -0.180, 2
     - 769
     - 4.089
     - none

Sizing alone slows the builder's delay buffers and undoes its balance, and the port buffer alone
only moves every arrival 0.6 ns earlier. A branch for every leaf of the register tree does not
work either, because some level-3 buffers of that tree drive registers beside their leaves. As
branches of their own they lie above other branches and delay them again, and left out they kept
a port register 1.6 ns early. Moving a late gate one stage up loads the upper net with its wire
and made its neighbours on that net late. The SRAM buffers stood on the macro edges and
legalization moved them away. Two options of the builder were tried on the tree alone, without
the repair: ``-delay_buffer_derate 0`` left all 89 delay buffers in place, and macro clusters of
at most eight gates within 150 um (``-macro_clustering_size 8 -macro_clustering_max_diameter
150``, against 4 gates within 1,366 um that the builder chose) tightened the arrivals at the
gates but moved them 0.6 ns later.

Global route
------------

We took the new tree through the shift-mode hold stage, which added 20 delay cells (13 on
``cd9a250``), and through ``grt.tcl`` with the stock adjustment of 0.2 and
``ALLOW_ROUTING_FAULTS=1``, at four threads:

.. code-block:: text

   met1            235984        201466           85.37%             5 /  2 / 17216
   met2            209680        196897           93.90%             1 /  5 / 16599
   met3            165163        128699           77.92%             5 /  1 / 6944
   met4             98426         59851           60.81%             1 /  3 / 3654
   Total           709253        586913           82.75%            12 / 11 / 44413
   [INFO GRT-0018] Total wirelength: 5803900 um

.. list-table::
   :header-rows: 1

   * - Global route after the tree
     - ``cd9a250``
     - New tree
   * - Overflow
     - 48,289
     - 44,413
   * - Usage
     - 84.06%
     - 82.75%
   * - met1 / met2 / met3 / met4 usage
     - 86.5% / 94.5% / 79.3% / 63.9%
     - 85.4% / 93.9% / 77.9% / 60.8%
   * - Wirelength (m)
     - 5.90
     - 5.80
   * - Latest register clock arrival on the route's parasitics, ``core_clk`` (ns)
     - 8.18
     - 6.54
   * - Setup on the route's parasitics, ``core_clk``
     - -9.831 ns, 2,053 endpoints
     - -13.397 ns, 1,989 endpoints
   * - Hold on the route's parasitics, ``core_clk``
     - -0.220 ns, 49 endpoints
     - -0.306 ns, 182 endpoints

The route still overflows and detours, so its slack figures say little, but the hold misses on
its parasitics rose from 49 to 182, where the placement estimate showed none. The smaller leaf
buffers may need some margin for the wire that the route adds to clock nets. We have not found
the cause yet.

What was not reached or not run
-------------------------------

The plan asks for an insertion of about 3 ns, a third of the old tree's area and under 0.25 m
of clock wire. The new tree reaches 4.09 ns, 53% of the area and 0.403 m. On a gated branch, 1.2
ns go to the port buffer and the root, about 1.5 ns to the three levels and the leaf of the gate
tree, 0.8 to 1.0 ns to the gate and its two levels of buffers, and the balancing chain adds up to
0.4 ns. The clock wire is set by the spread of the gated groups, whose nets already span 0.263 m
on the placement before any tree is built (``wire_1_by_class``). The free registers' own tree
still spreads from 3.40 to 4.30 ns, since it is balanced as one branch, and ``rx_clk``'s port
registers lie up to 0.279 ns from their mean at ss_100C_1v60, within the 0.5 ns limit but above
the 0.25 ns that the tree stage aims at. No detailed route, extraction or sign-off ran on the
new tree, so the port skew and slew figures above are placement estimates.
