Design review
=============

The plan was reviewed twice against the requirements alone, the findings of the first
placements were added later, and the row floorplan was reviewed on its own. Each row gives the
failing case, worked through step by step, its severity, the change to the plan (or the reason
for none), and the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bitmap had two writers. SN 100 arrives in order with 101 to 110 held. The walk
       clears bits 4 to 14 of word 1 while the read-modify-write of SN 111, which read the word
       before the clear landed, writes the bits back. A lap later SN 164 to 174 look like
       duplicates, or stale descriptors leave twice.
     - high
     - The reorder engine alone writes the bitmap. The walk posts clear masks, one bypass covers
       every write in flight, and a walk ends only on a bit read through the bypass after the
       agreement's last update has left cycle A.
     - Pipeline model (update_slot); ``test=window``, ``test=workload``
   * - 2
     - Slot reuse before release. Size 64, ``desc_tready`` low, SN 0 to 63 held, and SN 64
       maps to slot 0, so it either overwrites SN 0's descriptor or is discarded. Also SN 150
       written to slot 22 while a BAR flush still walks slot 22.
     - high
     - Each agreement keeps a release head in flops. An update 64 or more past it waits for the
       walk to read the slot out (second review, case 1, narrows the wait to the store).
     - Both Murphi models; ``test=backpressure``
   * - 3
     - An MPDU that yields no MSDU (QoS Null, malformed A-MSDU) never gets a handle, and the
       verdict-ordered queue stops every agreement.
     - high
     - The splitter marks such an MPDU and its update goes on without a handle.
     - ``test=errors``
   * - 4
     - An SN past the window end was discarded. With size 1 at 100 and 100 lost, 101 and every
       later SN were discarded until a BAR or timeout.
     - high
     - Fourth window move: the window moves to end at that SN when it is less than 2,048 ahead.
     - Message model (block_ack); reference model; ``test=window``
   * - 5
     - An MPDU longer than the 4 KB staging buffer fills it before its FCS, the parser waits
       for space and the splitter for the verdict, so ``phy_ready`` stays low.
     - high
     - Such an MPDU is dropped and counted when its 1,025th word arrives. All 1,024 words are
       usable and the largest A-MSDU accepted is 3,839 bytes.
     - ``test=errors``
   * - 6
     - The banned list was read too narrowly. With full scan every asynchronously reset
       register becomes sdfrtp_1, and the ECO budget of 8% is spent before any capacitance
       repair.
     - high
     - The kit update takes the rule as written, sequential cells included. Registers reset
       synchronously. The frozen netlist's banned-class changes stay under 5%.
     - ``scripts/banned_cells.py`` at first synthesis and after routing
   * - 7
     - Stale agreement index. A long MPDU is looked up as agreement 5 (TA X), then 5 is torn
       down and set up for TA Y, and X's frame is released as Y's. Cycle B also had no order
       between walk, timeout and register writes.
     - medium
     - A generation number travels with the lookup and a mismatch means no agreement. Cycle B
       serves walk, timeout and register command in that order.
     - Message model; ``test=teardown``
   * - 8
     - ``rx_rst_n`` asserted alone just before a ``core_clk`` edge cleared the core-side FIFO
       pointers under running parser registers.
     - medium
     - A reset reaches other domains only as a synchronous flush through a two-stage bridge,
       and the reset side holds until the flush is acknowledged.
     - ``test=resets``, ``test=reset_crossings``
   * - 9
     - The east strip held about 20,500 cells (84 to 99% before the tree) while the west side
       sat at 39%.
     - medium
     - Strips about 60 um west and 240 um east, the update queue in the east pockets, and no
       region above 60% before the tree.
     - First placement, density per region (run records)
   * - 10
     - The sizing rule could pick 33 to 40 agreements, but the three-column floorplan has no
       place for a fifth descriptor bank.
     - medium
     - A ten-macro floorplan is drawn and reviewed before a value above 32 is chosen.
     - First-synthesis run record and the choice of ``AGREEMENTS``
   * - 11
     - Counter host reads on port 1 met increment writes on port 0 at the same address about
       half the time.
     - low
     - Host reads pass through the counter unit's increment pipeline.
     - ``test=counters``
   * - 12
     - The columns and strips filled the core width exactly, leaving no tie row, and four 60 um
       centre streets needed 1.6 um more than the core height.
     - low
     - Outer columns stand about 8 um off the core edge and the streets are derived from the
       core height.
     - Floorplan script and ``scripts/check_floorplan.py``

One finding was not taken. The cell ceiling of 72,000 in the limits is twice the estimate and
bounds the synthesized count at 1.5 times that. The design itself is sized to 36,000 cells by
``AGREEMENTS``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Size 64 at WS 0, SN 0 missing, SN 1 held, and SN 65 arrives. It is 64 or more past the
       release head, so it waits at the queue head for a walk that only its own window move
       can start, and every agreement stops. A BAR with SSN 64 or more past the release head
       is caught the same way.
     - high
     - Cycle A moves the window and starts the walk at once. Only the bitmap and descriptor
       write waits for the release head. A BAR never waits.
     - Both Murphi models; ``test=backpressure``
   * - 14
     - The update queue is full of MPDUs that wait for handles, and ``hnd_ready`` is low
       because the queue is full, so the first handle is never taken.
     - high
     - ``hnd_ready`` is high while any entry awaits a handle. A full queue stops the parser
       before the splitter sends more MSDUs.
     - Message model; ``test=backpressure``, ``test=workload``
   * - 15
     - One agreement holds SN 0, 4, 8 to 60 and a BAR releases all 16 from one bank while
       other agreements write multiples of 4 to the same bank. One port cannot take 1.5
       accesses a cycle, so a two-entry write buffer overflows.
     - high
     - Descriptor banks are written on port 0 and read on port 1. For the row floorplan they
       used port 0 alone for a time, with write buffers and a read hold, which missed the rate
       (finding 20). With both ports again every write reaches its macro at a fixed edge, so no
       buffer remains.
     - Pipeline model; ``test=bank``
   * - 16
     - ``core_rst_n`` falls alone and the AXI4-Lite and PHY ready signals stay high for about
       two of their clock edges, so requests are accepted into logic in reset and never
       answered.
     - high
     - A core reset first lowers the other domains' ready signals, answers accepted AXI4-Lite
       requests with SLVERR, and resets the core only after both domains acknowledge.
     - ``test=resets``, ``test=reset_crossings``
   * - 17
     - The 5% banned-cell gate passes a frozen netlist whose a222oi_1 cells, each rebuilt from
       two, push the ECO past 8%.
     - medium
     - The gate counts each a222oi_1 twice, so it bounds the ECO's changes.
     - ``scripts/banned_cells.py`` and its failing case in ``tests/cases``

Changes after the first placements
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The core is sized at 48% on the netlist as mapped. The scan stage then turns about
       10,000 ``dfxtp_1`` of 20.0 um2 into ``sdfxtp_1`` of 26.3 um2, and repair adds buffers,
       so every region is 64 to 72% full at placement against the plan's 60%.
     - high
     - Scan replacement is the last step of synthesis, so the 48% rule counts every flop at its
       scan twin's area. Three regions stay between 60.4% and 62.0%.
     - ``place_3_scan_ready_outline``; ``make check-floorplan``
   * - 19
     - The freeze netlist asks for more wire than met1 to met4 carry in the frozen outline. Its
       spanning-tree length is 3.90 m, 81% of the global router's derated track resource before
       any via or detour, so the route overflows by more than 100,000 gcell edges across the
       whole logic area. The reorder engine's agreement table (25 agreements of about 123 flop
       bits, four read ports and the export to the parser's lookup) is 36% of that wire.
     - high
     - Open. Target density, routability-driven placement, a taller street, smaller layer
       adjustments and a floorplan with two rows of SRAMs all leave the overflow above 100,000.
       The engine's head, timeout and host table reads are gone and set-up runs over a 32-bit
       bus (``1be2e21``): spanning length 3.17 m, and 73,670 overflow after the tree instead
       of 164,283. A 100 um west strip and a tree without insertion-delay balancing bring it to
       63,558. With single-port descriptor banks (``c028cf7``) the SRAMs stand in two rows
       along the core edges, and the route after the tree overflows by 28,321.
     - ``place_4_density``, ``place_6_freeze``, ``place_7_street``, ``route_1_capacity``,
       ``route_2_table_reads``,
       ``route_3_floorplan_trials``, ``route_4_rows``; ``make wire-demand``

Review of the row floorplan
---------------------------

The move to two rows of SRAMs and single-port descriptor banks was reviewed against the
requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - Agreement 2 holds SN 0, 4 to 60 and a BAR releases them while agreements 5 and 9 write
       SNs that are multiples of 4, one update a slot. Every one of those slots is in bank 0.
       The buffer is full after three reads, and the walk then gives one descriptor every two
       cycles, so 16 descriptors take 29 cycles. The requirement asks for one a cycle.
     - high
     - Fixed. Each bank takes writes on port 0 and release reads on port 1 again. A write
       passes the write register beside the engine and a register beside its bank, and the
       macro takes it at the third edge after it is offered, so the store has no buffer and no
       read hold. A read is bypassed from the write register for the two cycles in which its
       write is in flight (specification, Descriptor store). The walk of this case gives its
       descriptors one a cycle. The floorplan must give each bank's port 1 a route to the band.
     - ``test=bank`` and ``test=workload``, whose one-bank walk sets the release figure that
       the goal reads (15 descriptors in 28 cycles before the fix); pipeline model (update_slot)
   * - 21
     - The ``desc_`` group has 66 pins and the south group (AXI4-Lite, ``irq``, two clocks and
       two resets) 111 pins, each in a 56 um channel mouth. At two tracks a pin the mouth holds
       61, and every south net then climbs the 425 um channel between D2 and D3.
     - medium
     - The pins stand one met2 track apart, which the mouths hold. The channels are judged by
       the global route's congestion map.
     - ``make check-floorplan`` (pin sides and layers); ``route_4_rows``
   * - 22
     - The plan did not say in which cycle an update offers its descriptor write. If it were
       offered together with a read of the same slot, the bypass, which compares only buffered
       writes, would return the slot's old handle.
     - medium
     - The write is offered in the update's cycle B, and the walk reads the slot in a later
       cycle at the earliest, when the write is in one of the two write registers or in the
       macro (specification, Descriptor store).
     - Pipeline model; ``test=workload`` (every in-order update releases its own descriptor)
   * - 23
     - The row floorplan still does not route. Its global route after the tree overflows by
       28,321, most of it spilled over F, B, D0 and D2 from streets that their own units' wires
       fill, and its detailed route leaves 100,421 violations.
     - medium
     - Open, with finding 19. Holding the streets to a lower density moved the crowding into
       the open block and more than doubled the overflow.
     - ``route_4_rows``, ``route_5_row_route``
   * - 24
     - The plan gave the banks as 1.7 mm apart in one section and 1.8 mm in another, and the
       edge strips as 6.8 and 9.0 um against a core inset of 10.12 x 10.88 um.
     - low
     - Corrected to 1.8 mm (centre to centre 1,785 um) and to strips of 7.7 and 8.1 um.
     - None needed
   * - 25
     - West of B the band holds about 182,000 um2 of rows for the parser, FIFO, staging control
       and splitter, about 135,000 um2 of cells, which would be 74% if they were kept there.
     - low
     - No unit is fenced, so these units spill into the streets of F and B and the channels.
       The density of every region is checked at placement.
     - ``make check-floorplan`` (region density)

Review of the two-port descriptor banks
---------------------------------------

The return to two ports per descriptor bank, with the write port turned to a cell-free strip at
the core edge, was reviewed against the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - The channel between D2 and D3 would carry the 111 south pins, 42 to 46 write nets of D3
       and the seven read address nets of D2, 160 to 164 nets against about 151 vertical
       tracks at 80%, before the met4 straps and the pin access of the cells in it.
     - medium
     - The AXI4-Lite read channels (50 pins) leave by the channel between S1 and D2, which leaves
       about 115 nets in each channel (specification, Floorplan).
     - ``make check-floorplan`` (pin sides); the global route after the tree
   * - 27
     - The timing budget took 0.45 ns for the flop's clock-to-output and 0.15 ns for its setup
       at ss_100C_1v60, where the scan flops give 0.66 to 0.74 ns and 0.45 to 0.5 ns. The window
       after the SRAM read data shrinks from 5.5 to about 4.9 ns.
     - low
     - Corrected in the specification (Timing budgets). The paths of the plan still fit.
     - Setup at ss_100C_1v60 after the tree and in sign-off
   * - 28
     - A write net runs up to 340 um along its strip, where no buffer can stand. At drive 1 the
       load is 84 to 91 fF against 102.5 fF, and 93 to 101 fF after the kit update's 12%,
       before the SRAM pin.
     - low
     - The design repair after global placement sizes each driver for its slew and capacitance
       at the slow corner, and the ECO repairs again with the updated capacitance.
     - Sign-off electrical check on the routed database and on the ECO
   * - 29
     - Moving the descriptor banks 6.9 um toward the band takes 18,854 um2 of rows from it and
       the bank registers add about 4,700 um2, so a band near 60% rises to about 61.5%.
     - low
     - Kept open with the density rows of the pending list, with the figures measured at
       placement.
     - ``make check-floorplan`` (region density)
   * - 30
     - The plan said that the staging banks' port 1 pins face the east channel and that their
       outer face carries only tied pins, and that the pipeline model's other agreements share
       no port with its own.
     - low
     - Corrected: the pins face the channels between S0 and D0 and between S1 and D2, the outer
       face also carries the clock pin clk1, and the other agreements share the ports but never
       delay the model's own accesses.
     - None needed
   * - 31
     - A slot rewritten after release was not ordered against the walks. With window size 1 and
       ``desc_tready`` low, SN 0 is stored and released, and SN 64 then moves the window onto
       the same slot and bit, so its set and write wait. A clear of SN 0's bit after that set,
       or a walk that reads the slot before the deferred write is in flight, would lose SN 64,
       change its status or give SN 0's handle twice.
     - medium
     - No RTL change. The order is stated in the specification (Verification): the old slot is
       read, its clear is written, and only then is the deferred set and write offered in one
       cycle B, which the new walk reads no earlier than one cycle later, through the bypass.
     - ``test=backpressure`` (66 trials of this case with window sizes 1 to 64, ``desc_tready``
       rising from 0 to 47 cycles after each update, other agreements' writes to the same bank,
       and a BAR or timeout as the second event); pipeline model (update_slot), window-1 sequence

Update queue in the descriptor banks
------------------------------------

The change that moved the update queue's entry words into spare descriptor rows behind a
four-entry head cache was reviewed against the requirements and its plan. The first plan kept
the words in D2 alone. The fixes below were not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Agreement 0 has its window at SN 3 and holds SN 6, 10 and so on to 62, all in bank 2. A BAR
       to SN 66 reads D2 in 15 consecutive cycles while a handle run of 24 in-order MPDUs of
       agreements 1 to 4 drains the queue from D2. The fetch that the pop of cycle 8 makes room
       for is refused from cycle 9 to 22, and the 24 updates take 55 cycles instead of 46 (2.39
       an update). D1 and D3 had the same worst case.
     - high
     - Every spilled word is written into rows 400 to 431 of both D0 and D1, and each fetch reads
       the copy whose bank the release read leaves free, chosen by index bit 0. A release read
       takes one descriptor bank at most, so a fetch is never refused.
     - ``make queue-walk``: every bank, walk start 0 to 16 cycles into the drain. Commit bafaad6
       takes 54 to 56 cycles on bank 2, the two-bank copy 46 in all 68 cases
   * - 2
     - The plan allowed four refused fetches before the head waits. In steady state it is five
       (``P + 1`` to ``P + 5``). A just-spilled entry (a push in ``X`` while four cached entries
       leave in ``X`` to ``X + 6``) is first fetched in ``X + 3`` or ``X + 4`` and reaches the
       cache one or two cycles before it becomes the head.
     - medium
     - Corrected in the specification (Update queue). With two copies no fetch is refused, and
       with the request registered beside the banks a fetched word is in the cache four cycles
       before the head can leave, or in the cycle it becomes the head for a just-spilled entry.
     - ``make queue-walk``
   * - 3
     - "The write register beside the engine holds no write for D2" could be read as
       ``pending_valid`` or ``pending_held``. Under the second, three agreements storing bank-2
       SNs one update a slot keep the queue's write out of D2 for good.
     - medium
     - The specification (Descriptor store) names the test exactly: ``pending_valid`` with
       ``pending_bank`` on D0 or D1 blocks the queue's write, ``pending_held`` does not. The RTL
       does the same.
     - ``make queue-walk``, with slot writes into D0 and D1 in every second cycle while entries
       spill. With ``pending_held`` also blocking, ``one_write_waiting`` stops it
   * - 4
     - The rows exist only at 25 to 30 and 33 to 37 agreements. At 24 (three banks of 512 rows)
       and at 31, 32 and 38 to 40 no row is spare and elaboration stopped, while the
       specification gives 24 to 40.
     - medium
     - Where D0 and D1 have no 32 spare rows, the cache takes all 32 entries and nothing spills
       (``QUEUE_IN_BANKS``). The sizes with rows are unchanged by the second copy, since every
       bank holds the same number of slot rows.
     - Verilator elaboration of the block and ``make queue-walk`` at 24, 25, 30, 31, 32, 33, 37,
       38 and 40 agreements
   * - 5
     - How the queue learns of a refused fetch could hang off the release read's late bank
       decode, a path across the block that would not start and end at a register.
     - medium
     - The store registers each request beside its banks and then the served read
       (``queue_read_done``) and the copy it used (``queue_from_second``). No read is refused, so
       the queue counts a read when it issues it and loads the cache slot only when
       ``queue_read_done`` is set. Stated in the specification (Descriptor store).
     - Testbench, all 12 runs; setup after the tree
   * - 6
     - The fetched data path was not budgeted. D2's port 1 faces the south street, 0.8 to 1.5 mm
       from the queue by the ``hnd_`` pins, and the word must reach its cache slot in the cycle
       in which it arrives after the falling edge (about 4.9 ns at ss). The queue also loads the
       bank's output nets of the release data.
     - medium
     - D0 and D1 both turn port 1 to the north street beside the queue. The queue's row and
       request are registered beside each bank, and each output gains one load, a two-way
       multiplexer with a registered select, ahead of the release data's AND-OR. The budget is
       stated in the specification (Descriptor store). A copy in D1 and D3 was built first, and
       its row multiplexers in front of D3 cost up to 0.9 ns of setup after the tree.
     - Setup after the tree on the run to the global route (run record "Update queue in
       descriptor bank D2", second variant):
       the fetch has 5.603 ns of slack from D0 and 3.861 ns from D1, the release data 3.097 ns
       or more, estimates on the typical SRAM view
   * - 7
     - Spills were said to come at most every seventh cycle. A PSDU with ``phy_ampdu`` low has
       no delimiter, and a lone BAR is six words, so they can come every sixth.
     - low
     - Corrected in the specification and in the queue's comment. The bound that the write
       register needs (two cycles) still holds.
     - ``one_write_waiting`` assertion in every run

Park register in the reorder engine
-----------------------------------

The park register, which lets one update wait for a walk of its own agreement while other
agreements go on, was reviewed against the requirements and the specification's reorder engine
section, with directed runs of the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Agreement 20 releases SNs 0 to 63, and a BAR of agreement 19 queues its walk behind that
       release. A retry of agreement 19's held SN 50 waits until the queued walk has run, which
       takes most of agreement 20's 64 descriptors, while 20 retries of other agreements are
       taken on time. Its discard leaves last, and the handle run gives 5.000 cycles per update.
     - medium
     - A store whose bit the walk has not decided, with no timeout walk of its agreement and a
       hole between the window start and the SN in the word it has read, is a duplicate at once,
       because no other walk runs past a hole. Without such a hole the wait stays, and the
       README lists it.
     - ``test=window``, first queued-walk handle run (1.913)
   * - 2
     - The same with a second retry of agreement 19 (SN 52) right behind the first. It stays at
       the input behind the parked one and holds up every later update: 5.750 cycles per update.
     - medium
     - Both retries are duplicates at once under the fix of 1. A later update of a parked
       agreement still waits at the input, which the interface states.
     - ``test=window``, second queued-walk handle run (1.917)
   * - 3
     - Seven contexts hold reassembled MSDUs. A reassembled retry of agreement 19 is parked and
       keeps the eighth context until its verdict, while fragment 0 of agreement 21 passes it,
       finds no free context and comes out ``DISCARD_NO_CTX``. In verdict order the retry is a
       duplicate and frees its context first.
     - high
     - A reassembled MSDU never waits in the park register. It waits in the hold register, so
       no later update passes it.
     - ``test=window``, reassembled retry with and without the hole at SN 41; the run fails
       when a reassembled MSDU may be parked
   * - 4
     - The interface's measured figures said that every MPDU of a handle run gives its
       descriptor at once, while a waiting MPDU's discard could leave only after its release.
     - low
     - The interface states when an MPDU waits aside and that no MPDU of a measured handle run
       does.
     - Interface specification (Block-ack agreements, Measured figures)
