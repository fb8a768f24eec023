Fewer table reads in the reorder engine
=======================================

The capacity record (``route_1_capacity``) showed that the freeze netlist asks for about a
quarter more wire than met1 to met4 carry in the outline, and that the reorder engine's
agreement table holds the largest share of it. Commit ``1be2e21`` changes the RTL where that
wire came from. It passes the bench (12 of 12), coverage (98.7% of lines, 97.6% of branches)
and the mutants (28 of 30, 15 of 20 in control) in ``signoff run --only
design,bench,coverage,mutants``.

What changed
------------

Three of the table's reads were 25-way AND-OR trees of their own, each reaching every
agreement's registers: the lookup of the walk queue's head entry, the window start of a timeout
push, and the host's table read of every field. The change removes all three.

- Cycle B lends the read port of cycle A to a timeout push, a teardown push or a host table read,
  in that order.
- Every walk-queue entry carries its agreement's release head, size and TID from the push and
  follows the walk's write-backs, so a walk start needs no lookup of the head entry.
- The host reads the TA from images in bitmap words 128 and up, which set-up writes, and the
  timeout through a 12-bit AND-OR.
- Set-up fills the agreement over a 32-bit bus, one staging register a step, in place of the
  whole staging set of 82 bits running into all 25 agreements.
- The parser compares TA bytes 0 to 3 in the TID-word cycle and bytes 4, 5 and the TID in the
  next, through one set of comparators.

The same commit keeps three state registers in their declared encoding
(``fsm_encoding = "none"``), because synthesis re-encoded them and the ``rtl`` check's proof
could not pair them on the first routed netlist.

Results
-------

Both rows use the same flow settings and the three-column floorplan of the freeze. The trial
route is on the placed database; the route after the tree is the ``grt`` stage with the stock
adjustment of 0.2, after ``cts`` has repaired setup and hold.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Spanning length (m)
     - WNS / TNS placed (ns)
     - Trial route overflow (usage)
     - Overflow after the tree (usage)
   * - freeze (``55697c4``)
     - 53,933
     - 3.900
     - -0.334 / -0.96
     - 141,808 (100.9%)
     - 164,283 (105.7%)
   * - ``1be2e21``
     - 49,603
     - 3.173
     - -0.186 / -1.38
     - 48,535 (79.7%)
     - 73,670 (86.8%)

``make wire-demand`` on the new placement:

.. code-block:: text

   wire: spanning length 3.173 m (41.4% of the raw capacity), half perimeter 2.770 m
   wire: u_reorder_core/u_reorder_engine           19564 nets   0.931 m spanning   0.821 m half perimeter
   wire: top                                        1539 nets   0.608 m spanning   0.516 m half perimeter
   wire: u_mpdu_parser                              7852 nets   0.290 m spanning   0.259 m half perimeter

The engine's own wire fell from 1.411 to 0.931 m and the parser's from 0.439 to 0.290 m. The
global route after the tree reads:

.. code-block:: text

   met1            229649        217026           94.50%             8 /  2 / 32964
   met2            206216        205287           99.55%             2 /  9 / 26802
   met3            163666        126058           77.02%             8 /  2 / 9126
   met4             97451         56833           58.32%             4 /  6 / 4778
   Total           696982        605204           86.83%            22 / 19 / 73670

After the tree, core_clk setup is -0.769 ns (TNS -3.65 ns, 30 endpoints) at ss_100C_1v60 on
placement parasitics, and hold is met at ff_n40C_1v95 (+0.087 ns) with 2,614 hold buffers.

Clock tree
----------

The tree builder balanced every gate's subtree into the top tree, which put the registers 4.9
to 6.1 ns down the tree (10th to 90th percentile at ss_100C_1v60) and the gates' clock pins
3.6 ns ahead of the registers that launch their enables. ``clock_tree_synthesis
-no_insertion_delay`` on the same placement gives 4.5 to 5.2 ns, and before repair setup
-3.26 ns instead of -4.01 ns and 412 hold misses at ff_n40C_1v95 instead of 1,774. We kept it.
The whole ``cts`` and ``grt`` stages again:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup after repair (ns)
     - Hold buffers
     - Cell area (um2)
     - Overflow after the tree (usage)
   * - gates balanced
     - -0.769 (30 endpoints)
     - 2,614
     - 604,512
     - 73,670 (86.8%)
   * - ``-no_insertion_delay``
     - -0.075 (5 endpoints)
     - 1,065
     - 585,776
     - 69,423 (85.5%)

Without the balancing, more registers on port paths lie over 0.5 ns from their clock's mean
arrival on placement parasitics (255 against 121 of 1,434, counted with a script of our own
that is not part of the flow), so the ``clocks`` check's port skew still needs its own fix.

What is left
------------

The route still overflows. The tree adds 0.35 m of spanning wire (3.511 m on the tree's
database, 0.452 m of it on clock nets), most of it under the per-agreement clock gates, whose
registers lie spread along the table. The next cuts are that clock wire and another round of
RTL. No detailed route was run on this netlist.
