Third clean-checkout sign-off run
================================

We cloned ``cd9a250`` into an empty folder and ran ``make THREADS=8 ALLOW_ROUTING_FAULTS=1
ROUTE_ITERATIONS=1 signoff`` in it, as for ``signoff_2_clean_checkout``. It is the first run
from a clean checkout of the tree stage's lengthening fix (``329fb08``) and of the ECO's third
legalization (``6dda85c``). The netlist is that of ``aa240a2``. The frozen design ran to GDS,
hand-off views and its sign-off in 1 h 46 min, and the ECO, its checks, views and sign-off in
1 h 19 min more (3 h 05 min in all).
Both sign-off runs failed only their ``record`` check, because their figures moved from the
recorded ones. Rerun with ``--record`` on the same build (own output folders), both gave SIGNOFF
OPEN, and ``runs/signoff.csv`` holds those figures.

Frozen design
-------------

Synthesis and placement repeat those of the run on ``aa240a2`` at eight threads (the same cell
counts and region densities), and the tree differs where the fix lengthens port branches. The
figures after the route equal those of the trial of ``329fb08`` on that run's placement
(``signoff_2_clean_checkout``) to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_clean_checkout`` (``aa240a2``)
     - This run (``cd9a250``)
   * - cells synthesized (sign-off's count), registers
     - 51,706, 10,312
     - 51,706, 10,312
   * - setup after the tree and its repair (placement parasitics)
     - -0.423 ns, 69 endpoints
     - -0.423 ns, 69 endpoints
   * - hold insertions at the tree, shift stage
     - 2,361, 18
     - 2,268, 13
   * - global route after the tree
     - 48,312 at 83.9%
     - 48,289 at 84.1%
   * - router violations after one iteration
     - 246,203
     - 245,891
   * - sign-off routing markers, shorts
     - 36,955, 71,407
     - 36,948, 70,854
   * - DRC, antenna nets, LVS shorts
     - 55,075, 941, 976
     - 55,501, 951, 975
   * - setup, ss_100C_1v60 / tt_025C_1v80
     - -10.102 / -0.724 ns
     - -8.951 / +0.888 ns
   * - hold, func ss / tt / ff
     - -3.945 / -2.550 / -1.408 ns
     - -1.531 / -1.094 / -0.598 ns
   * - hold, shift ss
     - -3.945 ns
     - -1.658 ns
   * - removal, pulse width
     - -2.464 ns, -6.419 ns
     - both met
   * - ``core_clk`` port skew, ss_100C_1v60
     - 3.017 ns, 26 of 666 over
     - 2.062 ns, 2 of 666 over
   * - ``rx_clk`` port skew
     - 0.856 ns, 12 of 602 over
     - 0.835 ns, 5 of 602 over
   * - clock-pin slew, tt_025C_1v80
     - 5,147.6 ps, 810 pins over
     - 1,490.9 ps, 743 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,937 and 559
     - 1,909 and 571
   * - power, IR drop (estimates)
     - 81.97 mW, 0.126%
     - 81.96 mW, 0.126%
   * - verdict
     - FAIL, 21 pass (record); OPEN after ``--record``
     - FAIL, 21 pass (record); OPEN after ``--record``

The lengthening fix holds from a clean checkout: the pulse-width and removal misses are gone, and
of the two ``core_clk`` port registers still over 0.5 ns the worst is again
``u_amsdu_splitter/split_done`` (clock at 7.861 ns against a mean of 5.799 ns), whose clock wire
is among the route's detours. The worst clock-pin slew is now on
``u_reorder_core/u_reorder_engine/hold[33]``. Setup at the typical corner is met, and at the slow
corner it misses on the detours (worst ``u_staging_buffer/write_pointer[0]`` into the enable of
``u_update_queue/g_entry[28].u_info_gate``). The worst hold misses lie in the defragmentation
unit's context counters (func) and at the write-pointer synchronizers of ``u_rx_fifo`` (shift).

The global placer raised the settings' placement density of 0.55 to 0.64, the least that holds
the cells (``GPL-0302``), as in the run on ``aa240a2``, so the figure in ``flow/settings.yaml``
was not the one that the placer used. ``flow/settings.yaml`` now gives 0.64. The global stage of
this run, repeated with that setting at eight threads from the same floorplan, gave the same
global placement: every one of the 70,108 instances with the same master, place and orientation
(own script comparing both databases), so the later stages and the figures above stand for it.

Kit-update ECO
--------------

The ECO's first legalization failed as in the earlier runs, and its second, within 400 um and
100 rows, placed every cell, so the third try of ``6dda85c`` was not needed:

.. code-block:: text

   eco: hold repair added 603 removed 0 resized 0; since the frozen database 3719 changes, 6.25% of 59499 (limit 8%)
   eco: legalization within 100 30 um failed (DPL-0036), retried within 400 100 um
   eco: 2310 frozen instances moved
   eco: 9984 nets lose their wires for the reroute
   eco: 0 banned instances left

Every ECO step passed (``check-eco`` with its failing cases, the ECO's hand-off views, feed
points, four-state and scan shift), and sign-off's ``frozen`` check found no change to ports,
logic, clock tree, pins, pin order or outline. The frozen route's fast-corner hold is now
-0.598 ns (-1.558 ns before), so the hold repair took 603 buffers instead of 1,154 and the change
count fell to 6.25% (sign-off counts 6.17%).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_2_clean_checkout``
     - This run
   * - banned instances before, after
     - 819, 0
     - 819, 0
   * - cells added, resized, share (``make check-eco``)
     - 1,327, 3,301, 7.77%
     - 766, 2,953, 6.25%
   * - nets rerouted, router violations after one iteration
     - 11,468, 594,563
     - 9,984, 480,677
   * - sign-off routing markers, shorts
     - 43,117, 118,697
     - 40,055, 107,071
   * - DRC, antenna nets, LVS shorts
     - 139,408, 777, 1,009
     - 122,588, 792, 938
   * - setup, output setup, ss_100C_1v60
     - -9.802 ns, -5.877 ns
     - -5.164 ns, -6.302 ns
   * - hold, func ss / shift ss
     - -2.495 / -3.506 ns
     - -0.175 / -1.826 ns
   * - ``core_clk`` port skew, ``rx_clk`` port skew
     - 3.283 ns, 0.979 ns
     - 2.137 ns, 0.929 ns
   * - clock-pin slew, tt_025C_1v80
     - 5,503.4 ps
     - 1,680.0 ps, 922 pins over
   * - slew and capacitance pins over, ss_100C_1v60
     - 1,161 and 236
     - 950 and 191
   * - power, IR drop (estimates)
     - 83.19 mW, 0.120%
     - 82.96 mW, 0.119%
   * - verdict
     - FAIL, 22 pass (record); OPEN after ``--record``
     - FAIL, 22 pass (record); OPEN after ``--record``

The ECO's functional hold at the slow corner misses at three endpoints only (worst
``u_reorder_core/u_descriptor_store/pending_data[2]`` into the release sequencer's scan input),
and its shift-mode hold at the write-pointer synchronizers of ``u_rx_fifo``, as on the frozen
design. Its output setup misses at ``msdu_tdata`` (-6.302 ns at ss_100C_1v60, 11 of 139 outputs),
where the frozen design meets it.

What was not run: no clean route exists, so every layout and extracted-timing figure here rests
on a route that shorts and detours.
