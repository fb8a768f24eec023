Update queue in the descriptor banks
====================================

The global route after the tree overflows by 44,413 at 82.75% usage on ``39030b3``, and about
half of the standard-cell area is flops. The requirements name as flops only each agreement's
transmitter address, identifier, window start, size and timeout, so we looked for a memory that
could take the update queue's entry state, the largest group of flops that they do not name
(1,088 metadata flops and 512 handle flops in 32 entries, about 5,100 cells).

Port and word budget
--------------------

We bound a probe to every SRAM model of the locked testbench, without a change to ``tb/``, and
counted the cycles in which each port's chip select is asserted, over each of the twelve runs and
inside the span over which the testbench measures the update interval (the ``bank`` and
``workload`` runs have one each). The word counts come from the RTL. Each port figure is the
busy share and the longest run of busy cycles. The whole-run columns give the largest figure of
the twelve runs and the run that gave it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words used, spare
     - Port
     - Busy, whole run
     - Longest busy run
     - Window, ``bank``
     - Window, ``workload``
   * - B
     - 100 (0 to 49, 128 to 177), 156
     - 0
     - 3.2% (bank)
     - 62 (workload)
     - 38.5%, 5
     - 75.7%, 62
   * - B
     -
     - 1
     - 5.7% (backpressure)
     - 64 (workload)
     - 39.6%, 5
     - 76.3%, 64
   * - C
     - 200, 56
     - 0
     - 38.2% (reset_crossings)
     - 268 (resets)
     - 40.6%, 5
     - 72.2%, 57
   * - C
     -
     - 1
     - 3.8% (bank)
     - 60 (workload)
     - 40.6%, 5
     - 74.0%, 59
   * - F
     - 256 (bits 16 to 0), none
     - 0
     - 2.1% (defrag)
     - 1
     - 0
     - 0
   * - F
     -
     - 1
     - 1.7% (defrag)
     - 15 (defrag)
     - 0
     - 0
   * - S0, S1
     - 1,024, none
     - 0
     - 39.3% (workload)
     - 26 (window)
     - 9.4%, 1
     - 0
   * - S0, S1
     -
     - 1
     - unused
     - 0
     - 0
     - 0
   * - D0
     - 400 rows, 112
     - 0
     - 2.6% (bank)
     - 1
     - 29.2%, 1
     - 9.5%, 1
   * - D0
     -
     - 1
     - 2.6% (bank)
     - 18 (workload)
     - 44.8%, 15
     - 15.4%, 1
   * - D1, D2, D3
     - 400 rows, 112 each
     - 0
     - 0.5% (backpressure)
     - 1
     - 0
     - 9.5%, 1
   * - D1, D2, D3
     -
     - 1
     - 0.5% (backpressure)
     - 6 (backpressure)
     - 0
     - 14.8%, 1 to 2

B has the words but no port time: with in-order updates every slot uses both ports in both
cycles, for the whole stream. A queue read there would cost the engine a slot or hold the queue,
and the update interval of 2 would break. C fails the same way, and F and the staging banks have
no spare words. The descriptor banks have both. D0 is walked for 15 cycles in a row inside the
``bank`` window, so we took D2, whose write registers already stand in the band by the channel
between S1 and D2.

What we built
-------------

The queue keeps status, handles and three metadata bits of every entry in flops, as before. The
other 31 bits go to a four-entry head cache when it has room and no older entry waits in D2, and
otherwise to row ``400 + e`` of D2, from which the cache fetches them in order. A push into an
empty queue goes straight into the cache, so the offer still follows in the next cycle, and
handles still reach the head in the cycle after they are taken. The queue writes D2 through its
bank register in a cycle without a slot write for D2, and reads port 1 in a cycle without a
release read of D2. Every one of the twelve runs pops the same updates in the same cycles as
``39030b3`` (a cycle-by-cycle signature of the queue's output, taken with the same probe).

The flow found two faults in the first versions, each fixed before the run below. The queue's
counts first took the served read straight from the release decision, which put the late walk
decision on a path into the queue (-0.309 ns at placement, endpoint ``u_update_queue/cached[2]``).
The store now registers it (``queue_read_done``). The bank registers of all four banks then
selected the queue's write, because synthesis cannot see that the other banks' gates open on
slot writes alone, so 41 queue write nets ran to every bank. The worst slew after the tree was
3.82 ns on one of them, along the north strip from the channel between D0 and D1. Only D2's
register selects now.

Results
-------

Both columns ran synthesis to the global route after the tree at eight threads with
``ALLOW_ROUTING_FAULTS=1``. The reference is a run of ``39030b3``. Its trial route we ran
ourselves on its placement with the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``39030b3``
     - D2 queue
   * - cells after synthesis, without the SRAMs
     - 51,706
     - 50,807
   * - standard-cell area after synthesis
     - 410,643 um2
     - 392,421 um2
   * - flops
     - 10,312
     - 9,517
   * - ``update_queue`` cells, ``descriptor_store`` cells
     - 5,125, 451
     - 3,730, 606
   * - regions above 60% before the tree
     - 9 of 17, worst above B 67.4%
     - 7 of 17, worst above B 69.5%
   * - setup after placement, ideal clocks
     - -0.068 ns, 41 endpoints
     - -0.074 ns, 12 endpoints
   * - setup after the tree and its repair
     - -0.180 ns, 2 endpoints
     - -0.408 ns, 34 endpoints
   * - hold cells
     - 769
     - 806
   * - standard-cell area after the tree, with taps
     - 564,801 um2
     - 541,182 um2
   * - trial route overflow, usage
     - 33,786, 77.39%
     - 26,794, 73.57%
   * - trial route met1 / met2 / met3 / met4
     - 14,964 / 14,188 / 3,082 / 1,552
     - 11,673 / 10,642 / 3,035 / 1,444
   * - spanning length after the tree
     - 3.293 m
     - 3.120 m
   * - global route after the tree, overflow and usage
     - 44,413, 82.75%
     - 32,842, 77.97%
   * - global route met1 / met2 / met3 / met4
     - 17,216 / 16,599 / 6,944 / 3,654
     - 13,868 / 11,217 / 4,931 / 2,826
   * - setup on the global route's parasitics
     - -13.397 ns, 1,989 endpoints
     - -9.658 ns, 2,378 endpoints

The engine's RTL did not change, but it mapped to 20,254 cells in the reference and to 20,320,
20,532 and 20,760 in our three syntheses, with the same ports and flops. We take this for
ABC's response to a changed netlist order and did not look further. It is about a third of the
queue's saving.

The queue's logic did not move west. The placer keeps it along the north street by the ``hnd_``
pins (median x 1,925 um against 1,837 um), next to its 512 handle flops, and the density of the
streets around F and B did not fall (above F 64.9% to 66.3%, above B 67.4% to 69.5%). The cells
that left were in the east and at the west end, where band 4 went from 59.5% to 39.0% and band 1
from 61.3% to 51.7%. The overflow fell on every layer, most on met2, but more slowly in the west:
the listed overflow of the global route (the report stops at 20,000 markers) lies 67% in the west
half on the reference and 75% with the queue in D2.

The global route after the tree::

    met1            239316        194133           81.12%             4 /  1 / 13868
    met2            209680        185698           88.56%             1 /  5 / 11217
    met3            165163        120462           72.94%             4 /  1 / 4931
    met4             98426         55275           56.16%             2 /  4 / 2826
    Total           712585        555568           77.97%            11 / 11 / 32842

After the tree the worst endpoints are D2's read address pins::

    endpoint -0.408 u_reorder_core/u_descriptor_store/g_bank[2].u_bank/u_macro/addr1[2] from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q
    endpoint -0.363 u_reorder_core/u_descriptor_store/g_bank[2].u_bank/u_macro/addr1[4] from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q
    endpoint -0.225 u_reorder_core/u_descriptor_store/g_bank[3].u_bank/u_macro/csb1 from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q

On the reference the worst is D3's chip select at -0.180 ns. The multiplexer that the release
read's late bank decode drives in front of D2's read row costs about 0.2 ns on the block's worst
path, and the tree stage's repair did not recover it. Of the 34 failing endpoints 10 are D2's
read pins, 7 those of D1 and D3 (to -0.334 ns), 5 the store's read selects and 12 the release
sequencer's queue, all from the same engine register. None lies in the update queue.

Bench and checks
----------------

``signoff run signoff/faience_rro.toml --only design,bench,goals`` passes all twelve runs, with
the update, release and BAR figures at 2, 1 and 7 (die area shows as an error without a layout).
``--only coverage,mutants`` gives 98.77% of lines, 98.08% of branches, 29 of 30 mutants and 19 of
20 in control. The survivors are the two that the specification argues equivalent, and no mutant
in the queue or the store survived.

What was not run or not checked
-------------------------------

- No testbench run drives a long release walk whose SNs all fall in bank 2 while the queue
  must fetch, so the stall of the head that such a walk causes is argued, not measured.
- The detailed route, extraction and sign-off were not run on this netlist.
- The spare rows hold only up to 30 agreements with four banks, so the change ties the sizing
  parameter, and the planned 32 no longer fit.

Second variant: a copy in D0 and D1
-----------------------------------

The D2 variant's plan was reviewed against the requirements (Design review, "Update queue in the
descriptor banks"). Its high finding was a stall that we had only argued about: a release walk
that stays in D2 refuses the queue's fetches, and after about six reads in a row the head waits.
We wrote a small directed testbench for the queue and the store (``make queue-walk``, about 4 s
with the build), which fills the queue with 24 entries, drains them at one every second cycle and
runs a 15-read walk over one bank, starting 0 to 16 cycles into the drain, for every bank. On
``bafaad6`` it fails on bank 2 in all 17 cases::

    FAIL bank 2, walk after 1 cycles: 24 updates in 55 cycles, 2.39 cycles per update
    FAIL bank 2, walk after 2 cycles: 24 updates in 56 cycles, 2.43 cycles per update

The locked testbench cannot see this. Its update figure is taken between the descriptors of a
handle run, and a walk in the middle of a run fills the output with its own descriptors, so such
a case fails the figure on any design. We tried it that way first (2.65 cycles an update on
``bafaad6`` and 2.30 on ours) and kept the directed bench.

Each spilled word is now written into row ``400 + e`` of both D0 and D1, and a fetch reads the
copy whose bank the release read leaves free. A release read takes one bank at most, so no fetch
is refused, and the new bench gives 46 cycles in all 68 cases. The other findings changed the
text, the sizing (flop-held words where the banks have no 32 spare rows, checked by Verilator
elaboration and the bench at 24, 25, 30 to 33, 37, 38 and 40 agreements) and the registered grant.

Where the 0.2 ns went
~~~~~~~~~~~~~~~~~~~~~

The worst slack of each bank's read address after the tree, from one STA run on each
``cts.odb``, shows that every bank lost time on the D2 variant, not only D2:

.. list-table::
   :header-rows: 1

   * - Read address
     - ``39030b3``
     - D2 variant
     - D0 and D1 copy
   * - D0
     - 0.516 ns
     - 1.593 ns
     - -0.014 ns
   * - D1
     - 0.044 ns
     - -0.334 ns
     - -0.330 ns
   * - D2
     - 0.157 ns
     - -0.408 ns
     - 1.153 ns
   * - D3
     - -0.180 ns
     - -0.250 ns
     - -0.003 ns

D2's multiplexer (an inverter and an ``o21ai_4``, where D1's path has one ``buf_8``) costs about
0.1 ns of the worst path. The rest comes after the tree stage's setup repair: its last line on
the D2 variant reads -0.180 ns on D2's ``addr1[2]``, and the stage ends at -0.408 ns once the 806
hold buffers are in and the placement is legalized. On ``39030b3`` the same step costs 0.033 ns.

Three tries
~~~~~~~~~~~

The reviewer proposed D1 and D3. We built that first, with the row of each bank selected by
index bit 1 from the queue's request in the same cycle (``build2``). Setup after the tree fell to
-0.906 ns at 60 endpoints, worst on D3's read address::

    endpoint -0.906 u_reorder_core/u_descriptor_store/g_bank[3].u_bank/u_macro/addr1[6] from u_reorder_core/u_reorder_engine/target_visit[2]$_DFF_P_/Q
    endpoint -0.849 u_reorder_core/u_descriptor_store/g_bank[3].u_bank/u_macro/addr1[5] from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q
    endpoint -0.692 u_reorder_core/u_descriptor_store/g_bank[1].u_bank/u_macro/addr1[3] from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q

The select was early, but the multiplexers stood between the band and the queue's row wires from
the north-east. On D3's ``addr1[6]`` a ``clkinvlp_4`` drove 130 fF and took 1.55 ns, and D1's row
bit passed 1.9 ns of rebuffering. Registering the queue's row beside each bank (``build3``) gave
-0.823 ns at 105 endpoints, now worst on D3's chip select, whose shared request flop still pulled
its gate toward the queue. D3 lies in the south row, 0.6 mm of band away from the queue.

So the copies went to D0 and D1, whose read ports both face the north street where the queue
lies, picked by index bit 0, and both the request and the row are registered beside each bank
(``build4``, ``77b79d0``). Setup after the tree is -0.330 ns at 7 endpoints, against -0.408 ns at
34 on the D2 variant::

    endpoint -0.330 u_reorder_core/u_descriptor_store/g_bank[1].u_bank/u_macro/addr1[6] from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q
    endpoint -0.205 u_reorder_core/u_reorder_engine/u_bitmap/u_macro/addr1[4] from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q
    endpoint -0.093 u_reorder_core/u_descriptor_store/g_bank[1].u_bank/u_macro/csb1 from u_reorder_core/u_reorder_engine/release_base[0]$_DFFE_PP_/Q

The fetched word has 5.603 ns of slack from D0 and 3.861 ns from D1 into the cache, and the
release data 3.817 ns from D0 and 3.097 ns from D1 (D2 variant: 4.459 ns for the fetch from D2,
1.967 ns for D2's release data). These rest on the typical-only SRAM view and are estimates.

Results, second variant
~~~~~~~~~~~~~~~~~~~~~~~

All columns ran synthesis to the global route after the tree at eight threads with
``ALLOW_ROUTING_FAULTS=1``. Cell counts of the units come from the synthesis report, including
their clock gates, so they differ slightly from the table above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``39030b3``
     - D2 queue
     - D0 and D1 copy
   * - cells after synthesis, without the SRAMs
     - 51,706
     - 50,807
     - 50,904
   * - standard-cell area after synthesis
     - 410,643 um2
     - 392,421 um2
     - 394,214 um2
   * - flops
     - 10,312
     - 9,517
     - 9,535
   * - ``update_queue`` cells, ``descriptor_store`` cells
     - 5,189, 457
     - 3,799, 612
     - 3,785, 853
   * - regions above 60% before the tree
     - 9 of 17, worst above B 67.4%
     - 7 of 17, worst above B 69.5%
     - 7 of 17, worst above B 68.0%
   * - setup after placement, ideal clocks
     - -0.068 ns, 41 endpoints
     - -0.074 ns, 12 endpoints
     - -0.159 ns, 40 endpoints
   * - setup after the tree and its repair
     - -0.180 ns, 2 endpoints
     - -0.408 ns, 34 endpoints
     - -0.330 ns, 7 endpoints
   * - hold cells
     - 769
     - 806
     - 795
   * - standard-cell area after the tree, with taps
     - 564,801 um2
     - 541,182 um2
     - 543,433 um2
   * - trial route overflow, usage
     - 33,786, 77.39%
     - 26,794, 73.57%
     - 31,922, 75.24%
   * - trial route met1 / met2 / met3 / met4
     - 14,964 / 14,188 / 3,082 / 1,552
     - 11,673 / 10,642 / 3,035 / 1,444
     - 15,284 / 13,102 / 2,490 / 1,046
   * - spanning length after the tree
     - 3.293 m
     - 3.120 m
     - 3.162 m
   * - global route after the tree, overflow and usage
     - 44,413, 82.75%
     - 32,842, 77.97%
     - 37,487, 78.59%
   * - global route met1 / met2 / met3 / met4
     - 17,216 / 16,599 / 6,944 / 3,654
     - 13,868 / 11,217 / 4,931 / 2,826
     - 15,732 / 13,489 / 5,710 / 2,556
   * - setup on the global route's parasitics
     - -13.397 ns, 1,989 endpoints
     - -9.658 ns, 2,378 endpoints
     - -9.758 ns, 1,943 endpoints

The copies cost part of the D2 variant's route gain: the global route after the tree overflows
by 37,487 against 32,842, still 6,926 below ``39030b3``. The store grew by about 240 cells (the
queue's write select in two bank registers, the rows and requests beside both banks and the read
multiplexer), and its spanning length after the tree went from 0.244 to 0.291 m. The D1 and D3
tries overflowed by about 44,000, near the reference.

The global route after the tree::

    met1            239330        195627           81.74%             5 /  1 / 15732
    met2            209680        186986           89.18%             1 /  6 / 13489
    met3            165163        122909           74.42%             5 /  1 / 5710
    met4             98426         54510           55.38%             1 /  4 / 2556
    Total           712599        560032           78.59%            12 / 12 / 37487

The two D1 and D3 tries, for the record:

.. list-table::
   :header-rows: 1

   * - Figure
     - D1 and D3, row selected in front of the macro
     - D1 and D3, row registered beside the bank
   * - setup after placement, ideal clocks
     - -1.417 ns, 250 endpoints
     - -0.623 ns, 141 endpoints
   * - setup after the tree and its repair
     - -0.906 ns, 60 endpoints
     - -0.823 ns, 105 endpoints
   * - hold cells
     - 611
     - 607
   * - spanning length after the tree
     - 3.204 m
     - 3.217 m
   * - global route after the tree, overflow and usage
     - 44,963, 80.04%
     - 43,617, 80.79%
   * - setup on the global route's parasitics
     - -10.268 ns, 2,301 endpoints
     - -7.388 ns, 2,041 endpoints

Bench and checks, second variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``77b79d0``, ``signoff run signoff/faience_rro.toml --only design,bench,goals`` passes all
twelve runs with the update, release and BAR figures at 2, 1 and 7 (die area again shows as an
error without a layout). ``--only coverage,mutants`` gives 98.78% of lines, 98.09% of branches,
30 of 30 mutants and 20 of 20 in control, one of each set aside by the tool's rule. The one mutant
that fell in the new logic (the reset value of ``queue_read_done``) was caught. ``make
queue-walk`` passes, and with ``pending_held`` added to the test of the queue's write it stops on
``one_write_waiting``.

What was not run or not checked, second variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The detailed route, extraction and sign-off were not run on any of the three netlists.
- The other sizes were elaborated in Verilator and run in the queue-walk bench, not synthesized.
- The trial route was run on the D0 and D1 placement only, not on the two D1 and D3 tries.
- We did not find out why the route overflow of the copies rose by 4,645 over the D2 variant
  while the spanning length rose by only 1.3%. The placement after each netlist change also moved
  the release path (setup after placement -0.074 to -0.159 ns, on paths without new logic), so
  the single runs here do not separate the design's effect from the placer's.
- Setup after the tree stays negative (-0.330 ns on D1's read address), better than the D2
  variant but worse than ``39030b3``.

Checks on the merged netlist
----------------------------

On the synthesized netlist of ``77b79d0`` (the ``build4`` run), ``signoff run --only
equiv,rtl,gatesim,size`` passed ``size`` (48,428 cells without buffers and ties) and the
testbench's twelve runs on the netlist (``gatesim``, synthesized netlist only). The ``equiv`` and
``rtl`` checks and the gate-level runs on the routed netlist need a routed database, so they did
not run here; they run again in the next ``make signoff``.
