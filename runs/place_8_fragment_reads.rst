Fragment reads from registers
=============================

The release-rate change let the sequencer match each issued slot with the defragmentation
contexts in the slot's issue cycle, so that a reassembled MSDU's fragments followed it without a
gap. For a word issued in the cycle of its decision, that put the walk's decision, the match and
the context multiplexer in front of F's read address. ``make synth`` and ``make place`` on main
(``b19b9a0``, the two-port floorplan) gave, with ideal clocks and placement parasitics at
ss_100C_1v60:

.. code-block:: text

   timing: core_clk wns -2.150425 tns -35.719 failing endpoints 35 of 20007
      7.37 ^ u_reorder_core/u_reorder_engine/_24347_/Y (sky130_fd_sc_hd__o21ai_0)
     12.45 ^ u_reorder_core/u_release_sequencer/_3739_/Y (sky130_fd_sc_hd__o21ai_1)
     14.98 ^ u_defrag/u_handles/u_macro/addr1[4] (sky130_sram_1kbyte_1rw1r_32x256_8)
     12.83   data required time

The other failing endpoints were F's other address pins and its read registers, the descriptor
banks' read enables, selects and bypass gate (the match also decided whether the slot entry was
read), and the sequencer's expansion registers.

In ``9bd4861`` the entry of every issued slot is read, and for a reassembled MSDU it gives
fragment 0. The defragmentation unit keeps fragment 0's handle and A-MSDU bit beside the context
key (136 flops) and sends them with the update. The sequencer matches the slot a cycle later,
from the stage register, and reads fragment 1 in that cycle. F's address then had 1.97 ns to
spare, and the worst paths were the walk's late word into the release queue (-0.256 ns). The
queued word's first bit had been formed from the multiplexed lower-bit mask, so the walk's
``release_below`` passed a priority encoder, and the queue slots chose their data by
``head_done``. In ``a7a9c7d`` the queued bit comes from the queue alone, the slots take the
walk's word wherever it would land and only the count waits for it, and the store's bypass
register loads while any write is in flight, so the read index reaches no clock gate.

.. list-table::
   :header-rows: 1

   * - Worst core_clk slack (ns)
     - main ``b19b9a0``
     - ``9bd4861``
     - ``a7a9c7d``
   * - whole design (TNS, failing endpoints)
     - -2.150 (-35.72, 35)
     - -0.256 (-7.43, 80)
     - -0.059 (-0.42, 21)
   * - F ``addr1``
     - -2.150
     - +1.972
     - +2.890
   * - descriptor bank ``csb1``
     - -1.542
     -
     - +0.887
   * - store selects ``bank_select_q``
     - -1.679
     - -0.207
     - +0.692
   * - store bypass gate
     - -1.537
     - +0.142
     - +11.132
   * - release queue slots
     - +0.121
     - -0.202
     - +0.225
   * - other sequencer registers
     - -0.551 (``stage_end``)
     - -0.256 (stage)
     - above +0.225
   * - standard cells, area (um2)
     - 52,659, 414,220
     - 52,828, 416,724
     - 52,757, 416,248

The 21 endpoints still failing run from the defragmentation unit's update register,
``u_defrag/engine_update``, to the engine's walk-queue entries in cycle A (-0.059 to -0.001
ns). They are no path of the release walk. On main the same entries were at -0.075 ns from a
walk register. Cells are standard cells without the SRAMs, summed from the Liberty in one
OpenSTA session. The defragmentation unit grew by 370 cells and the sequencer shrank by 302.

Sign-off's ``lock,design,bench,coverage,mutants`` passes on ``a7a9c7d`` merged with the tests of
main: release 1.00 in every run that times one, update 2.00, BAR latency 7, coverage 98.7% of
lines and 98.0% of branches, and 29 of 30 mutants (19 of 20 in control) caught. A logger bound
into the design outside the bench showed, in all twelve runs, every descriptor at ``desc_`` and
every update into the engine in the same cycle as on main. All three builds used six threads for
synthesis and placement. The clock tree, routing and hold
were not run, so the clock gates' early clocks are not in these figures. The sequencer's queue
and immediate gates now take the stage match, from registers, and had 4.52 ns to spare. Every
slack rests on the SRAMs' typical-only Liberty and is an estimate.
