Second clean-checkout sign-off run
=================================

We cloned ``aa240a2`` into an empty folder and ran ``make THREADS=8 ALLOW_ROUTING_FAULTS=1
ROUTE_ITERATIONS=1 signoff`` in it, as for ``release_1_signoff``. It is the first run of the tree
stage of ``cts_1_port_registers`` (port-register lengthening, ``rx_clk`` balancing, the
``shift_hold`` stage) and of the synthesis of ``synth_3_constants`` from a clean checkout. The
frozen design ran to GDS, hand-off views and its sign-off in 2 h 08 min. The ECO stage then
stopped in its legalization:

.. code-block:: text

   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  u_amsdu_splitter/request_pointer$_SDFFE_PN0P_
   [INFO DPL-0035]  u_staging_buffer/wire10261
   [INFO DPL-0035]  u_staging_buffer/wire10257
   [ERROR DPL-0036] Detailed placement failed.

so the ECO's checks and its sign-off had no database. The three cells sit in the band west of F,
where every frozen cell was locked and no gap was left within 400 um and 100 rows. ``6dda85c``
adds a third try in which frozen logic cells may move, while clock-tree cells, registers and taps
stay locked, and the ECO steps of ``make signoff`` were run again on the same build with that
script (below).

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_signoff`` (``1bb9e0a``)
     - This run (``aa240a2``)
   * - cells synthesized (sign-off's count)
     - 52,757
     - 51,706
   * - registers
     - 10,460
     - 10,312
   * - setup after the tree and its repair (placement parasitics)
     - -0.484 ns, 92 endpoints
     - -0.423 ns, 69 endpoints
   * - hold insertions at the tree, shift stage
     - 1,842, none
     - 2,361, 18
   * - global route after the tree
     - 50,530 at 84.5%
     - 48,312 at 83.9%
   * - router violations after one iteration
     - 258,591
     - 246,203
   * - sign-off routing markers, shorts
     - 36,923, 75,317
     - 36,955, 71,407
   * - DRC, antenna nets, LVS shorts
     - 59,018, 924, 868
     - 55,075, 941, 976
   * - setup, ss_100C_1v60
     - -10.948 ns
     - -10.102 ns
   * - hold, func ss / tt / ff
     - -0.530 / -0.441 / -0.264 ns
     - -3.945 / -2.550 / -1.408 ns
   * - hold, shift ss
     - -0.812 ns (synchronizer inputs)
     - -3.945 ns (the functional path in the defragmentation unit)
   * - ``core_clk`` port skew, ss_100C_1v60
     - 1.119 ns, 57 of 666 over
     - 3.017 ns, 26 of 666 over
   * - ``rx_clk`` port skew
     - 0.874 ns
     - 0.856 ns
   * - clock-pin slew, tt_025C_1v80
     - 1,547.8 ps
     - 5,147.6 ps
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,762 and 520
     - 1,937 and 559
   * - power, IR drop
     - 81.62 mW, 0.125%
     - 81.97 mW, 0.126% (estimates)
   * - ``rtl`` check
     - 53 random differences
     - passes
   * - verdict
     - FAIL, 19 pass (structure, record)
     - FAIL, 21 pass (record)

The ``rtl`` check passes on the routed netlist, as the preview of ``synth_3_constants`` found, and
``record`` failed only because setup and hold moved from the recorded figures. Rerun with
``--record`` on the same build, the frozen design gives SIGNOFF OPEN.

Two new misses come from the tree stage and one from the route. The worst ``core_clk`` port
register, ``u_amsdu_splitter/split_done``, hangs directly from ``clknet_3_2_0_core_clk_regs``, a
net of the register tree that also drives eight tree buffers spread from x = 40 to 1,468 um. The
lengthening took that net for the register's branch, put two ``clkbuf_8`` at its driver and moved
all nine loads behind them, so one ``clkbuf_8`` drove 5.1 mm of clock wire. That register's
clock arrives at 8.667 ns against a mean of 5.651 ns, with 5.1 ns of slew and a pulse-width miss
of 6.4 ns at ss_100C_1v60. The hold misses lie mostly inside the defragmentation unit (worst
``job_phase[1]`` to F's ``csb1``, -3.945 ns), whose gated context clocks the route shorted
together near (800, 1062) um (``Cut_Short/via3`` between ``clknet_0_u_defrag/g_context[0].retired_clock``
and its neighbours). The removal misses on the synchronizer resets of ``u_rx_fifo`` (-2.464 ns)
are new as well.

The lengthening fix
-------------------

``329fb08`` moves only the port registers behind the lengthening buffers when their branch has no
gate. We took the placement of this run through the changed tree stage, ``shift_hold``, the
global route (48,289 overflow), one detailed-route iteration (245,891 router violations) and the
final stage, and ran ``signoff run --only slack,clocks,electrical`` on it. ``split_done`` now sits
behind two ``clkbuf_8`` beside it, and ``clknet_3_2_0_core_clk_regs`` keeps its ``clkbuf_16``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, routed)
     - This run
     - With ``329fb08``
   * - ``core_clk`` port skew, ss_100C_1v60
     - 3.017 ns, 26 of 666 over
     - 2.062 ns, 2 of 666 over
   * - ``rx_clk`` port skew
     - 0.856 ns
     - 0.835 ns
   * - clock-pin slew, tt_025C_1v80
     - 5,147.6 ps, 810 pins over
     - 1,490.9 ps, 743 pins over
   * - pulse width, removal
     - -6.419 ns, -2.464 ns
     - both met
   * - setup, ss_100C_1v60
     - -10.102 ns
     - -8.951 ns
   * - hold, func ss / shift ss
     - -3.945 / -3.945 ns
     - -1.531 / -1.658 ns

Both routes overflow and detour, so these figures are compared only for the cause traced here.
``split_done`` itself stood 0.447 ns early at the tree and arrives 2.06 ns after the mean on the
new route, so its clock wire is among the detours.

Kit-update ECO
--------------

The ECO steps of ``make signoff`` (``eco check-eco check-eco-cases handoff-eco``, the feed-point,
four-state and scan-shift checks on the ECO, and its sign-off) ran again on the same build with
the ECO script of ``6dda85c``. The second legalization failed as before, and the third, with
43,799 frozen logic cells free to move, placed every cell:

.. code-block:: text

   eco: hold repair added 1154 removed 0 resized 0; since the frozen database 4628 changes, 7.77% of 59597 (limit 8%)
   eco: legalization failed again (DPL-0036), retried with 43799 frozen logic cells free to move
   eco: 2721 frozen instances moved
   eco: 11573 nets lose their wires for the reroute
   eco: 0 banned instances left

Every ECO step passed, and sign-off's ``frozen`` check found no change to ports, logic, clock
tree, pins, pin order or outline. The hold repair took 1,154 buffers for a frozen route whose
fast-corner hold misses by 1.558 ns, so the change count came to 7.77% against the limit of 8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_signoff``
     - This run
   * - banned instances before, after
     - 841, 0
     - 819, 0
   * - cells added, resized, share (``make check-eco``)
     - 526, 2,527, 5.10%
     - 1,327, 3,301, 7.77%
   * - nets rerouted, router violations after one iteration
     - 8,816, 456,054
     - 11,468, 594,563
   * - DRC, antenna nets, LVS shorts
     - 126,463, 788, 881
     - 139,408, 777, 1,009
   * - setup, output setup, ss_100C_1v60
     - -5.289 ns, -4.971 ns
     - -9.802 ns, -5.877 ns
   * - hold, func ss / shift ss
     - -0.278 / -1.000 ns
     - -2.495 / -3.506 ns
   * - port skew, clock-pin slew
     - 1.143 ns, 1,748.4 ps
     - 3.283 ns, 5,503.4 ps
   * - verdict
     - FAIL, 20 pass (rtl, structure, record)
     - FAIL, 22 pass (record); OPEN after ``--record``

What was not run: no clean route exists, so these timing figures rest on a route that shorts and
detours, and only the lengthening fault is traced to its cause.
