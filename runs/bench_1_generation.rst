Generations and MPDUs in flight
===============================

An agreement's generation has four bits, and every teardown, including the one inside a set-up of
a valid agreement, adds one. Three paths let an MPDU of an old generation be taken for the
agreement's new traffic. We added a scenario for each to the ``teardown`` run, saw it fail on the
RTL of ``a266e20``, and mended the RTL. All runs here are the bench on the RTL (Verilator), with
no synthesis or layout.

Cause and fix
-------------

The defragmentation unit absorbed a fragment on ``agr_hit`` alone. A fragment 0 whose handle the
buffer manager held while the host tore its agreement down opened a context under the old
generation, after the teardown had freed the contexts open at its time. No descriptor came out,
and the context stayed until a core reset. The stage now reads the agreement's valid flag and
generation from the table, and an update of an old generation goes on to the engine, which gives
``NO_AGREEMENT``.

The parser took its lookup in the cycle after the TID word. A set-up answered while the rest of
the MPDU arrived was missed, and an MPDU held past its TID word across sixteen set-ups of its
index kept a generation that had come round. The lookup is now taken at the last word. TA bytes
0 to 3 are compared in every cycle of the MPDU and registered.

Nothing held a teardown's response while an MPDU of the old generation waited in the update
queue for its handle, so sixteen set-ups brought its generation back. The specification's Reorder
engine section had the response wait until no queued update of the agreement carried the old
generation. We tried the wider form, a hold at every teardown until all updates in flight had
entered the engine. Two existing steps set up an agreement with blocking writes while its own
MPDUs wait for held handles (``finding 7`` in ``teardown``, the stale MPDUs in ``counters``), so
any form of that rule stops them, and both did:

.. code-block:: text

   teardown: ERROR at 5390756.2 ns, core cycle 404287: register access to 10c got no response
   counters: ERROR at 5521002.7 ns, core cycle 414055: register access to 10c got no response

The interface specification also has such MPDUs come out after the response. The queue therefore
keeps one mark, which the first teardown sets on every update in flight, and only the eighth
teardown counted from it holds its response until the marked updates have entered the engine.
With the mark in place and its hold tied low, the sixteen set-ups again released the old MPDU
``IN_ORDER``:

.. code-block:: text

   ERROR at 331129.9 ns, core cycle 24834: unexpected descriptor: agr 23 sn 1500 fn 0 tid 2
   status 0 handle 069a no_handle 0 more_frag 0 amsdu 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a266e20``
     - after
   * - new ``teardown`` scenarios
     - each fails (a descriptor missing or out of class)
     - pass
   * - runs passing
     - 12 of 12 (without the new scenarios)
     - 12 of 12
   * - update, release, BAR latency (cycles)
     - 2, 1, 7
     - 2, 1, 7
   * - queue walk, 24 updates
     - not run
     - 46 cycles from every start
   * - lines, branches covered
     - not measured
     - 98.789%, 98.102%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - flop bits (Yosys, generic)
     - 9,655
     - 9,665

The survivor in both draws is ``walk_active`` stuck at 1 in ``follow_here`` of the reorder
engine. One new control mutant survived at first, an agreement compare of the defragmentation
stage stuck at 1. The scenario now keeps every other agreement valid at the fragments'
generations, and it is caught.

Not checked
-----------

Synthesis, timing, gate-level simulation, ``equiv`` and ``rtl`` did not run. The new logic is a
25-way read of valid and generation in the defragmentation stage and in the parser's hit flop,
and the mark's counters, none of them on the path from a verdict to ``desc_`` or on the walk's
loop. The branch of the defragmentation unit that abandons a context allocated in the cycle of
its agreement's teardown is no longer reached, since a fragment staged in that cycle is of an old
generation.
