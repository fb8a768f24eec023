Reorder core reworked for placed timing
=======================================

The placed netlist of ``ba170a0`` missed core_clk by 2.145 ns. Its worst paths ran from the
descriptor banks' read data into ``desc_tdata``, inside the reorder engine from ``entries`` into
``walk_phase``, and from the counter sweep into the release sequencer. We reworked the reorder
engine, the descriptor store and the release sequencer and placed each step with
``make place THREADS=4`` on the mapped-netlist outline (ss_100C_1v60, ideal clocks, scan flops
in). The interface, the reference model and the bench did not change.

The main changes:

- The descriptor bank select is a registered one-hot that clears in every cycle without a
  read, so the late SRAM data passes one AND-OR, one OR and one multiplexer before its register
  and reaches no clock enable. No cycle was added.
- The release sequencer's output queue is a front register and a two-entry FIFO.
- The engine's idle test is a register, and the values that cycle B needs (the head entry's
  release head, size and TID, the walk's window start and the store compare) are registered in
  cycle A. The table read port and the head lookup are AND-OR trees, and the sums and compares on
  decision paths are prefix trees.
- A BAR that starts a walk directly reads the next bitmap word at once when the first is empty.
  This took ``bar_latency_cycles`` from 10 to 7 in the one trial that had missed.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``ba170a0``
     - -2.145
     - -377.7
     - 378 of 9,986
   * - first step (descriptor path, cycle-A table values)
     - -1.051
     - -105.2
     - 437
   * - registered idle test and walk values
     - -1.341
     - -35.1
     - 142
   * - output queue, timeout restart one cycle late
     - -1.448
     - -56.3
     - 130
   * - cycle-A restart flag
     - -1.244
     - -120.8
     - 277
   * - AND-OR table port and head lookup, decided word to the sequencer
     - -0.652
     - -9.40
     - 80 of 10,106
   * - two later steps, reverted
     - -1.967 and -1.530
     - -75.2 and -186.2
     - 239 and 318

The placed slack moved by up to 1 ns from one step to the next, so one run says little about the
margin. The worst paths left are the walk decision into the timeout-restart flops (-0.65 ns),
the walk decision and cycle A into the walk-entry queue (-0.31 ns), the live bitmap word
(-0.30 ns) and the table read from the register file (-0.17 ns). The D3 read data ends at
-0.004 ns.

With the stock synthesis script the same RTL gives 38,227 cells and -2.756 ns at placement,
because Yosys maps the prefix logic and the 32-bit global counters to ``ha_1`` and ``fa_1``
chains, so the delay-mapping settings stay. The bench passes with ``bar_latency_cycles`` 7,
``release_interval_cycles`` 1.00 and ``update_interval_cycles`` 2.19, and the mutants with 29 of
30 and 18 of 20 after the merge with the newer bench. The route was not tried on this netlist
in these runs.
