Update queue in descriptor bank D2
==================================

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
