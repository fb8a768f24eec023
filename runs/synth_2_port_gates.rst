Clock gates enabled from input ports
====================================

Sign-off holds every register on a port path within the skew limit of the mean clock arrival of
those registers, and a clock gate whose enable comes from an input port is such a register. It
sits early in the clock tree, ahead of the registers it gates, so these gates stood furthest
from the mean after the tree. ``scripts/check_port_gates.tcl`` (``make check-port-gates``) times
the synthesized netlist in the functional mode and lists every gate whose ``GATE`` pin a path
from an input port reaches. On main (``2f3f6c4``) it listed 56 of 367 gates:

.. code-block:: text

   port_gate u_amsdu_splitter/u_out_gate from msdu_tready
   port_gate u_amsdu_splitter/u_skid_gate from msdu_tready
   port_gate u_regs/u_lite/u_read_gate from axil_arvalid
   port_gate u_regs/u_lite/u_write_gate from axil_awvalid axil_wvalid
   port_gate u_reorder_core/u_release_sequencer/g_fifo[0].u_fifo_gate from desc_tready
   port_gate u_reorder_core/u_release_sequencer/g_fifo[1].u_fifo_gate from desc_tready
   port_gate u_reorder_core/u_release_sequencer/u_front_gate from desc_tready
   port_gate u_rx_fifo/u_write_pointer_gate from phy_valid
   FAIL port gates: 56 of 367 clock gates take an input port in their enable

The lines left out are the 16 receive FIFO entry gates (``phy_valid``) and the 32 update queue
handle gates (``hnd_valid``). Commits ``4d9d8ea`` to ``40f14b7`` change every unit but the
release sequencer:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable before
     - Enable after
   * - ``u_rx_fifo/g_entry[*].u_entry_gate`` (16)
     - ``phy_valid``, ``phy_ready`` and the write pointer
     - ``phy_ready`` and the write pointer. The entry at the pointer is free while ``phy_ready``
       is high and takes the PHY inputs at every edge then.
   * - ``u_rx_fifo/u_write_pointer_gate``
     - ``phy_valid``, ``phy_ready`` and the clear
     - removed. The pointer runs on the free clock and holds through its increment.
   * - ``u_update_queue/g_entry[*].u_handle_gate`` (32)
     - ``hnd_valid``, ``hnd_ready`` and the handle target
     - ``hnd_ready`` and the handle target. The target entry takes ``hnd_data`` in every cycle
       in which ``hnd_ready`` is high and is read only after it stops waiting.
   * - ``u_amsdu_splitter/u_out_gate``
     - a beat to load and ``msdu_tready``
     - a beat to load. ``msdu_tready`` holds the 38 output flops at their data inputs.
   * - ``u_amsdu_splitter/u_skid_gate``
     - a push while ``msdu_tready`` is low
     - every push. The skid register is read only while ``skid_valid`` is set.
   * - ``u_regs/u_lite/u_write_gate``, ``u_read_gate``
     - the write and read handshakes
     - ``axil_awready`` and ``axil_arready``. A ready is high only while its channel holds no
       transfer.

For the handle entries we chose the speculative write over two other ways. A hold multiplexer
on each of the 512 handle flops would have cost about 512 cells. A register that takes the
handle once and writes the entry in the next cycle would have cost 22 flops and a bypass
multiplexer on the head's 16 handle bits, because without the bypass the latency from a handle
to its descriptor would grow by one cycle.

The check then lists the release sequencer's three gates alone, which stand in
``signoff/pending`` under ``port_gates``:

.. code-block:: text

   FAIL port gates: 3 of 366 clock gates take an input port in their enable

Both netlists come from ``make synth`` with six threads. Cells and area are standard cells
without the nine SRAMs, summed from the Liberty in one OpenSTA session on each netlist:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - Gates from input ports
     - Banned-class changes
   * - main, ``2f3f6c4``
     - 49,416
     - 398,844
     - 56
     - 766 (1.55%)
   * - this change, ``40f14b7``
     - 49,703
     - 399,393
     - 3
     - 827 (1.66%)

The whole netlist grows by 287 cells and 549 um2. The four units that changed account for 43
cells and -347 um2 of it: the splitter +54 cells and +59 um2 (its output hold), the receive
FIFO +34 cells and -302 um2, the update queue -43 cells and -96 um2, and the AXI4-Lite side -2
cells and -8 um2. The parser (+305 cells, +738 um2), the reorder engine (-19 cells, +221 um2)
and the defragmentation unit (-42 cells, -64 um2) did not change in the RTL, so their figures
are the spread of the mapping and not a cost of this change. Synthesis itself repeats: a
second run, after a change to one comment, gave the same netlist byte for byte.

The port outputs were compared cycle by cycle between main and this change, outside the
testbench, with a logger bound into the design that prints every change of every output at
the falling edges of the three clocks. All twelve runs gave the same output sequence with seed
1, and again with seed 7 and random initial values. ``signoff run --only
lock,design,bench,coverage,mutants`` passed with 12 of 12 runs, 98.7% of lines and 97.8% of
branches, and 30 of 30 mutants and 20 of 20 in control, one set aside by rule (the walk-queue
mutant of the specification's Verification section). Its figures were update interval 2.00,
release interval 1.12 in the workload and 3.12 at worst, and BAR latency 7. The four-state
check passed on the new netlist in all four cases.

The port registers of ``regs_core`` and ``counters`` are scan-chain ends, not gates. In the
functional mode ``scan_in`` is timed into the ``SCD`` pin of the first flop of each chain and
the last flop drives ``scan_out``, so the 16 chain ends are port registers. On this change's
stitched placement (``make stitch``) the ends include ``u_regs/u_core/response_data[2]``,
``core_lite_down_ack`` and ``tick_cycles[11]`` and ``u_counters/g_global[6].count[20]``. The RTL
cannot move them, and the choice of chain ends belongs to the stitch stage.

Not run: placement after the stitch, the clock tree and the sign-off ``clocks`` check, so the
port skew after this change is not measured, and the gates' new positions in the tree are not
known.
