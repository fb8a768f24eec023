Port registers, rx_clk balancing and shift-mode hold
====================================================

The routed database of ``35ada57`` from the release run (``release_1_signoff``) showed two faults
of the tree that do not come from the overflowing route. The release sequencer's output stage
(``desc_tdata`` and its neighbours) hangs from a clock gate whose branch the tree builder left
about 1.1 ns ahead of the other port registers, which alone gave ``core_clk`` a port skew of
1.119 ns at ss_100C_1v60 with 57 of 666 port registers over. In shift mode the tester drives
``rx_clk`` and ``core_clk`` in phase, and the ``rx_clk`` registers sat about 1.5 ns ahead of the
``core_clk`` ones, so the functional paths into the FIFO and reset synchronizers, whose first
stages are on no scan chain, missed hold across the domains (-0.812 ns at ss_100C_1v60, 215
endpoints). The flow repaired hold only under the functional constraints, which make every
path between the two domains a false path for hold.

Three changes went into the tree stage and one stage was added (specification, Clock tree):

- ``rx_clk`` is lengthened after its port to the mean register arrival of ``core_clk``, as
  ``lite_clk`` already was. The chain is built at most four buffers at a time, because the first
  three buffers on ``rx_clk`` moved the mean by only 0.036 ns and a chain sized from that step
  overshot by 0.85 ns in a first try;
- each clock's port registers are grouped by the branch they hang from, and a branch whose port
  registers sit more than 0.25 ns early gets ``clkbuf_8`` cells at its head;
- hold is repaired once more under the shift constraints in a session of its own
  (``make shift_hold``), since OpenSTA cannot take back the functional false paths in a session,
  and the global-route stage reports functional timing again before it starts.

A fourth idea, a tree of ``clkbuf_4`` and ``clkbuf_8`` only, was tried first on the same
placement and dropped: the builder still took ``clkbuf_16`` for 1,514 of 1,910 tree cells (43,007
against 45,450 um2), the mean latency rose from 5.5 to 6.3 ns and setup after repair fell from
-0.484 to -0.555 ns.

At the tree, on the placement of the release run (placement parasitics, ss_100C_1v60):

.. code-block:: text

   cts: 17 buffers on lite_clk, last 0.192 ns each, -0.084 ns left
   cts: 10 buffers on rx_clk, last 0.192 ns each, 0.094 ns left
   cts: u_reorder_core/u_release_sequencer/front_clock, 50 port registers 0.939 ns early, 4 buffers
   cts: core_clk port registers 659, mean 5.279, from 4.297 to 5.600 ns, 5 branches lengthened
   cts: core_clk port registers 659, mean 5.335, from 4.952 to 5.600 ns, 2 branches lengthened
   shift: hold ff_n40C_1v95 rx_clk wns -0.396 tns -1.957 failing 7 of 1259
   shift_repaired: hold ff_n40C_1v95 rx_clk wns 0.113 tns 0.000 failing 0 of 1259

In a session with only the shift constraints, the tree of the release run misses hold on 20
endpoints at ss_100C_1v60 (-1.054 ns, all of them ``rx_clk`` to ``core_clk`` synchronizer
inputs) and 35 at ff_n40C_1v95, while the balanced tree leaves 7 in the other direction, which
the new stage repairs with 19 buffers. Setup after the tree's repair is -0.400 ns at 46
endpoints, against -0.484 ns at 92.

We then took the new tree through the same global route (50,856 overflow, against 50,530), one
detailed-route iteration, fill and extraction, and ran ``signoff run --only
slack,clocks,electrical`` on it. Both routes overflow and detour, so only the figures that the
tree decides are compared:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed)
     - Release run
     - New tree
   * - ``core_clk`` port skew, ss_100C_1v60
     - 1.119 ns, 57 of 666 over
     - 0.527 ns, 2 of 666 over
   * - ``core_clk`` port skew, tt_025C_1v80
     - 0.619 ns, 50 over
     - 0.331 ns, none over
   * - ``rx_clk`` port skew, ss_100C_1v60
     - 0.874 ns, 12 of 602 over
     - 0.864 ns, 4 of 602 over
   * - shift hold, ss_100C_1v60
     - -0.812 ns (synchronizer inputs)
     - -1.448 ns (a scan path, as in functional mode)
   * - functional hold, ss_100C_1v60
     - -0.530 ns, 206 endpoints
     - -1.448 ns, 830 endpoints
   * - clock-pin slew, tt_025C_1v80
     - 1,547.8 ps
     - 1,284.2 ps
   * - setup, ss_100C_1v60
     - -10.948 ns
     - -12.269 ns

The chain on ``lite_clk`` also changed place. The old procedure placed it at the last load of
the port's net, and in the release run its 15 buffers ended in two groups about 700 um apart
along the south edge (x near 775 and near 1,490 um). On that route the
``lite_clk`` port registers sat 3.5 ns behind the ``core_clk`` ones (mean 8.71 against 5.16 ns)
and the paths from ``core_clk`` to ``lite_clk`` missed hold (-0.441 ns at tt_025C_1v80). The new
procedure places the whole chain at one point, here by the pin (x near 1,490 um), and the same
means on the new route are 5.95 and 5.33 ns.

No synchronizer input misses hold in shift mode on the new tree. The worst port registers left
are late ones (``u_reset_ctrl/u_core_request/sync_out`` and ``u_rx_fifo/entries[327]``), which
the lengthening does not treat. Functional hold is worse on the new route, 378 of its 808 misses
(our own count on the same extraction) between registers of the defragmentation unit, which
none of the lengthened branches clocks. Both routes leave up to 1.5 ns of clock-pin slew from
detoured clock nets, and the tree was not the only thing that differed between them, so that
difference is not explained here. It is judged again on a route without overflow.

Clock-pin slew at the tree
--------------------------

On the new tree with placement parasitics, 1,639 of 10,506 clock pins already see more than 150
ps at ss_100C_1v60, the worst 416 ps, so part of the clock-slew miss comes from the tree and not
from the route. The worst nets are leaves with few sinks and long wires: a register-tree leaf with
12 sinks over 406 by 359 um, gated leaves of the receive FIFO entries, and the macro-tree leaf
``clknet_leaf_60_core_clk``, which spans 443 um because the SRAM clock pin of descriptor bank D3
was joined to it 446 um from its driver. Three tries on the same placement did not help, and
none is kept:

- ``configure_cts_characterization -max_slew 200e-12`` left the tree, the slack and the hold
  insertions exactly as they were;
- a ``clkbuf_8`` of its own for every SRAM clock pin more than 50 um from its leaf, fed from the
  leaf buffer's input, together with ``-sink_clustering_max_diameter 100``, raised the count to
  2,159 pins (worst 819 ps, behind a port-register chain that now drove eight tree buffers) and
  the hold insertions from 1,863 to 2,001, while setup after repair went from -0.400 to -0.325 ns.
- smaller sink clusters alone (``-sink_clustering_size 10 -sink_clustering_max_diameter 60``,
  against the builder's defaults) with the tree stage of ``99b6d69``, left 1,651 pins
  over 150 ps (worst 580 ps, on the first lengthening buffer of the splitter's port branch, which
  now drives six registers spread over its part of the band), 2,004 hold insertions instead of
  1,863 and setup after repair at -0.399 ns. The worst gated nets kept their slew (0.21 ns on
  ``retired_clock`` leaves of 16 sinks), because a gate's own subtree spans wherever the placer
  put its registers, and cluster settings do not bring those registers together.

The slew that sign-off judges is at tt_025C_1v80, where cells are faster, so these counts at the
slow corner overstate it, but the leaves above must get shorter wires before it can pass.
