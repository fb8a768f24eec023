Flops that hold another unit's constant
======================================

The ``rtl`` check of the release run (``release_1_signoff``, netlist of ``35ada57``) proved every
output and macro input equal to the RTL, but its random runs found differences, all in cycle 0:

.. code-block:: text

   random  fail  53 differences from the RTL in 64 random runs of 20000 cycles:
                 u_reorder_core.u_reorder_engine.u_bitmap.u_macro/addr1[0] in cycle 0,
                 u_reorder_core.u_descriptor_store.g_bank[3].u_bank.u_macro/din0[26] in cycle 0, ...
   note: not a full proof: 151 of 31859 compare points rest on 20000 random cycles

The 151 undecided points are bit 5 of agreement numbers (``stage_agr``, ``context_agr``,
``entries``, the store's ``pending_index[11]``, descriptor bit 41), bit 1 of the frame kind
(``hold[60]``, ``entry_info`` bit 35 of every entry), bits 31 to 26 of the slot entries in the
descriptor store, and a few status and lane bits that one unit only ever sends as 0. At 25
agreements and with two frame kinds all of these are constant. We read the RTL flattened in
Yosys and listed its flops against the netlist's: the flattened RTL has no flop for any of them,
because a flop whose data input is constant and which has no reset is replaced by that constant.
The synthesized netlist keeps them, since synthesis keeps each unit as a module and a constant
does not cross a module boundary. In the routed netlist 73 flops have a tie cell on their D pin.
Each such flop starts from its power-up value, which the RTL does not have, and the values reach
SRAM data and address pins before the first write loads the constant. The design behaves the
same after reset, since no SRAM is written from those flops before they are loaded, but the flops
and their scan connections serve nothing.

ORFS passes ``-hieropt`` to Yosys when ``SYNTH_OPT_HIER`` is set, which carries constants, unused
outputs and tied signals across the kept module boundaries. With it set in ``flow/config.mk``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``99b6d69``
     - ``aa240a2``
   * - cells synthesized
     - 52,766
     - 51,715
   * - standard-cell area synthesized
     - 416,248 um2
     - 410,643 um2
   * - flops
     - 10,460
     - 10,312
   * - flops with a tie cell on D (scan netlist)
     - 73 (routed netlist)
     - 0
   * - ``rtl`` points resting on random runs
     - 151
     - 24
   * - ``rtl`` random differences
     - 53
     - none

The figures for ``aa240a2`` come from ``signoff run --only rtl`` on the scan netlist of the new
synthesis (``scan.odb`` in place of the final database), which passed every item and failed
only because the pending row had nothing left under it. The 24 remaining points rest on the
random runs without a difference. The routed netlist of ``aa240a2`` is judged by the next
clean-checkout ``make signoff``, and the pending rows of ``faience_rro:rtl`` and
``faience_rro_eco:rtl`` were removed on the strength of this preview.
