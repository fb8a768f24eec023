Faience-RRO specification
=========================

Faience-RRO is the receive reorder engine and A-MSDU deaggregator of a 2x2 802.11n
access-point SoC. It takes PSDUs from the PHY, checks delimiters and FCS, sends every MSDU to
the chip's buffer manager, and gives the host one descriptor for every MPDU, in sequence-number
order within each block-ack agreement. It is sized for 25 agreements (``AGREEMENTS``, 24 to 40). It is one flat hard block on
sky130_fd_sc_hd with nine SRAM macros, built for 75 MHz at ss_100C_1v60. What is seen at the
ports and registers is in the interface specification. This page covers how the block is
built: clocks, units, pipeline, memories, sizes, floorplan and the margins behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 13.333 ns
     - everything except the two below
   * - ``lite_clk``
     - 26.666 ns, ``core_clk`` / 2, rising edges aligned
     - AXI4-Lite channel registers and ``irq``
   * - ``rx_clk``
     - 25.0 ns, asynchronous
     - PHY input registers and the write half of the receive FIFO

``core_clk`` and ``lite_clk`` are timed together as synchronous clocks. Every path between
them is a single-cycle path of ``core_clk``, so the core side of every lite crossing acts only
in the core cycle that ends on a lite edge. It knows that cycle from a lite-domain toggle
register sampled in ``core_clk``. ``rx_clk`` reaches the core only through the receive FIFO
(Gray pointers, two-flop synchronizers) and the reset bridges.

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are
1, and the tester drives all three clocks at 40 ns in phase. ``test_mode`` opens every clock gate
through its test enable and gives each domain's reset to its reset port directly. Scan uses eight
chains of equal length within 5%, with a lockup latch (sky130_fd_sc_hd__dlxtn) wherever a chain
changes clock domain, and no chain ends on a synchronizer's first stage.

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain. It reaches the other domains only as a
"down" signal through a two-flop synchronizer, never as an asynchronous reset of running logic.
Ordinary registers take the synchronized reset as a synchronous reset. Only the synchronizers
and the flops that drive port handshakes (``phy_ready``, ``hnd_ready``, ``msdu_tvalid``,
``desc_tvalid``, the AXI4-Lite ready and valid outputs and ``irq``) reset asynchronously, which
keeps the five-input scan flop sdfrtp_1 rare.

The core reset is deferred, because the receive and AXI4-Lite ports sit in other domains in
front of core logic. When ``core_rst_n`` falls, the core domain first raises "core down" to the
lite and receive domains. The lite side lowers every AXI4-Lite ready, answers every request that
it has already accepted with SLVERR, and acknowledges once nothing is outstanding. The receive
side lowers ``phy_ready``, drops its half of the FIFO and acknowledges. The core logic resets
only when both acknowledges have come back (a domain that is itself in reset counts as having
acknowledged). No port therefore accepts a transfer into logic that is in reset.

An acknowledge counts only once it has been seen low since the last core reset, so a late
acknowledge of one core reset cannot start the next. A core reset that is asserted again a few
cycles after its release can reach the peers before they have left core-down, and their
acknowledges then stay high throughout. For that case the bridge also counts an acknowledge once
the request has waited 15 core cycles (200 ns). A peer that had left core-down in between would
have shown a low acknowledge by then, at most 160 ns after the raw reset fell, and a peer that is
still acknowledging has seen the new raw reset and stays down until its release.

A receive or lite reset works the other way round. The domain resets at once, and the core side
sees it as "rx down" or "lite down". For rx down the parser aborts the PSDU in progress and the
FIFO's read half flushes. For lite down the register file abandons the access in flight, except
an agreement command, which it lets run to its end because a set-up may already have torn down
its agreement. The core side then acknowledges, and the resetting domain stays in reset until it
sees that acknowledge, so both FIFO pointers restart together. The acknowledge is a grant flop on
the core side, which the peer takes through a plain two-flop synchronizer into its release chain.
The receive write pointer clears in the first ``rx_clk`` cycle after release, and the core's read
half stays flushed four core cycles longer so that the cleared pointer has arrived.

A synchronizer takes up to three periods of its destination clock. The longest round trip is the
core reset alone: three periods of the slower peer clock to see "core down", one to answer, three
core periods back, and one to act, about 160 ns with a 26.7 ns peer clock. With every
synchronizer counted at the slowest clock the figure is 213 ns. A core reset asserted again right
after its release takes about 280 ns instead, because of the 15-cycle wait. The interface
specification asks for 32 ``lite_clk`` periods (853 ns), three times the worst round trip, so the
figure also covers an AXI4-Lite master that is slow to take its SLVERR responses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Round trip needed
     - Domain back after release (from the synchronizer counts, not measured)
   * - ``rx_rst_n`` alone
     - 107 ns
     - about 75 ns to ``phy_ready``, because the grant is already up when the port rises
   * - ``lite_rst_n`` alone
     - 107 ns plus the register file's return to idle
     - about 53 ns
   * - ``core_rst_n`` alone
     - 213 ns
     - 53 ns, ``phy_ready`` after 153 ns
   * - all together
     - 133 ns
     - 227 ns

In ``test_mode`` each internal reset follows its port directly, with no deferral and no
synchronizer, so the tester controls it.

Units and data flow
-------------------

A PSDU word enters the receive FIFO on ``rx_clk`` and crosses into ``core_clk``. The parser
checks delimiters and the FCS, writes every MPDU into the staging buffer and, at the FCS verdict,
pushes the MPDU's metadata to the update queue and a record to the splitter. The splitter reads
the body back, sends the MSDUs on ``msdu_``, frees the staging space and tells the update queue
whether the MPDU produced any MSDU. The update queue matches the returned head handles to its
entries in order, and hands complete updates through the defragmentation unit to the reorder
engine. The reorder engine decides each update's outcome in one cycle and stores its descriptor.
The release sequencer reads descriptors back out in order and sends them on ``desc_``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memory
   * - ``reset_ctrl``
     - reset synchronizers and the down and acknowledge handshakes between domains
     - flops
   * - ``rx_fifo``
     - PHY input registers, 16-entry FIFO from ``rx_clk`` into ``core_clk``
     - flops
   * - ``mpdu_parser``
     - delimiters with CRC-8, resynchronization, MAC header fields, BAR body, FCS, agreement lookup
     - flops
   * - ``staging_buffer``
     - 4 KB circular payload store, kept or dropped on the FCS verdict
     - two 512x32
   * - ``amsdu_splitter``
     - subframe walk, padding, byte realignment, ``msdu_`` stream
     - flops
   * - ``update_queue``
     - 32 entries of MPDU and BAR metadata in verdict order, head handles
     - flops, and 32 rows in each of descriptor banks D0 and D1
   * - ``defrag``
     - eight contexts of up to 16 fragment handles
     - one 256x32
   * - ``reorder_engine``
     - agreement table in flops, one-cycle session-state update, bitmap read-modify-write
     - one 256x32
   * - ``descriptor_store``
     - 32-bit MPDU descriptors, 64 slots per agreement, interleaved over the banks
     - four 512x32
   * - ``release_sequencer``
     - release walks, fragment expansion, one 64-bit descriptor a cycle on ``desc_``
     - flops
   * - ``counters``
     - per-agreement counters, global counters
     - one 256x32
   * - ``regs``
     - AXI4-Lite slave, register file, agreement commands, interrupt, timeout tick
     - flops

Receive crossing
~~~~~~~~~~~~~~~~

The FIFO holds 16 words of 37 bits (data, start, end, byte count, aggregation flag). Its write
and read pointers cross as Gray codes through two-flop synchronizers. A word accepted at an
``rx_clk`` edge is seen by the core side at the third ``core_clk`` edge after it at the latest,
and the parser takes it at the fourth. In simulation, which has no metastability, it is always
the second edge. ``phy_ready`` comes from a flop and falls while either side is in reset or the
FIFO is within the headroom that the registered ready needs.

The entries are the PHY input registers. While ``phy_ready`` is high, the entry at the write
pointer is free and takes the PHY inputs at every ``rx_clk`` edge, whether ``phy_valid`` is high
or not. The write pointer, which runs on the free clock, moves past that entry only at an edge
that accepts a word. Its gate is therefore enabled from ``phy_ready`` and the pointer alone.

Parser
~~~~~~

The parser runs one word a cycle. In an A-MPDU it expects a delimiter on every 4-byte boundary
between MPDUs. A delimiter with a wrong CRC-8 or signature counts a delimiter error, and the
next word is tried, which resynchronizes on the first good delimiter. The MAC header gives the
frame type, ToDS and FromDS, more fragments, the addresses, the sequence control and, for QoS
data, the TID and the A-MSDU bit. The destination and source addresses of the MSDU header follow
from ToDS and FromDS. A BAR gives its TID and starting sequence number. The FCS is checked at 32
bits a cycle, with partial last words. The agreement lookup is taken at the MPDU's last word, so
that a set-up or teardown answered while the MPDU was received counts. It compares TA bytes 0 to
3 with every table entry in each cycle of the MPDU and registers the result, and compares TA
bytes 4 and 5 and the TID at the last word, when it keeps the entry's index and generation. An
entry must be valid in both cycles. Its TA is written only while it is invalid, so both parts
always come from the same set-up. If two entries match, the lowest index wins, although the host
must never set up two such entries. The hit is dropped if the entry becomes invalid while the
MPDU waits to enter the update queue.

Every MPDU word from frame control to the FCS is written to the staging buffer. At the verdict
the parser commits the words (good FCS) or rolls the write pointer back (bad FCS, or a frame
that is dropped), and in the cycle after the last word it pushes the update-queue entry and the
splitter record. An MPDU whose 1,025th word arrives is dropped at once, counted as oversize, and
skipped to its end. A ``core_rx_down`` aborts the MPDU in progress but keeps entries already
pushed.

Staging buffer
~~~~~~~~~~~~~~

The buffer is 1,024 words in two 512x32 banks, word ``w`` in bank ``w mod 2`` at row ``w / 2``.
Each bank is used through port 0 only. When a parser write and a splitter read fall on the same
bank, the write goes first and the read waits a cycle. Read data comes back two cycles after
the request. The splitter returns space with a release pointer, and all 1,024 words are usable
(the largest MPDU in an A-MPDU, 4,095 bytes, needs 1,024).

Splitter
~~~~~~~~

The splitter takes the records in order. A body that is not an A-MSDU goes out as one MSDU with the
record's destination and source addresses in front. An A-MSDU is walked subframe by subframe (DA,
SA, big-endian length, MSDU, padding to 4 bytes), and the length field and padding are removed. The
output shifts the bytes to lane 0. With ``msdu_tready`` high it gives two idle cycles after DA and
SA of a plain MSDU and one before the last beat of an A-MSDU's first subframe, and while the parser
writes the staging buffer it gives about one beat every two cycles. No requirement sets this rate.
A subframe whose length runs past the body stops the walk at that subframe, and an A-MSDU body over
3,839 bytes gives no MSDU. ``split_done`` pulses in the cycle after the MPDU's last beat is
accepted, or after the MPDU is found to give no MSDU, so a handle can never come back before its
MPDU has been sent. It is registered because ``msdu_tready`` and the update queue are at the east
edge and the splitter by the staging banks at the west end.

The output register and a one-beat skid register stand in front of ``msdu_``. The output gate
opens whenever a beat is ready to load, and ``msdu_tready`` only selects, at the inputs of the
38 output flops, between the new beat and the one they hold. The skid register takes every
pushed beat, which matters only once ``skid_valid`` is set.

Update queue
~~~~~~~~~~~~

The queue holds 32 entries in verdict order. An entry waits for its handle only if it produced
MSDUs. A BAR, an MPDU with no body and an MPDU whose splitter found no MSDU leave as soon as they
reach the head. ``hnd_ready`` is a flop that is high while any entry is owed a handle, so a full
queue never refuses the handles that empty it. A full queue stops the parser through
``info_ready`` instead. Thirty-two entries hold a full staging buffer of 128-byte MPDUs and cover
64 core cycles from verdict to handle at the full update rate.

Each entry keeps its status (waits for a split result, waits for a handle, no MSDU), its handle
and three bits of its metadata (frame kind, more fragments, has body) in flops. The rest
(``queue_word_t``: agreement hit, index and generation, SN, fragment number, TID and A-MSDU bit,
31 bits at 25 agreements) is kept either in a head cache of four flop words or in the entry's
row of D0 and D1, which hold the same copy. The word keeps only the index bits that an agreement
can set, so the upper index bit of an update stays a constant that synthesis removes downstream.
Entry ``e`` uses cache slot ``e mod 4`` and row ``400 + e`` of both banks. A push goes straight
into the cache when the cache has room and no older entry waits in the banks. Otherwise it
spills through a write register of the queue into both banks. The cache fetches spilled entries
in order, one read a cycle, whenever it has room. A pop frees the head's cache slot.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Loaded
   * - ``g_entry[e].stored_kind``, ``stored_more_frag``, ``stored_has_body``, ``stored_handle``
     - the flop-held fields of entry ``e``
     - at its push, and at its handle
   * - ``g_cache[s].slot_word``
     - the word of the entry in slot ``s``
     - at a direct push, or at the end of the cycle in which ``queue_read_done`` reports its read
   * - ``cache_valid``, ``cache_select``, ``cached``, ``fetching``, ``stored``, ``fetch``
     - which slots hold data, the head's slot, entries in the cache, reads in flight, entries in
       the banks not yet requested, and the next entry to request
     - every cycle, from reset
   * - ``issue_slot``, ``fetch_slot``
     - the slots of the reads requested one and two cycles before
     - every cycle
   * - ``write_valid``, ``write_entry``, ``write_word``
     - a spilled entry that the banks have not yet taken
     - at a spill
   * - ``write_placed``, ``placed_entry``
     - a write that sits in the bank registers of D0 and D1
     - in the cycle after the banks take a write
   * - ``mark_valid``, ``marked``, ``mark_teardowns``
     - the teardown mark, the marked entries still in the queue, and the teardowns since the mark
     - at a teardown and at every pop, from reset

An entry that waits for nothing is offered to the defragmentation unit in the cycle after its
push, as before. If the queue is empty, the push goes straight into the cache, and its valid bit
is a register, so the offer comes one edge later. Otherwise older entries stand between it and
the head, and it is fetched while they leave. A release read takes port 1 of one descriptor bank
at most, so in every cycle one of the two copies is free, and a fetch is never refused.

The store registers each request beside D0 and D1 and reads the macro in the next cycle, so the
word of a request issued in cycle ``F`` arrives in ``F + 2`` and is written into the cache at the
end of that cycle. The queue counts the read as taken when it issues it. The fetch of an entry
that waits in the banks is issued in the cycle after a pop makes room (``P + 1``). Pops come at
most every second cycle (the defragmentation unit is not ready in the cycle after it accepts), so
the entry becomes the head after three more pops and can leave at ``P + 8`` at the earliest, and
its word is in the cache from ``P + 4``. Had the read taken port 1 in the cycle of its request, as
with a single copy, a fetch could have been refused five times (``P + 1`` to ``P + 5``) before the
head waits. A just-spilled entry is tighter. Take a push in cycle ``X`` while four cached entries
leave in ``X``, ``X + 2``, ``X + 4`` and ``X + 6``. The entry is in the queue's write register in
``X + 1`` and in the bank registers in ``X + 2`` or ``X + 3``, so its first fetch is issued in
``X + 3`` or ``X + 4``. Its word is in the cache in ``X + 6`` or ``X + 7``, when it becomes the
head, and it can leave in ``X + 8``. With a single copy in one bank, a release walk that read that
bank for three or four cycles in a row there, or for more than six in steady state, would cost the
update stream a cycle, and a walk of 15 reads would let 24 updates take 55 cycles instead of 46.
The queue-walk bench (``make queue-walk``) drains 24 updates while a 15-read walk holds each bank
in turn, from 17 start cycles, and requires 46 cycles or fewer.

Handles go to the oldest entry that waits for one. That entry takes ``hnd_data`` in every cycle
in which ``hnd_ready`` is high, whether ``hnd_valid`` is high or not, and its handle is read only
once it has stopped waiting, so a cycle without a handle leaves nothing that is used. The 32
handle gates are therefore enabled from registers, and a handle reaches the head in the cycle
after it is accepted, as before. The handles stay in flops because they arrive one a cycle
during a handle run, faster than a bank's write port is free.

The memory content is undefined after power-up, and a row is only read for an entry that was
spilled into it, after that write has left the bank registers. A fetch waits while the entry's
write is in the queue's write register or in the bank registers, because the macro does not
define a read of the row that it writes at the same edge. A spill always finds the queue's write
register free. The banks take a write within two cycles, since slot writes reach D0 or D1 at
most every second cycle, and two verdicts are at least six words apart (a PSDU with
``phy_ampdu`` low carries no delimiter, and a lone BAR is six words), so a spill comes at most
every sixth cycle. An assertion in the queue (``one_write_waiting``) stops a simulation in which
this fails.

At sizes that leave no 32 spare rows in D0 and D1 (Sizes and outline), the cache takes all 32
entries, so nothing spills and the words stay in flops as they did before the banks held them.

The generation has four bits, so an update that waits for its handle across 16 teardowns of its
agreement would find its generation current again. The queue therefore keeps one mark. A
teardown (the set-up of a valid agreement included) that finds no mark sets it on every entry in
the queue and on the update that defragmentation holds, and later teardowns are counted against
it. The eighth teardown counted holds its response (``generation_hold``) until every marked
update has entered the reorder engine, which clears the mark. An update that a mark misses was
pushed after that mark's first teardown, which therefore came before its lookup, was of another
agreement, or dropped its hit in the parser (Parser). It meets at most seven teardowns of its
agreement under that mark and eight under the next, 15 in all.

Defragmentation
~~~~~~~~~~~~~~~

Non-fragments pass through one output register. A fragment of an agreement that carries the
agreement's current generation is absorbed. Its handle and its own A-MSDU bit are written to the
context's row in the 256x32 (address context, bank, fragment number; bits 15 to 0 and 16).
Context validity, key (agreement, SN, generation) and the fragment count are flops, because the
memory content is undefined after power-up. So are the handle and A-MSDU bit of fragment 0,
which are taken with the key. When the last
fragment completes a context, one update goes on with ``defrag`` set, the context number, the
last fragment number and fragment 0's handle and A-MSDU bit, and the reorder engine treats it as
one MPDU. The engine reports its verdict on that MSDU back to the context. Once the MSDU is
discarded, its context no longer matches new fragments and only waits for its handles to be
read out, so a new fragment 0 of the same SN opens a context of its own. A fragment that meets a
completed context before the verdict waits in the stage register for it. At release, fragment 0
comes from the slot entry or the discard descriptor, and the release sequencer reads the later
handles back through the read port, one a cycle, takes each straight from the macro in the next
cycle, and frees the context after the last. A context that
is given up (an out-of-order fragment, a new SN on the agreement, teardown) is walked by the
unit itself, which sends a ``DISCARD_FRAG`` descriptor for each of its handles. A fragment whose
agreement was torn down since its lookup goes on to the engine like a non-fragment and comes out
as ``NO_AGREEMENT``, and no update of an old generation opens, fills or gives up a context.

Reorder engine
~~~~~~~~~~~~~~

The engine runs in update slots of two core cycles. In cycle A it takes one update and does the
whole session-state update: it reads the addressed agreement out of the 32 flop-held entries,
forms the 12-bit offset of the SN from the window start, compares it with the window size and
with 2,048, and writes the new window start, release head and timeout counter back. In cycle B
the release walk, the timeout scan and register commands own the table, in that order of
priority. A command that loses waits for the next slot, and its AXI4-Lite response waits with
it. Both cycles hold the table for one cycle only, so no state is ever read by one owner while
another writes it. Cycle B lends the read port of cycle A to a timeout push, a teardown push or
a host table read, in that order, so none of them has a table read of its own. The select of that
read is formed in the cycle A before, so the lent read starts at a register. Cycle A never
reads TA and timeout, so the host gets the TA from images in the bitmap memory and the timeout
through a 12-bit AND-OR of its own. A host table read keeps the engine out of idle until it has
been served.

An idle engine treats every cycle as a cycle A, so that an update never waits for the phase.
The idle flag is a register. The engine counts as idle in a cycle when, in the cycle before, it
had no work, took no update and saw no command and no expired timeout. The flag therefore misses
only the first cycle in which the engine falls idle, and the slot phase, which reaches nearly
every decision, comes straight from two flops. The table read takes the phase from a third flop
of its own, so that the buffering of that fan-out does not sit in front of the read.

Each agreement's entry holds valid, TA, TID, generation, window start, size, timeout, timeout
counter and release head (the oldest SN whose descriptor has not yet been read out). An update
whose generation differs from its agreement's, or that found no agreement at lookup, goes out at
once as ``NO_AGREEMENT``. Teardown increments the generation, so MPDUs parsed before it can
never be taken for the agreement's new traffic.

The receive bitmaps are 64 bits per agreement in the 256x32 (agreement ``a``, word ``2a`` for
slots 0 to 31 and ``2a + 1`` for 32 to 63). The engine is the memory's only user. Writes go on
port 0 and reads on port 1. A read issued at the end of cycle A returns after the falling edge
of cycle B, and the set bit is written back in the next cycle. Words ``128 + 2a`` and
``129 + 2a`` hold the ``AGR_TA_LO`` and ``AGR_TA_HI`` images of agreement ``a`` for host reads.
Set-up writes them in cycles A without a clear. A host read of either register reads its word
in a cycle A that has no update to take, and under a steady stream of updates it takes one slot
from them after waiting 16. The release walk does not write the bitmap itself: it posts a clear
mask for the bits it releases, and the engine writes it in a cycle that updates leave free. Every
read, by an update or by the walk, passes through one bypass that merges every write and clear
still in flight to the same word. A walk ends only on a bit read through the bypass after the
agreement's last update has left cycle A, which closes the race of design-review finding 1.

Walks start and follow the window from values read before the start. Every entry of the walk
queue carries the release head, size and TID of its agreement, read when it is pushed, and the
release head of a queued entry follows the write-backs of its agreement's walk. In cycle A the
engine registers the walking agreement's window start from the table, the move target of that
cycle with a flag for a move that hits the walk, and whether the update being stored belongs to
the walking agreement. Cycle B takes the walk's window start from the first two by the flag, so
the late move decision reaches a single flop. A walk start and the test that moves the window
start behind the walk's pointer then need no table lookup in cycle B. That test is taken from
registers for every value that the pointer can take, and the walk's decision only picks one, so
a pointer that stays in its block meets two five-bit compares with its late low bits instead of
a 12-bit subtraction. The start registers of a walk are loaded for every BAR taken while no walk
runs or waits, and only the walk's active flag follows the late test of a direct start. A BAR
that starts its walk directly, whose release head lies in a bitmap word that holds nothing and
whose starting number lies in a later 32-SN block, reads the next word at once and starts its
walk on that block. An empty word therefore costs the BAR no read slot.

The four window moves follow the recipient rules of IEEE 802.11 for HT-immediate block ack, as
the interface specification lists them. An update whose SN lies 64 or more past its agreement's
release head would overwrite a descriptor that has not been read out. Cycle A still moves the
window and starts the walk for it, and only the bitmap and descriptor write waits until the walk
has read that slot out. Later updates wait behind it. A BAR or move that would put the window
start 2,048 or more past the release head waits at the queue head, because the walk could not
tell an unread slot from an old one afterwards. Without such a wait, the release head could never
catch up with a move that only the waiting update can start, which was the second review's first
case.

A timeout moves the window start to the oldest held SN, skipping every hole before it, and
releases the run from there. The timeout counter runs down from the agreement's timeout, so
expiry is a test for zero. Cycle A picks the lowest expired agreement that has no walk and no
queued entry, and the cycle B after it pushes the timeout walk if that agreement is still such a
candidate. The counter restarts in the cycle after the move that restarts it. In that cycle the
agreement never counts as expired, and a tick in it is counted, so the count equals that of an
immediate restart. Teardown moves the window start past the newest held SN, releasing everything
with ``FLUSH_TEARDOWN``, and its response waits while the update queue holds it back (Update
queue).

Cycle A judges an update against the table's window start, which a running or queued walk of the
agreement may still move. A timeout walk finds its target only as it runs, so a BAR or data SN
that would move the window of an agreement with a timeout walk waits until that walk has ended. A
store or an old SN gives the same outcome before or after the timeout move, so it goes on. A store
that finds its bit set while a walk of its agreement runs or waits may repeat an SN that the walk
releases, or meet a bit of the previous lap that the walk has decided but not yet cleared. Such a
store changes no bit. If the walk has not decided that bit, no timeout walk of the agreement runs
or waits, and the word just read shows a hole between the window start and the SN (from the
start of the SN's 32-SN block, or from the window start when it lies in that block), the store is
a duplicate at once. No walk other than a timeout's runs past a hole, and every later store of the
agreement comes after this one. The window start's low bits, or 0, are registered with the store
in cycle A, so cycle B adds only a masked OR of the read data. Any other such store gives no
descriptor or count yet.

Both kinds wait in the park register, which holds one update and leaves the input open to other
agreements. A reassembled MSDU never waits there, because it keeps its defragmentation context
until its verdict, and fragments of other agreements that pass it could find every context
taken. It waits in the hold register instead. An update of the parked update's agreement stays
at the input, which keeps the order within the agreement, and the updates behind it stay there
too. A move is parked in cycle A, and
a store in its cycle B from the store stage, so only the late duplicate test reaches
``park_valid``. The engine also notes whether a walk has decided the store's bit, from the walk's
mask of decided bits when the store is parked and from each later decision. A store whose bit no
walk decided is a duplicate once no walk of the agreement waits and its walk, if any, has run
onto a hole in order. Such a walk decides no further bit, because every later store of the
agreement stays at the input, and its stop waits only for room in the sequencer. The duplicate
leaves as ``DISCARD_DUP``, counted as a duplicate, in the next cycle whose immediate descriptor
and update count are free. That is a cycle B without a store, or a cycle A whose update gives no
discard and no BAR count while the sequencer's immediate queue has room for two more, because
that update can still add a duplicate in its cycle B. A move, or a store whose bit a walk
decided, goes into the hold register once no walk of its agreement runs or waits, and is judged
again in the next cycle A, which takes that update slot. For example, with SN 1 to
8 and 10 to 30 held at window start 0, an A-MPDU that carries SN 0, a retry of SN 5 and a retry of
SN 20 gives the first retry ``DISCARD_OLD`` after the walk has moved the window to SN 9. The
second waits at the input behind the first and is then judged at once as ``DISCARD_DUP``. A
store or move that must wait while the park register is full waits in the hold
register instead, and every later update waits behind it.

Set-up writes the agreement in two steps. While the agreement is invalid and no walk of it is
left, the engine takes TA, TID, size and timeout from the staging registers one register a step
over a 32-bit bus, and writes the two TA images for host reads into the bitmap memory. The
fill steps take the command's agreement select and set-up test from registers, because
``cmd_agr`` comes straight from the lite side and is held from the cycle before ``cmd_valid``. The
set-up is then decided in a cycle B and written in the cycle A after it (valid, window start,
release head and the bitmap flags). That cycle A takes no update, so no other agreement writes
its window start or release head in it, and every agreement loads them from one shared value.

Descriptor store
~~~~~~~~~~~~~~~~

Slot ``g = agreement x 64 + (SN mod 64)`` lives in bank ``g mod 4`` at row ``g / 4``. A release
walks consecutive slots, so it visits the banks in turn. Each bank takes update writes on port 0
and release reads on port 1 (D0 and D1 also serve the update queue), so a bank can serve a read
every cycle and a write every second cycle at once, which a walk that stays in one bank needs
while other agreements write that bank.

An update write is offered in the update's cycle B, late, because it depends on bitmap data that
arrives after the falling edge. It is registered beside the engine, then in a register of its
own bank, which stands where the write nets reach that bank, and the macro takes it from there
at the next edge. The banks stand up to 1.8 mm apart, so the wire from the engine gets a whole
cycle. Every write reaches the macro at the third edge after it is offered, and nothing in the
store waits, so the store has no buffer and never holds a read. A release read takes port 1 in
the cycle it is issued and its data arrives after the falling edge of the next cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Loaded
   * - ``pending_*``, beside the engine
     - the last write: slot index, bank, row and entry
     - at the end of the cycle that offers a write
   * - ``pending_valid``, ``pending_held``
     - the write is one or two cycles old
     - every cycle, from reset
   * - ``g_bank[b].bank_write``, ``bank_row``, ``bank_data``, beside bank ``b``
     - the write that port 0 of bank ``b`` takes at the next edge
     - one edge after ``pending_*``, for a write of bank ``b``
   * - ``bank_select_q``, ``bypass_q``, ``bypass_data``
     - the one-hot bank of the last read, or its bypassed entry
     - at the end of each read cycle
   * - ``queue_issued``, and ``g_bank[b].queue_request_here`` and ``queue_row_here`` in D0 and D1
     - the update queue's read request and its row
     - at the end of the cycle of the request
   * - ``queue_read_done``, ``queue_from_second``
     - the queue's read is served, and whether from D1
     - one cycle after ``queue_issued``

A read samples the macro at the edge that ends its issue cycle, so it misses the writes that are
still in the two registers, and the bypass supplies them. For a write offered in cycle ``W`` and
a read of the same slot issued in cycle ``R``:

.. list-table::
   :header-rows: 1

   * - ``R``
     - Where the write is during ``R``
     - Read data
   * - ``W``
     - offered, not yet registered
     - does not occur: the walk decides a slot only from bitmap data read after the cycle B
       that stored it (second review, finding 22)
   * - ``W + 1``
     - in the write register. The bank register takes it at the read's edge and the macro one
       edge later
     - the write register, through the bypass
   * - ``W + 2``
     - in the bank register. The macro takes it at the read's own edge, and the macro does not
       define a read of the address that it writes at the same edge
     - the write register, through the bypass
   * - ``W + 3`` or later
     - in the macro, written after the edge before the read's
     - port 1

For example, an in-order SN is stored in cycle B and its own walk can read the slot in the next
cycle A (``W + 1``), or one cycle later (``W + 2``) when the walk or the sequencer is busy in that
cycle A. A trace of the ``window`` run, taken outside the bench, has 191 slot reads bypassed at
``W + 1`` and 14 at ``W + 2``.

The engine writes only in cycle B, and a cycle B is always followed by a cycle A, so at most one
write is in flight at any time and the write register still holds it while it sits in its bank
register. The bypass therefore compares the read's slot index with the write register alone,
while ``pending_valid`` or ``pending_held`` is set, and it never has to choose between two writes.
An assertion in the store (``one_write_in_flight``) stops any simulation in which writes are
offered in two consecutive cycles.
Had both registers held writes of the slot, the write register's would be the younger and would
win. A read that takes the bypass leaves its bank unselected, so the macro's undefined data in
case ``W + 2`` never reaches the output. A slot is rewritten only after the release of its old
descriptor has been read, so a read never needs a write that is offered after it.

Rows 400 to 431 of D0 and D1 (``QUEUE_ROW``, the first row past the slots of 25 agreements)
hold the same copy of the update queue's spilled words. The queue's write goes into the bank
registers of both banks at once, in a cycle in which ``pending_valid`` is low or
``pending_bank`` names neither D0 nor D1. ``pending_held`` does not block it, because the bank
register loads from ``pending_*`` only at the end of the ``pending_valid`` cycle. This is a test
of registers, and a slot write into D0 or D1 comes at most every second cycle, so the queue's
write waits one cycle at most.

The queue's read request comes from registers and is always served. The store registers the
request and its row beside each of D0 and D1 (``g_bank[b].queue_request_here`` and
``queue_row_here``), so the wire from the queue gets a whole cycle, as a write's does. In the
next cycle the request goes to D1 while the release read may be in D0, and to D0 otherwise. With
four banks that choice is index bit 0 of the release read (``read_index[0]``), the lowest bit of
the slot sum, which settles long before the row bits, so the release read's late bank decode
selects no row. The row of D0 and D1 is the release row or the registered queue row by that
bit, one gate beside the macro, and each bank's chip select is its release select or the
queue's request with the same bit. D2 and D3 see no change. The store registers the served
request (``queue_read_done``) and the bank it used (``queue_from_second``), and the queue loads
the cache slot only in the cycle in which ``queue_read_done`` is set, when the data arrives. No
path runs from the release decision into the queue. The queue's read data is taken from the
outputs of D0 and D1 ahead of the store's one-hot select, through a two-way multiplexer selected
by ``queue_from_second``, so ``bank_select_q`` and the release data never see it.

Each spilled word costs a port-0 write in D0 and one in D1, and a fetch costs a port-1 read of one
of them. The fetched word must reach its cache slot in the cycle in which the data arrives after
the falling edge, about 4.9 ns at ss (an estimate on the typical SRAM view). Both banks turn port
1 to the north street, where the queue lies by the ``hnd_`` pins, so the word runs along that
street, about 1.1 mm at most from D0's west end. Both outputs gain one load each, the queue's
multiplexer, beside the release data's AND-OR. D0 is the bank that the ``bank`` run walks for 15
cycles in a row, which no longer matters, since the queue then reads D1.

The read data arrives after the falling edge from banks that stand up to 1.8 mm apart, so the
bank of each read is kept one-hot in a register, and the banks' data and the bypass meet in
one AND-OR. No clock enable depends on it. A slot without a handle is written with handle 0, so
the read side never masks it.

The rate of one descriptor a cycle therefore holds for any mix of banks. The ``bank`` run drives
the case that a single port could not serve. Agreement 0 holds 15 SNs that all fall in bank 0,
and a BAR releases them while three other agreements store SNs of bank 0, one update a slot. The
walk gives its 15 descriptors in 15 consecutive cycles, against 28 cycles with the write buffers
of commit ``c028cf7`` (a trace of that run, outside the bench).

Release sequencer
~~~~~~~~~~~~~~~~~

The walk decides one 32-SN block of its agreement's bitmap at a time, in either cycle of the
slot, and pushes every word with set bits to the sequencer. The sequencer issues one slot a cycle
from the oldest decided word and finds the next set bit with a priority encoder, so holes cost
no cycles. A word that it issues in the cycle of its decision comes with its first bit and
lower-bit mask from the walk, which finds them in parallel with the decision, so no priority
encoder follows it. For each issued slot the descriptor is read, and in the next cycle, when the
entry arrives, one 64-bit descriptor enters the three-entry output queue, whose front register
drives ``desc_``. Immediate descriptors (discards and ``NO_AGREEMENT``) and the defragmentation
unit's discards are merged between walk descriptors. The slots of the release queue and of the
immediate queue are clocked whenever they can change, so the walk's word and an immediate
descriptor, both decided late, reach only their data inputs and the two counts. A release queue
slot beyond the count is never read, so each slot takes the walk's word wherever that word would
land, and whether the word is valid or used up at once reaches only the count. A queued word's
first bit comes from the queue alone, and a word issued in the cycle of its decision meets it at
one multiplexer. In the same way
the front register is clocked whenever the queue holds or takes a descriptor, and the FIFO slot
at the write pointer takes every push, so ``desc_tready`` reaches no clock gate.
``desc_tvalid`` comes from a flop. Bits 63 to 49 of ``desc_tdata``, which the interface gives as
0, are driven as constants, so no register carries them. A BAR's first descriptor leaves four
cycles after its update reaches the engine: cycle A, the bitmap read, the descriptor read and
the output register.

A word with k set bits keeps the sequencer busy for k cycles, so in a back-to-back release the
next word must be decided at most k cycles after the one before it. After a word that gives a
single descriptor that is the very next cycle. Three rules make it so:

- The walk holds both bitmap words of its agreement (``walk_word``), each with the bits decided
  since its last fold (``walk_mask``). It reads the word that it lacks in its first cycle B, or
  in the start cycle itself when the start takes the store's word, and every later store of its
  agreement is merged into the word that it hits. A decision that moves into the other word
  waits until that word's data has arrived. This costs a queued walk that has to read its start
  word one cycle and a BAR that starts its walk directly nothing.
- A flush decision also looks at the visits after it and goes straight to the first one that
  holds something. The other word is judged by its used flag until it has been read, which is
  exact for a whole word. A flush that ends in its block with nothing left to flush releases the
  run from its target in the same decision.
- One word is folded in each cycle B, the one left behind first, because its clear takes the
  single write of the next cycle A. The other word keeps its decided bits until the next cycle B,
  and the walk leaves only once both words are folded.

For example, in the ``window`` run agreement 3 holds SN 2047, 2050 and 2055, and a BAR to SN 2146
releases them. Cycle 0 is the BAR's cycle A (a trace of that run, taken outside the bench).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Walk
     - Sequencer
     - ``desc_``
   * - 0 (A)
     - the BAR moves the window and reads word 1 (SN 2016 to 2047)
     -
     -
   * - 1 (B)
     - the walk starts and reads word 0 (SN 2048 to 2079)
     -
     -
   * - 2 (A)
     - decides block 63 (SN 2047) while word 0 arrives
     - reads slot 2047
     -
   * - 3 (B)
     - decides block 64 (SN 2050 and 2055) and, since block 65 holds nothing, goes to the target
     - reads slot 2050
     -
   * - 4 (A)
     - finds nothing held at the target
     - reads slot 2055
     - 2047
   * - 5, 6
     -
     -
     - 2050, 2055

Before the walk held both words, the decision of block 64 had to wait for a read in cycle 3 and
came in cycle 5, so the three descriptors took five cycles. An in-order SN at the end of a word
(SN 703 in the ``resets`` run, with 704 and 705 held) runs the same way: its store in cycle 1
starts the walk on the store's word, the other word is read in that cycle, and 703, 704 and 705
leave in cycles 4, 5 and 6.

A slot that holds a reassembled MSDU is found in the cycle after its issue, and its fragments
still follow without a gap. The engine stores such an MSDU with the handle and A-MSDU bit of
fragment 0 and fragment number 0 in its slot entry (Defragmentation), so every issued slot's
entry is read, and for a reassembled MSDU it gives fragment 0. The sequencer marks every context
whose MSDU the engine has stored in a slot, from a register of the store's late decision, and
clears the mark when it frees the context. In the cycle after a slot's issue, while its entry
arrives, the stage register, which holds the slot's agreement and SN, is compared with the key of
every marked context. The walk decides a slot at the earliest in the cycle after its store, so
the mark is always set by then. On a match, fragment 1 is read from the defragmentation memory in
that same cycle and the later fragments in the cycles after it, one a cycle, before anything else
is issued. Each handle comes from the macro in the next cycle and joins the descriptor through
the same OR as a slot entry, with 0 in every cycle that did not read it. An immediate descriptor
of a reassembled MSDU, a duplicate or an old one, carries fragment 0 itself and is expanded in
the same way from its own context number. A reassembled MSDU has at least two fragments, so its
fragment 0 always begins an expansion.

In the ``defrag`` run the hole at SN 203 reaches the engine in cycle 0, and the walk decides SN
203 to 211 in one word in cycle 2. Each of SN 204 to 211 holds an MSDU of two fragments. A trace
of that run, taken outside the bench, gives this schedule:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Descriptor store
     - Defragmentation memory
     - ``desc_``
   * - 2
     - slot 203
     -
     -
   * - 3
     - slot 204
     -
     -
   * - 4
     -
     - SN 204, fragment 1
     - 203
   * - 5
     - slot 205
     -
     - 204, fragment 0
   * - 6
     -
     - SN 205, fragment 1
     - 204, fragment 1
   * - 7 to 18
     - slots 206 to 211 in odd cycles
     - fragment 1 of SN 206 to 211 in even cycles
     - one descriptor a cycle
   * - 19, 20
     -
     -
     - 211, fragments 0 and 1

The 17 descriptors leave in cycles 4 to 20, as they did when fragment 0 was read from the
defragmentation memory at the slot's issue, and against 51 cycles when each slot entry was read
first and its fragments followed through a two-cycle read register.

Host side
~~~~~~~~~

The AXI4-Lite channel registers run on ``lite_clk`` and the register file on ``core_clk``.
Because the clocks are related, the crossing uses no synchronizer. The core side samples a
lite-domain toggle register to know which core cycle ends on a lite edge, and it takes requests
and returns responses only in that cycle, so every path between the domains is a single-cycle
path of ``core_clk``. A write is accepted with address and data together. The response comes
in the first core cycle that ends on a lite edge after the request has been served, and the
interface specification (Registers) gives its edge for each kind of access. The write and read
holding registers load in every cycle in which ``axil_awready`` or ``axil_arready`` is high. A
ready is high only while its channel holds no transfer, so nothing reads the holding register in
that cycle.

The per-agreement counters live in a 256x32, eight words per agreement. Increments arrive at
most one per update slot, with releases added up per walk. Each increment is a read on port 1, an
add and a write on port 0, and a host read enters the same pipeline, so it returns every
increment before it and never reads an address in the cycle it is written (design-review finding
11). After a core reset a sweep clears all 256 words in 256 cycles, and agreement commands wait
until it ends. The nine global counters are flops.

A walk issues its moved, lost, timeout and released counts from a record that is queued only when
the walk ends. That can be long after its descriptors have left on ``desc_``, for example while a
store of its agreement in every slot keeps it open. A host read therefore waits until every walk
that was queued, running, being tallied or waiting in the record queue when the read came has
issued its counts. The engine gives the counters the number of such walks and a pulse when one
has issued its last count. Walks issue their counts in the order they were queued, so the read
takes that number when it arrives and counts it down, and walks queued after it do not hold it
up. The wait costs five flops in the counters.

Sizes and outline
-----------------

``AGREEMENTS`` in ``rtl/rro_pkg.sv`` is the sizing parameter (24 to 40). The descriptor banks
number ``ceil(AGREEMENTS / 8)``, and the counter memory holds eight counters per agreement up to
32 agreements and six above. Each agreement costs about 460 standard cells. At the planned 32 the
block synthesized to 40,233 cells. We set ``AGREEMENTS = 25``, the value nearest 36,000 that still
keeps four descriptor banks and so nine SRAMs, which gave 36,883 cells and 388,412 um2 with the
stock synthesis script. Timing needs the delay-mapping synthesis (two-input gates, no adder
map), which gives about 54,000 cells at the same setting, within the limit of 72,000. A lower
setting would cost the ninth SRAM, so 25 stays.

The update queue keeps its spilled words in 32 rows past the slots of D0 and D1 (Descriptor
store). Every bank holds ``ceil(AGREEMENTS x 64 / banks)`` slot rows, so the rows exist while
that figure plus 32 is at most 512. That holds from 25 to 30 agreements (four
banks) and from 33 to 37 (five). At 24, 31, 32 and 38 to 40 the queue keeps every word in flops
(``QUEUE_IN_BANKS`` low), and each of these sizes elaborates.

Synthesis keeps each unit as a module, so that its cells carry the unit's name into placement,
and it carries constants and unused outputs across the module boundaries (``SYNTH_OPT_HIER``).
Without that step a unit that registers a constant output of another unit keeps a flop for it.
At 25 agreements these are agreement bit 5, the upper bit of the frame kind and the reserved bits
of a slot entry, with the registers that copy them. The flattened RTL has none of them, and their
power-up values reach SRAM inputs. The step took the netlist from 10,460 to 10,312 flops.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - 6 (staging S0 and S1, descriptors D0 to D3)
     - 1,707,240
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - 3 (defragmentation F, bitmap B, counters C)
     - 572,138

Utilization is the standard-cell area of the synthesized netlist over the core area outside the
macros, and starts at 48%. Our synthesis ends with the scan replacement, so the synthesized
netlist is the scan-ready one, and every flop counts at the area of its scan twin
(``sdfxtp_1`` is 26.3 um2 against 20.0 um2 for ``dfxtp_1``). About 10,000 flops make this a 15%
difference, and sizing on the plain mapped netlist left every region near 68% at placement,
above the 60% that the ECO needs. The core is the macro area plus the cell area divided by 0.48.
The die is a 1.5:1 rectangle, wider than tall, with the core inset 10 um on each side, rounded
up to whole sites (0.46 um) and rows (2.72 um).

The outline was fixed at RTL freeze (commit ``bb892f8``) from the synthesized netlist of that
commit:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells, as mapped
     - 53,933 cells, 416,621 um2
   * - standard-cell area, scan-ready
     - 479,927 um2
   * - macro area
     - 2,279,368 um2
   * - core area, macros plus cells / 0.48
     - 3,279,216 um2 (3,279,535 um2 in whole rows and sites)
   * - core
     - 2,224.56 x 1,474.24 um
   * - die, core inset 10.12 x 10.88 um
     - 2,244.80 x 1,496.00 um (aspect 1.5005)

``frozen_core`` in ``flow/settings.yaml`` holds the core from here on, and the floorplan stage
only reports what the rule would give for a later netlist. ``make check-floorplan`` then checks
that the core is the frozen one and that a later netlist fills it to no more than 48.5%. The
netlist of ``1be2e21`` fills it to 46.3%, that of ``cd9a250`` and ``39030b3`` to 47.5%, and the
netlist of ``77b79d0``, whose update queue keeps its entry words in descriptor rows, to 45.4%
(453,928 um2). The outline stays the one fixed at freeze.

Floorplan
---------

The macros block met1 to met4, and signals may use only met1 to met4, so no signal crosses a
macro. The six 2 KB SRAMs stand in two rows along the north and south core edges, and the logic
and the three 1 KB SRAMs fill the band between the rows. Every SRAM turns the faces that it uses
toward the band, except the descriptor banks' write ports, which face a strip along the core
edge.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Lower-left corner (um)
   * - north
     - S0, D0, D1
     - S0 R0 (port 0 faces south), D0 and D1 MX (port 1 faces south, port 0 north)
     - S0 y 1,060.86, D0 and D1 y 1,053.96, x 50.14, 793.50, 1,536.40
   * - band
     - F, B, C
     - R0, both ports face the band
     - y 548.60, x 69.92, 609.96, 1,699.70
   * - south
     - S1, D2, D3
     - S1 MX (port 0 faces north), D2 and D3 R0 (port 1 faces north, port 0 south)
     - S1 y 18.96, D2 and D3 y 25.86, x 50.14, 793.50, 1,536.40

An SRAM's port 0 has its data, mask and two address pins on the R0 south face and the other
address, chip select, write enable and clock pins on the west side. Port 1 has its data, two
address pins and the clock on the north face, five address pins and chip select on the east
side, and two address pins (addr1[7] and addr1[8]) on the south face near the east corner. The
five east-side address pins lie within 100 um of the R0 south face. The staging banks use port 0
alone and turn it to the band. The descriptor banks read on port 1,
which the release rate and the BAR latency depend on, so they turn port 1 to the band. Their
write port faces the core edge. Writes are registered once beside the engine and once more per
bank, so a write can take a whole cycle to reach its bank along the channel and the strip.

A descriptor bank's read address therefore reaches it mostly through the channel east of it
(five pins about 320 um from the band) and the strip (two pins), and only two address pins and
the data look onto the band. The channel between D0 and D1 also carries the ``desc_`` pins and
D1's write nets and D0's seven read address nets, about 120 nets on 60 um. The channel between
D2 and D3 would have carried all 111 south pins beside D3's write nets and D2's read address,
about 164 nets against about 151 vertical tracks at 80%, so the AXI4-Lite read channels (50 pins)
leave by the channel between S1 and D2 instead, which leaves about 115 nets in each.

Each write strip is sized from its pin count. A descriptor bank's write face carries 38 pins
(32 data, 4 mask and 2 address) between 80 and 296 um from the bank's west edge, and the west
side carries the other 10 write pins within 185 um of the strip. The west channel is nearest, so
all 38 face nets turn west and cross the strip just east of that channel. met1 (0.34 um pitch)
and met3 (0.68 um pitch) give 4.41 horizontal tracks per um, and 3.53 at the global router's
80%, so 38 nets need 10.8 um. The strips are 14.6 um (north) and 15.0 um (south) high, which
leaves 13.6 um beside the 1 um halo, or 48 tracks. The strips hold no rows, so no cell pin or
followpin takes a track there, and the two port 1 pins on that face run east along the same
strip. Moving the descriptor banks 6.9 um toward the band keeps each top edge 0.8 um above a
multiple of 6.9 um and leaves the streets above and below F, B and C 106 to 108 um high. The
staging banks stay at the core edges, because their outer face carries only tied port 1 pins
and the clock pin clk1.

The band runs from y 442.4 to 1,054.0 um (612 um). F stands at the band's west end with a 60 um
channel on each side, B beside it, and C at the east end, so the band keeps an open block of
610 x 612 um between B and C. At placement the reorder engine fills the open block, the update
queue lies along the north street east of it by the ``hnd_`` pins, the counters sit by C, and the
parser, splitter, defragmentation and staging control crowd the streets around F and B, between
the PHY pins and the staging banks. Every complete update therefore runs the north street from
the update queue to the defragmentation unit and back to the engine: on the placement of the
two-port banks, 19 of its nets alone spilled 10.3 mm of route over D0. With F and C swapped, so
that the defragmentation unit stood by the update queue, the trial route doubled from 20,881 to
40,206 and the overflow spread over every SRAM, so F stays at the west end
(``route_6_two_ports``).

No unit is fenced. The write registers of each descriptor bank (the ``g_bank[b].bank_*``
registers and their clock gate) are moved after global placement into the 40 um of the band at
the mouth of the channel west of their bank, and legalized there. Left to the placer, they stood
at the strip end of the channels, and the buffer tree of the engine's write register fanned out
inside one channel and crossed D2 to reach the other. A placement region for them made the
global placer diverge (GPL-0304).

Every face in use has a pin keep-out of two rows (5.44 um) along its pin span, where the rows
are cut. Each met4 pin must drop through met3 to met2 outside the macro, and with
the 1 um halo alone a cell row stood against 80 such pins on a 2 KB bank's port 0 face.

The row macros leave 60 um between neighbours, and S0 and S1 stand 40 um off the west core edge,
so the west-side pins of port 0 (clock, chip select and write enable) look onto a channel at
least 40 um wide. The staging banks' strips are 7.7 and 8.1 um high and hold no cells either.
The port 1 pins of the staging banks face them and the channels between S0 and D0 and between S1
and D2. Their clock pin (clk1, on the outer face) stays on the clock, so that the timer sees every
macro clock pin clocked. Chip
select is tied high and the address low, with a tie cell for each pin as near to it as the rows
allow.

The macros first stood in three columns (S0, S1 and D3 west, F, B and C in the centre, D0 to D2
east) with two vertical logic strips between them. The strips could not hold their own wire
demand, and the global route overflowed by 63,558 after the tree even with a 100 um west strip.
With the rows at the core edges and every row SRAM's used face turned to the band, the trial
route fell from 44,814 to 19,518 and the route after the tree from 63,558 to 28,321
(``route_3_floorplan_trials``, ``route_4_rows``). It still overflowed, with the descriptor
banks on port 0 alone (``route_5_row_route``).

No region is planned above 60% cell density before the clock tree, because the ECO must later
upsize cells in place. The channels between row SRAMs carry the wires of the edge pins, so global
placement may fill them to half only. The band then holds nearly every cell, and the streets
around the west SRAMs of the band reach 60 to 64%, which is still open. The whole band stands
near 60%, so holding the streets lower only moves their cells into the open block, which holds the
timing paths, and the overflow after the tree more than doubled (``route_5_row_route``).

Pins follow the data flow: ``phy_`` west and ``msdu_`` and ``hnd_`` east, all in the band, and
``desc_`` north in the channel between D0 and D1. On the south edge, ``core_clk``, ``lite_clk``,
their resets, ``irq`` and the AXI4-Lite write channels (``axil_aw``, ``axil_w``, ``axil_b``) leave
between D2 and D3, and ``rx_clk``, its reset, the scan ports and the AXI4-Lite read channels
(``axil_ar``, ``axil_r``) between S1 and D2.

The floorplan is judged before the route by a cut budget (``make cut-budget``). Lines every
20 um across the core are cut into their free segments between the SRAMs, and each segment's
demand (the nets with pins on both sides, each counted once) is set against the global router's
own supply across it. On this floorplan the streets beside F and B, the channel between F and
B, the channel between D0 and D1 and the strip below D2 carry up to twice their supply, and the
open block between B and C stays under it (``cut_1_budget``). Three other floorplans were drawn
from that budget: F, B and C turned and stood at the band's ends, both staging banks in the north
row, and B beside C at the east end. Each rated worse on its worst segment, and each overflowed
more after the tree, so the floorplan above stays (``floorplan_1_candidates``). The turned SRAMs
kept the units compact, but at the east end they cover both channel mouths between D0 and D1 and
between D2 and D3 with streets of 66 um, and a turned SRAM's met4 face pins, which then lie across
met4's direction, did not route clean in any orientation (``floorplan_2_turned_sram``).

The power grid has met1 followpins, met4 vertical straps between the macros and met5
horizontal straps over the whole block, macros included, strapping the macros' met4 supply pins
(vccd1 and vssd1). The ends of the met5 straps at the west and east block edges are the supply
feed points, because the SoC's met5 grid continues them. The static drop must stay under 3% per
rail at the workload's power with 3 mW for each SRAM. The block is flat, so the whole 3% is its
own.

Timing budgets
--------------

At ss_100C_1v60 a core cycle of 13.333 ns loses 0.40 ns to setup uncertainty (3%), 0.66 to
0.74 ns to the scan flop's clock-to-output and 0.45 to 0.5 ns to its setup, and the 5% derate on
cells and nets takes about another 0.6 ns, which leaves about 11.1 ns of logic. The session-state update fits in it as
follows: the agreement index fans out to the 32:1 read of about 90 bits (about 2.5 ns with its
buffering), the 12-bit modular subtraction (about 2 ns), the compares with the window size and
2,048 (about 1 ns), the outcome decision (about 1.5 ns) and the write-back enables of the
addressed entry's clock gate (about 1.5 ns), about 8.5 ns in all.

The SRAMs register their inputs at the rising edge and deliver read data after the falling edge.
Their typical-only Liberty gives 0.38 to 0.53 ns from the falling edge, or about 0.6 ns with the
10% derate that a typical-only view takes. Read data is therefore valid about 7.3 ns into the
cycle, and once the flop's setup, the uncertainty and the derate are taken, about 4.9 ns are
left for logic before the next rising edge (an estimate, since it rests on the typical view). The bitmap data passes the bypass multiplexer before its first register. The
descriptor data comes from banks up to 1.8 mm apart (D0 and D1 in the north row, D2 and D3 in
the south row), and in the three-column floorplan, whose banks stood 1.7 mm apart, the wire
alone took up to 3.3 ns of that time at placement. It therefore passes only
the store's AND-OR, one OR and one multiplexer before the output registers, and no clock enable
depends on it. A fragment handle from F takes the same way, through an AND in the
defragmentation unit and the same OR. F's read address starts at registers. The slot is matched
with the defragmentation contexts from the stage register in the cycle after its issue, so the
address is the 18-bit key compare, the context multiplexer and the address multiplexer behind
flops, with margin for the wire from the sequencer to F. The match in the slot's issue cycle,
behind the walk's decision, gave F's address -2.15 ns at placement (``place_8_fragment_reads``).
The match also stops the issue in its cycle, so it reaches the descriptor banks' read enables and
the release queue's and immediate queue's clock gates, but only from registers.

Wires set the rest of the budget. A path that crosses the block spends 2 to 3 ns in wire buffers
after placement, so it starts and ends at a register. A decision that reaches every agreement
(the slot phase, a timeout counter restart) starts or ends at a single flop, and values that a
cycle-B decision needs from the table are registered in the cycle A before it. Sums and compares
on decision paths are written as prefix trees or as compares with registered values, because a
full-adder map turns an adder operator into a ripple chain.

The balanced tree clocks each clock gate well ahead of the registers behind it. On the row
floorplan the gates of the reorder engine stood about 2.7 ns ahead of the registers that decide
their enables (``route_4_rows``), so an enable has that much less time than a path between
registers, and no late decision may reach a gate. A register group whose load is decided late is
clocked in every cycle in which it may load and keeps its value through its data input (the hold
register, the bitmap read's owner and address, the walk's start registers, the sequencer's queue
slots and descriptor stage), and the decision itself reaches only a valid flag or a count. The
window-start gates of the agreement table are the exception. A window move and a follow are
decided in the cycle of their write, and keeping the 19 bits of every agreement through a
multiplexer would put the same decision, with a wider fan-out, on data inputs that are clocked
only a gate delay after the gate. Their enables therefore take the outcome of cycle A and the
walk's follow test, which is taken from registers (Reorder engine).

Port budgets are taken from the mean clock arrival at the port registers: PHY inputs 45% of
``rx_clk``, ``msdu_`` outputs 50% and ``hnd_`` inputs 45% of ``core_clk``, ``desc_`` 40%, and
AXI4-Lite 50% of ``lite_clk``. Every port is registered on the block side.

No clock gate takes an input port into its enable. A gate whose enable a port reaches is a
register on a port path, and it sits early in the clock tree, ahead of the registers it gates,
so it breaks the skew limit that sign-off sets for port registers. Where a port decides whether
a register loads, it does so at the register's data inputs (``msdu_tready`` at the splitter's
output register), or the register loads in every cycle in which the port could hand it something
(the receive FIFO entries, the handles and the AXI4-Lite holding registers). ``make
check-port-gates`` lists every clock gate that an input port reaches in the functional mode of
the synthesized netlist, and ``make check-port-gates-cases`` must see it list the AXI4-Lite read
gate once that gate's enable is moved onto ``axil_arvalid``.

Clock tree
----------

The tree builder gives every clock gate's net an H-tree of its own and builds the free registers'
tree beside them. The SRAM clock pins are taken off the tree while it is built and then joined to
the nearest leaf of their clock, because the builder would otherwise give them a macro tree of
their own and clock them well before the registers that read them. The builder's own balancing
does not agree with timing, and it takes ``clkbuf_16`` for nearly every buffer, so the stage
reworks the tree after it is built:

1. The builder's delay buffers are taken out.
2. A ``clkbuf_16`` at the ``core_clk`` pin drives the wire to the root, which lies 1,170 um away.
3. The tree is legalized, so that sizes and delays are judged at legal places.
4. Every tree buffer, from the leaves up, takes the smallest ``clkbuf`` whose loads see at most
   0.23 ns at ss_100C_1v60, about 150 ps at tt_025C_1v80.
5. A branch is a clock gate with its registers, or the free registers' tree below its top buffer.
   Every branch whose mean register arrival lies below its clock's 90th percentile gets a chain
   at its head, of ``clkdlybuf4s50_1`` for whole steps of 0.8 ns and ``clkbuf_2`` for the rest.

We plan the tree for an insertion of about 3 ns at ss_100C_1v60, a third of the area of a tree
of ``clkbuf_16``, under 0.25 m of clock wire, every clock pin within 150 ps of slew, port
registers within 0.25 ns of their clock's mean at ss_100C_1v60 and ff_n40C_1v95 at the tree, since
the route adds to it, and hold delay cells in the hundreds. On the placement of ``cd9a250`` the
reworked tree has 2,284 buffers (23,853 um2, against 45,332 um2 for the builder's), clocks the
``core_clk`` registers at 4.09 ns on average, spans 0.403 m and needs 769 hold cells
(``cts_2_tree_sizing``). On the netlist of ``77b79d0``, with 777 flops fewer, it has 2,611
buffers (22,883 um2), a target arrival of 4.14 ns, 0.330 m of clock wire and 795 hold cells
(``signoff_5_clean_checkout``). Its insertion and wire miss the plan because the gated groups are
spread: their nets span 0.263 m on the placement before any tree is built (``wire_1_by_class``).

Three clocks leave the builder with different depths. ``lite_clk`` shares every edge with
``core_clk`` at the pins, so it gets a chain of ``clkbuf_8`` after its port until both mean
register arrivals agree at the slow corner. ``rx_clk`` is asynchronous in functional mode, but in
shift mode the tester drives it in phase with ``core_clk``, and the functional paths into the
FIFO and reset synchronizers, whose first stages are on no scan chain, are then timed for hold
between the two domains. Its tree is therefore lengthened the same way. Port budgets count from
each clock's own mean, so neither chain changes a functional check. The chain is built a few
buffers at a time, each round sized by the delay that the last round gave, and it stops within
half a buffer of the core mean.

Sign-off holds the port registers of each clock within 3% of its period or 0.5 ns of their mean
at every corner, which is 0.5 ns for ``core_clk``, 0.8 ns for ``lite_clk`` and 0.75 ns for
``rx_clk``. After the balancing, the registers that an input port reaches or that reach an output port are grouped by
the branch they hang from: the output of the clock gate above them, or their leaf net if they have
none. A branch whose port registers sit more than 0.25 ns early is lengthened by one
``clkbuf_8`` for every 0.25 ns, and the measure is taken once more. A gated branch takes the
buffers at its head, which moves the rest of the branch with it. An ungated register's own clock
net can be a net of the register tree that also drives tree buffers across the block, so there
only the port registers move behind the new buffers, which stand at their centre. The release sequencer's output stage, whose 50 port registers stood 0.94 ns
early, is the main case. Late branches are left as they are, so a port register that the route
makes late still shows (``cts_1_port_registers``).

Hold is repaired at the fast corner in the functional mode after the tree, and then once more
under the shift constraints in a session of its own (``make shift_hold``), because OpenSTA cannot
take back the functional constraints' false paths between the domains. The global route's stage
reports functional timing again before it starts.

Scan
----

Every flop becomes a scan flop after synthesis. A plain flop takes its scan twin (dfxtp becomes
sdfxtp, dfrtp becomes sdfrtp), and a scan flop with five inputs is taken at drive 2, because
sdfrtp_1 and sdfstp_1 are in the kit update's banned class. The swap keeps each instance's name,
connections and placement, so it can run on the synthesized netlist or on any database.

The chains are stitched after global placement and before legalization, once every flop has a
location. We cut the scan flops into eight vertical slices of equal flop count, west to east, and
each slice becomes one chain on the scan port pair of the same rank from the west. Inside its slice
a chain climbs the west half in bands two rows tall, sweeping east and west in turn, and comes back
down the east half. It therefore starts and ends near the south edge, where the scan pins are.

A flop's clock domain is the clock port that its clock pin reaches through buffers and clock gates.
The flops of a slice that run on ``lite_clk`` or ``rx_clk`` stay together as one run for each
domain, inserted where the chain passes nearest to them but never at either end, so every chain
starts and ends on a ``core_clk`` flop. The scan ports are timed against ``core_clk`` in both modes
for that reason. A lockup latch (sky130_fd_sc_hd__dlxtn_1) is placed at every change of domain.
Its ``GATE_N`` takes the launching flop's clock, so it opens while that clock is low and holds the
bit across the rising edge. The capturing flop then takes the bit of the previous shift cycle
whatever the skew between the two clock trees, which gives the crossing half a shift period of hold
margin. A latch is a real load in functional mode, and the crossing check lets a synchronizer's
first stage, or a flop that a reset port clears directly, feed only its next stage. A run therefore
ends on another flop, and a latch never takes its bit from one of those. Synthesis maps no
falling-edge flop, and the stitch stops with an error if one appears.

Each ``sync_2ff`` instance, found by its module in the synthesized netlist, is stitched as a pair:
the first stage and then its own second stage. A first stage never ends a chain, and its output
reaches no flop other than its second stage, in either mode. The RTL ties ``scan_out`` low through
a buffer from a tie cell. The stitch moves the buffer's input onto the end of the chain and removes
the tie cell. The long nets to the scan ports then get buffers like any other net, and the chain
order is written to ``scan_chains.txt`` in the build folder, one line for each flop or latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Flops off ``core_clk``
   * - 0
     - 1,249
     - 2
     - 612 ``rx_clk``
   * - 1
     - 1,249
     - 0
     - none
   * - 2
     - 1,249
     - 4
     - 23 ``lite_clk``, 2 ``rx_clk``
   * - 3
     - 1,249
     - 2
     - 68 ``lite_clk``
   * - 4
     - 1,248
     - 4
     - 20 ``lite_clk``, 1 ``rx_clk``
   * - 5
     - 1,249
     - 2
     - 9 ``rx_clk``
   * - 6
     - 1,249
     - 0
     - none
   * - 7
     - 1,249
     - 0
     - none

The table is the first stitched placement: 9,991 scan flops (9,256 on ``core_clk``, 624 on
``rx_clk`` and 111 on ``lite_clk``) and 14 lockup latches. The lengths lie within 0.1% of each
other.

Two checks cover the chains. The floorplan check follows every chain on the placed database from
``scan_in`` to ``scan_out`` through buffers. It requires every scan flop to be on a chain, eight
chains within 5% of each other, exactly one latch of the launching clock at each change of domain
and none elsewhere, no latch behind a synchronizer or reset stage, ``core_clk`` flops at both ends, each synchronizer's first stage followed by its
own second stage, every scan enable on ``scan_en`` and the test enable of every clock gate on
``test_mode``. The scan shift simulation (``make scan-shift``) runs the netlist in Icarus with the
kit's cell models, with ``scan_en`` and ``test_mode`` at 1, the resets released and all three clocks
driven in phase at 40 ns. It shifts twice the longest chain plus 16 random bits into every chain,
compares each ``scan_out`` bit with the bit that entered one chain length earlier, and once the
chains are full compares every flop with the order of the chain file every 32 cycles. A single
comparison at the end would miss a few flops out of order about as often as their bits agree. Both checks have a bad case in which flop 600 of chain 3
is left out, and ``make scan-shift-cases`` and ``make check-floorplan-cases`` must see them fail.

The four-state check (``make four-state``) runs a netlist in Icarus from flops and memories that
start unknown. It resets all three domains together for 32 ``lite_clk`` periods and runs 400 core
cycles, and in three more cases it then resets one domain alone for the same length and runs 400
core cycles again. The control outputs (``phy_ready``, ``msdu_tvalid``, ``msdu_tlast``,
``hnd_ready``, ``desc_tvalid``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_arready``, ``axil_rvalid`` and ``irq``) must be 0 or 1 at every falling edge of every clock
from the end of the first reset on. Its bad case (``make four-state-cases``) gives the interrupt flop
no reset, and ``irq`` must then be unknown from the first sample on. The deferral registers of the
core reset in ``reset_ctrl`` have no reset of their own. With all three raw resets low the bridge
sets them directly, so they settle in a reset of all three domains even from an unknown start,
and the check passes on the synthesized netlist and on the stitched placement of commit
``55697c4``.

Verification
------------

Two Murphi models were run before the reorder engine's RTL (``make model``, outside CI). The
message model checks the block-ack receive protocol with two agreements, eight SNs, windows of one
and two, three handles and a two-entry queue. It found that ``hnd_ready`` must stay high while any
entry awaits a handle (a full queue otherwise deadlocks), that a BAR with a starting number behind
the window start must change nothing, that a move putting the window start 2,048 or more past the
release head must wait, and that teardown and set-up must wait until the agreement's stores and
flushes have left. The pipeline model checks the update slot cycle by cycle with its bitmap, clear
masks, bypass and descriptor banks. Every descriptor write passes the write register and its
bank's register before the macro takes it, and release reads use port 1 in their issue cycle. A
release read must return the slot's last write, through the bypass from the write register or
from the macro, and a read that meets its bank register's write of the same row at one edge is
an error, because the macro leaves that read undefined. With the two-cycle case left out of the
bypass the model finds such a read in 82 states, and with the one-cycle case left out a read that
misses the slot's last write. It leaves out teardown and set-up, the generation number,
defragmented slots, the rates and the descriptor traffic of other agreements. Their slots share
the model's banks and ports but never an address, because slots map one to one onto bank and
row, and their writes take the write register only in cycles B that store nothing of the
model's. Each finding is a bench scenario, and the review table names the run. With either case
left out of the RTL's bypass, the ``window``, ``backpressure`` and ``random_mix`` runs fail.

The pipeline model also holds the case of a slot written again after its release. Take window
size 1 at WS 0 with ``desc_tready`` low and the output queue full. SN 0 is stored and released
in order, but its descriptor cannot be read yet. SN 64 then moves the window to itself and
falls in the same slot and bitmap bit. Its move and walk go on at once, while its store and
descriptor write wait until SN 0's slot has been read, so the old walk's clear, the deferred
store and the new walk's reads must come in that order. In the model the agreement of window one
also gets SNs one slot span past its window start (and one less) while their slot still holds a
stored descriptor. Descriptors of one agreement must leave in SN order, and a frame stored at the
window start must leave ``IN_ORDER``. The model finds no error, and a witness invariant run
outside ``make model`` shows that it reaches the held move in 484 states. With the release
queue left out of that agreement's store test the model finds the overwrite in 7,083 states,
while the model without these offers passes it. One case is left out of the status check. The
model's timeout walk takes a frame that is stored at the window start just after a timeout of
its agreement has been queued into its own run, with ``FLUSH_TIMEOUT``. In the RTL the timeout
walk finds that frame at its start and releases it and its run ``IN_ORDER`` with no timeout, which
is the order with the frame first (``test=window``). The model explores 6.3 million states in about 2.5 minutes on three
threads, or 3.5 minutes on the two that ``make model`` takes by default.

The ``backpressure`` run drives the same case at the ports in 66 trials: window sizes 1, 2, 4,
16 and 64, two other agreements storing SNs of the same bank around the second update, a BAR to
the new SN before it, or a BAR, a timeout or an in-order arrival that releases it later.
``desc_tready`` rises a set number of cycles after the first or second handle. A trace of the
run, outside the bench, puts that rise from 31 cycles before to 17 cycles after the second
update reaches the engine, in steps of one cycle from four before on. The store waited in the
54 trials whose rise came at most two cycles before, and the new walk read the slot 1 to 29
cycles after its write, in 13 of them in the next cycle through the bypass. No trial reads it
two cycles after the write, which is the bypass case of the bank register.

The descriptor store's assertion ``one_write_in_flight`` is part of its RTL, and synthesis reads
the RTL without assertions. On a copy of the RTL whose write valid was held a second cycle,
made outside the repository, it stopped ``test=window`` at 6,967 ns with its message.

The Python reference model (``model/rro_model.py``) works at the ports, in FCS-verdict order, and
generates the expected results of every bench run. The testbench drives all three clocks and
plays PHY, buffer manager, host and AXI4-Lite master. Its runs are listed in the review table.
The model has no cycle timing, so a run only asks for an outcome that the order of verdicts
decides. For example, the defrag run exhausts the contexts with eight completed MSDUs held
behind a hole, and checks the ninth fragment 0 before the hole is filled, because a context is
freed only when its MSDU has been read out.

Timing is judged at the ports, and only for the three figures of the interface specification.
The model numbers every release, and the case builder marks the descriptors of each release that
is back to back, so the testbench times a release without knowing how the walks run. Every run
prints its slowest back-to-back release as its release figure, and the workload run also fails
when its update figure exceeds two cycles. The workload has two handle runs. The second starts
while a BAR release of 40 held MPDUs is still leaving, so its walks start from the engine's queue
rather than beside their stores. Its first two descriptors leave one cycle apart, which gives it
a figure of 1.97. Because a burst at the start can hide a slot lost later, the run also fails when
any part of a handle run is slower than two cycles per update, that is when descriptor j of the
run leaves more than 2 (j - i) cycles after descriptor i.

Coverage and mutants are taken over all twelve runs. Two case arms that no input reaches are
excluded in the sign-off configuration with their reasons. The remaining uncovered branches are
races of the register path (a lite reset in the few core cycles of a table read, a write and a
read waiting together, which the bench's one-access master never issues), the ``test_mode``
reset multiplexers, which functional runs hold at 0, and a few deep states of the release walk
and the defragmentation walk.

Some mutants of the draw are hard to reach, and three of them needed steps of their own. One
sets the first-bit flag of a bitmap word whose bit 0 is clear (agreement 6, word 0, in the
current draw). A walk of that agreement whose run ends at SN 63 of a 64-SN block then moves into
the next block, finds bit 0 clear and stops one decision later. That costs nothing while the walk
starts beside its store, because its first decision falls in a cycle A and the walk needs the
cycle B after it anyway. A walk that starts from the queue reads its first word in its start
cycle and decides in the next cycle B, before the other word has arrived. The moved decision then
waits a cycle and the walk leaves one slot late. In the second handle run of the workload,
agreement 6's walk of SN 63 starts from the queue, and the mutant takes the run from 61 to 63
cycles, with descriptors 2 to 16 of the run 30 cycles apart.

Another holds the sequencer's register of a stored reassembled MSDU at 1. Plain slot entries
carry context 0, so context 0 then counts as stored for good, and a plain slot with the agreement
and SN of context 0's last key is expanded, with fragments 1 and later from the defragmentation
memory.
The defrag run ends with such a slot. Fragment 0 of an SN opens context 0, the next SN gives it
up, and the SN then arrives unfragmented. A third loads agreement 9's release head in cycle A as
well, from the table's write port, which carries a staged set-up register there, so a host read
in the next cycle B returns that register's low twelve bits. The backpressure run polls the agreement's
``AGR_STATUS`` while thirty in-order MPDUs keep its walk running, and every read must lie
between the heads before and after them and never go back.

One survivor is equivalent. It lets slot 3 of the walk queue follow a walk that is no longer
active, which loads that entry's release head with the walk's pointer in a cycle B. With no walk
active, no decision or probe reset moves the pointer, so it holds the head that the last walk
wrote back, and a start reloads it only at the end of the cycle that pops the queue. A cycle B
with no walk and four queued entries comes only right after a walk has left in the cycle B before
while the head entry belongs to the same agreement, since otherwise that entry would have started.
Every queued entry of that agreement then holds the walk's last head. Entries queued during the
walk followed it in every cycle B, the one in which it left included. An entry pushed when the
walk gave way took that head, and one pushed in the cycle A between took it from the table, which
the walk wrote in the same cycle B. No teardown or set-up of the agreement fits in between.
Holding both bitmap words changed the walk's words and masks but not its pointer, the queue or the
head write-back, so the argument still holds. Sign-off's proof does not finish for this mutant, so
it stays a survivor.

The second survivor, in control, is equivalent as well. It holds the first term of the walk's
``current_missing`` at 0, so the walk's cycle-B read always goes to the word that the pointer is
not in. The walk never needs the other choice, because in every cycle B of a walk the pointer's
word is already held or is arriving. A walk gets its first word from its start, not from this read.
A queued start in cycle B reads the word of its release head, or takes that word from the store of
the same cycle and reads the other one, and the data arrives in the next cycle A. A direct start
for a BAR reads the word that its walk begins in (the next one when ``skip_first`` is set) in its
own cycle A, and the data arrives in the cycle B after it, which is the arriving case of
``current_missing``. From then on every cycle B of the walk reads the other word until it is held,
and a word stays held until the walk leaves. The pointer changes word only by a decision, which
needs the pointer's word. A decision into the other word waits for that word, except the stop at
the end of a run of stored SNs and the timeout probe's step to the next block. Such a step comes
either in a cycle B, which reads the missing word at the same time, or in a cycle A, by which time
the cycle B before has read it, so the word is in place by the next cycle B. A flush that passes
over a block and a teardown's move to its target 64 past the head stay in the same word, and a
timeout probe that starts again goes back to a block that it has read already. With no walk active
``walk_read`` is low, and the mutant only moves bit 0 of the bitmap's port-1 address in cycles B in
which that port is not enabled. In functional mode that address reaches no register either, because
the read address register is clocked only while an update, a walk or a queued walk is present, and
a cycle B with no walk but a queued one starts that walk with its own address. The macro ignores an
address while its port is off, so no output of the block changes. Sign-off sets such a change aside
by rule as a RAM's pins while idle, but on the current RTL its analysis does not finish within its
time limit, so the mutant stays a survivor.

We checked the invariant (no cycle B of an active walk with ``current_missing`` set) by k-induction
with SymbiYosys on a copy of the engine made outside the repository. Every input of the engine,
``test_enable`` and the reset included, and the bitmap's read data were left free, and each clock
gate was written as the enable of its registers. The proof passed at a depth of six cycles. On a
copy whose direct start read the other word it found a counterexample at step five. A probe on a
copy of the RTL, also outside the repository, saw ``current_missing`` set in none of the 14,250
cycles B in which a walk went on, over the twelve bench runs.

Sign-off and the kit update
---------------------------

The frozen block is signed off as ``faience_rro``, flat, in both modes at three corners. After
freeze, the kit update makes every drive-0 and drive-1 cell with five or more input pins and the
dlymetal6s family do-not-use, and raises met1 to met3 capacitance by 12% in the technology LEF and
the extraction rules. The update is applied by ``make kit`` into the build folder (below), and the ECO on the
routed database is signed off as ``faience_rro_eco`` with the same limits. The frozen flow does
not apply the update's list, but the synthesized netlist is held below 5% of standard cells in the
changes that the ECO will need, counting each a222oi_1 twice because it has no larger drive and
must be rebuilt from two cells (``scripts/banned_cells.py``).

Kit update
~~~~~~~~~~

``make kit`` runs ``scripts/kit_update.py``, which writes the updated kit into ``build/kit/``
from the installed files and changes none of them. Its stamp holds the script and every input
file, so the folder is written again whenever one of them changes. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dont_use.txt``
     - the banned cells, one a line
   * - ``dont_use.tcl``
     - the same cells as the Tcl list ``::kit_dont_use``
   * - ``sky130_fd_sc_hd.tlef``
     - the technology LEF that the flow and sign-off read, with ``CAPACITANCE CPERSQDIST`` and
       ``EDGECAPACITANCE`` of met1, met2 and met3 raised 12%
   * - ``rules.openrcx.sky130A.min.calibre`` and the ``nom`` and ``max`` rules
     - the OpenRCX rules of each corner, with met1 to met3 capacitance raised 12%

A cell is banned if its name ends in drive ``_0`` or ``_1`` and its Liberty cell has five or
more input pins, or if it is one of the dlymetal6s delay cells. The script counts the pins in
the Liberty of tt_025C_1v80, and stops unless ss_100C_1v60 and ff_n40C_1v95 give the same list.
All three give 36 cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Examples
   * - AND-OR and OR-AND gates
     - 23
     - a2111o_1, a2111oi_0, a221oi_1, a222oi_1, o2111ai_1, o311ai_0
   * - 4-to-1 multiplexer
     - 1
     - mux4_1
   * - scan flops
     - 9
     - sdfrtp_1, sdfstp_1, sdfbbp_1, sedfxtp_1
   * - delay cells
     - 3
     - dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1

``scripts/banned_cells.py --dont-use build/kit/dont_use.txt`` counts them in a netlist. The
routed netlist of ``c028cf7`` has 766 instances of 17 of these masters among 59,198 standard
cells (1.29%), 336 of them a221oi_1, and no banned scan flop.

Each raised figure is written with every digit of the product, so it is exactly 1.12 times the
installed one, and every other byte of the file stays as installed. For example, the met1
``EDGECAPACITANCE`` of 40.567E-6 becomes 45.43504E-6.

The rules number li1 as metal 1, so met1 to met3 are metals 2 to 4 there. A row of a table
gives the distance to the neighbour, the coupling to it, the capacitance to the planes above and
below (area and fringe together) and the resistance, all per micron of wire. We raise the
coupling and the ground figure of every ``OVER``, ``UNDER``, ``OVER n UNDER m`` and ``DIAGUNDER``
table whose wire is metal 2, 3 or 4, whatever layer its plane or diagonal neighbour lies on,
because the update gives the capacitance per unit length of a met1 to met3 wire, as the LEF's
figures of each layer do. The tables of an li1, met4 or met5 wire stay as installed, even where
their plane is met1 to met3, so that a met4 wire has the same capacitance in the rules as in the
LEF. The ``RESOVER`` tables and every resistance figure stay too. In each of the three rule sets
899 figures move (282 on met1, 315 on met2 and 302 on met3), and the zeros stay zero. For
example, the first row of ``Metal 2 OVER 0`` in the max rules (met1 over the substrate, 0.14 um
apart) goes from coupling 9.88048e-05 and ground 1.0111e-05 pF/um to 1.10661376e-04 and
1.132432e-05, with its resistance of 0.000832338 unchanged.

With ``KIT_DIR=build/kit`` the stages read the kit's technology LEF, take their layer RC and
their extraction from its rules, and keep its cells out of every repair. The kit's files then
enter every stage's stamp. Two things stay as installed. The stages before the clock tree take
their RC from the platform's ``setRC.tcl``, and a stage that opens a database keeps the LEF
figures that the database was made with. The layer RC that the later stages set, as ``make
kit-test`` printed it (pF/um, resistance unchanged):

.. list-table::
   :header-rows: 1

   * - Layer
     - ss_100C_1v60, installed
     - ss_100C_1v60, kit
     - ff_n40C_1v95, installed
     - ff_n40C_1v95, kit
   * - met1
     - 2.3165e-04
     - 2.5944e-04
     - 1.1175e-04
     - 1.2516e-04
   * - met2
     - 1.7848e-04
     - 1.9990e-04
     - 8.6297e-05
     - 9.6653e-05
   * - met3
     - 2.5244e-04
     - 2.8273e-04
     - 1.2128e-04
     - 1.3584e-04
   * - met4
     - 1.9341e-04
     - 1.9341e-04
     - 9.6203e-05
     - 9.6203e-05
   * - met5
     - 2.3685e-04
     - 2.3685e-04
     - 1.2151e-04
     - 1.2151e-04

``make kit-test`` holds every output to its input. ``tests/kit_update_test.py`` reads the
Liberty group by group and applies the rule itself, and compares the LEF and the rules line by
line, with every figure that must move at 1.12 times within half a unit of its last printed
digit and every other figure and character unchanged. It then writes two bad copies of the kit
under ``build/kit_cases/`` and must see each fail for its own fault: rules with met2 as
installed (945 figures off, 315 in each rule set), and a list without a2111o_1.
``tests/kit_layer_rc.tcl`` compares, in one OpenROAD session, the layer RC of the installed
rules and of the kit's at both corners, and the LEF figures of li1 to met5. It must pass on the
kit and fail on met2 alone, at both corners, on the copy with met2 as installed.

Kit-update ECO
~~~~~~~~~~~~~~

The ECO starts from the frozen routed database (``build/final.odb``) and changes neither the
RTL nor the frozen scripts, so ``make`` still rebuilds that database. ``make eco`` runs it in
``build/eco/`` on the kit of ``make kit``, and only these stages are given ``KIT_DIR``. The
route, fill and final stages are the frozen flow's own, run in the ECO's folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``eco_extract``
     - extracts the frozen database with the kit's max and min rules and reports its slack,
       slew and capacitance misses on the kit; writes no database, because extraction drops the
       router's patches
   * - ``eco``
     - reads the frozen database with the kit's layer RC and those parasitics, removes the
       fillers, replaces every banned instance, repairs slew, capacitance, setup and hold,
       legalizes, takes the wires off every net whose pins changed or moved, and routes those
       nets globally
   * - ``route``, ``fill``, ``final``
     - detailed route with antenna repair, fill, and the database, DEF, netlist and the SPEF of
       each corner, extracted with the kit's rules
   * - GDS
     - streamed from the ECO's DEF with the kit's technology LEF

The database keeps the technology LEF that it was made with, and OpenROAD cannot read a second
one over it, so the ``eco`` stage copies the kit LEF's resistance and capacitance of every layer
onto the database's own. A banned instance takes the lowest allowed drive of its own cell (for
example a221oi_1 becomes a221oi_2, a2111oi_0 becomes a2111oi_2, since a2111oi_1 is banned too).
The dlymetal6s cells have no allowed drive, so each becomes the allowed buffer nearest to it in
delay, and hold repair mends the difference:

.. list-table::
   :header-rows: 1

   * - Banned
     - Delay (ps)
     - Replacement
     - Delay (ps)
   * - dlymetal6s2s_1
     - 118
     - buf_2
     - 105
   * - dlymetal6s4s_1
     - 214
     - dlygate4sd1_1
     - 210
   * - dlymetal6s6s_1
     - 300
     - clkdlybuf4s25_1
     - 245

The delays are the mean of rise and fall at tt_025C_1v80 for a 0.05 ns input slew and a 3 fF
load, read from the kit's Liberty tables. a222oi_1 has no other drive at all. It keeps its name
as an a21oi_1 whose third input is a new a22o_1 of its first two pairs, which is two changes.
Repair then sizes, buffers and clones on the kit's parasitics. Nets that it leaves alone keep
their extracted parasitics, and the resizer estimates the ones it changes.

Legalization must not move the frozen placement, so every instance that is neither new nor
resized is locked while ``detailed_placement`` runs, and gets its own status back after it. New
and resized cells may move 100 um across and 30 um up or down (``eco.max_displacement`` in the
settings). Where one finds no gap among the locked cells, legalization is run again with
400 by 100 um.

The ECO may change at most 8% of the standard cells, counted in one way only. A standard cell
is an instance of a sky130_fd_sc_hd cell other than fill, decap, tap and antenna diode, none of
which carries logic. A change is a standard cell that the ECO adds, one that it removes, or one
whose cell (master) differs, each matched by instance name against the frozen database. A cell
that legalization moves but keeps its master is no change. The share is the number of changes
over the standard cells of the frozen database. On the routed database of ``c028cf7`` that is
59,198 cells, so the ECO may make 4,735 changes, and replacing its 766 banned instances makes
766. The ``eco`` stage prints the share after each step, and ``make check-eco`` judges it.

``make check-eco`` runs ``scripts/check_eco.py``, which reads both databases in
``openroad -python`` and compares them:

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - banned cells
     - no instance of a cell in the kit's ``dont_use.txt`` is left
   * - changed share
     - at most 8%, counted as above
   * - die area, core area
     - equal to the frozen ones
   * - pins
     - every port has the frozen direction, shapes, layers and placement status
   * - macros
     - every SRAM has the frozen master, location, orientation and placement status

``make check-eco-cases`` writes two bad copies of the ECO database under ``build/eco/cases/``
and must see each fail for its own fault and pass the other items: SRAM B one site (0.46 um) east
of its frozen place, and one a221oi_2 turned back into the banned a221oi_1.

The ECO is signed off as ``faience_rro_eco`` with the frozen limits, the kit's technology LEF
(``platform.lef``) and the kit's extraction rules for each corner. Its ``[frozen]`` table starts
from the frozen database and holds the ports, the logic, the clock tree, the pins and their
order, and the outline. Sign-off's own figures ``cells_added``, ``cells_removed`` and
``cells_resized`` over its ``placed_cells`` feed a second goal of at most 8%. Those placed cells
include antenna diodes, so that share can differ slightly from ours. ``make signoff`` builds the
frozen block and signs it off, then builds the ECO and runs ``check-eco`` and its cases, the
feed-point check, the four-state check and the scan shift simulation on the ECO's netlist, and
its sign-off.

RTL freeze
----------

The RTL was frozen at commit ``bb892f8``. From there on, a change to ``rtl/`` needs a reason from
a report, a review finding or a failing test, and its commit message gives that reason. The
synthesized netlist of the freeze has 1,281 instances in the banned class, 2.38% of standard
cells. Review finding 19 was open at freeze and will bring RTL changes with their reason: the
netlist needs about a quarter less wire to route in the frozen outline.
