Faience-RRO interface
=====================

Faience-RRO takes 802.11n PSDUs from the PHY, sends every MSDU to the chip's buffer manager,
takes back one head handle for each MPDU that produced MSDUs, and gives the host one 64-bit
descriptor for every handle, in sequence-number order within each block-ack agreement. This
page says what is seen at the ports and registers, with enough detail to verify the block from
it. The block is built with ``AGREEMENTS`` = 25, which ``PARAMS`` reports, and agreement
indices run from 0 to ``AGREEMENTS`` - 1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Relation
   * - ``core_clk``
     - 13.333 ns (75 MHz)
     - reference
   * - ``lite_clk``
     - 26.666 ns (37.5 MHz)
     - ``core_clk`` divided by two outside the block, rising edges aligned at the pins
   * - ``rx_clk``
     - 25.0 ns (40 MHz)
     - asynchronous to the other two

Each clock has its own active-low reset, ``core_rst_n``, ``lite_rst_n`` and ``rx_rst_n``. A
reset may be asserted at any time, alone or together with the others, and must be held low for
at least 32 ``lite_clk`` periods (853 ns). All three clocks must run while any reset is low.
A reset that is released earlier than that leaves the block in an undefined state.

No port accepts a transfer while the logic behind it is in reset. While a reset is in effect,
``phy_ready``, ``hnd_ready``, ``msdu_tvalid``, ``desc_tvalid`` and the AXI4-Lite ready and
valid outputs behave as the table says.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Seen at the ports
   * - ``rx_rst_n`` alone
     - ``phy_ready`` falls at once. The MPDU that was being received is dropped without a
       descriptor or counter. MPDUs whose FCS verdict came before the reset are delivered
       normally. ``phy_ready`` rises again a few cycles after ``rx_rst_n`` rises, once the core
       side has flushed the receive FIFO.
   * - ``lite_rst_n`` alone
     - Every AXI4-Lite ready and valid output falls at once and ``irq`` falls. A register
       access that was in progress is abandoned, with no response. Agreement state, counters
       and traffic are not affected, except by an ``AGR_CMD`` write that was already accepted.
       Such a command still takes full effect if it was the only access in progress, and
       otherwise takes full effect or none. ``IRQ_ENABLE`` and ``TICK`` keep their values,
       because they live in the core domain. The port accepts requests again a few ``lite_clk``
       cycles after ``lite_rst_n`` rises, or once such a command has taken effect if that is
       later.
   * - ``core_rst_n`` alone
     - ``phy_ready`` and the AXI4-Lite ready outputs fall within four cycles of their own
       clocks. Every AXI4-Lite request already accepted is answered with SLVERR (read data 0).
       Then the core logic resets: ``hnd_ready``, ``msdu_tvalid`` and ``desc_tvalid`` fall,
       every agreement becomes invalid, and all MPDUs, MSDUs, handles and descriptors in flight
       are lost. Counters read 0 afterwards. The other domains accept transfers again once the
       core has left reset.
   * - all together
     - ``phy_ready``, the AXI4-Lite outputs and ``irq`` fall at once. ``hnd_ready``,
       ``msdu_tvalid`` and ``desc_tvalid`` fall when the core logic resets, within eight core
       cycles, because the core first sees that the other domains are in reset. After release
       the block is as after power-up.

Handles that the buffer manager returned before a core reset and that had not yet been given
to the host are lost with it. The chip recovers them by resetting the buffer manager together
with the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``phy_valid``, ``phy_ready``
     - in, out
     - ``rx_clk``
     - word handshake
   * - ``phy_data[31:0]``
     - in
     - ``rx_clk``
     - PSDU bytes, first byte in bits 7:0
   * - ``phy_sop``, ``phy_eop``
     - in
     - ``rx_clk``
     - first and last word of a PSDU
   * - ``phy_bytes[1:0]``
     - in
     - ``rx_clk``
     - valid bytes in the ``phy_eop`` word, 0 means four
   * - ``phy_ampdu``
     - in
     - ``rx_clk``
     - with ``phy_sop``: the PSDU is an A-MPDU
   * - ``msdu_tvalid``, ``msdu_tready``, ``msdu_tdata[31:0]``, ``msdu_tkeep[3:0]``,
       ``msdu_tlast``, ``msdu_tuser``
     - out, in, out
     - ``core_clk``
     - AXI4-Stream of MSDUs to the buffer manager
   * - ``hnd_valid``, ``hnd_ready``, ``hnd_data[15:0]``
     - in, out, in
     - ``core_clk``
     - head handles from the buffer manager
   * - ``desc_tvalid``, ``desc_tready``, ``desc_tdata[63:0]``
     - out, in, out
     - ``core_clk``
     - AXI4-Stream of host descriptors
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``,
       ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``,
       ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
       ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``,
       ``axil_rresp[1:0]``
     - 
     - ``lite_clk``
     - AXI4-Lite slave
   * - ``irq``
     - out
     - ``lite_clk``
     - level interrupt
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - 
     - scan; both enables are 0 in functional operation

Receive interface
-----------------

A word moves when ``phy_valid`` and ``phy_ready`` are both high at a rising edge of
``rx_clk``. A PSDU starts with a word that has ``phy_sop`` set and ends with a word that has
``phy_eop`` set (both set for a one-word PSDU). ``phy_ampdu`` is read with ``phy_sop``. Words
outside a PSDU (no ``phy_sop`` seen since the last ``phy_eop``) are ignored. A ``phy_sop`` in
the middle of a PSDU ends the old PSDU without a verdict for its last MPDU and starts a new one.
In an A-MPDU, a ``phy_eop`` that comes inside an MPDU gives that MPDU an FCS error.

In an A-MPDU every MPDU follows a 4-byte delimiter on a 4-byte boundary.

.. list-table::
   :header-rows: 1

   * - Delimiter bits
     - Content
   * - 3:0
     - reserved, ignored
   * - 15:4
     - MPDU length in bytes
   * - 23:16
     - CRC-8 over bits 15:0, polynomial x^8+x^2+x+1, initial value 0xFF, result inverted;
       bit 0 enters first and the CRC's bit 7 lands in bit 16, so a padding delimiter of
       length 0 is 0x4E140000
   * - 31:24
     - signature 0x4E

A delimiter whose CRC-8 or signature is wrong counts a delimiter error, and the parser then
tries the next 4-byte word as a delimiter. Every word that fails counts, so resynchronizing
over five words counts five errors. A last word of fewer than four bytes where a delimiter is
expected also counts a delimiter error. A delimiter of length 0 is padding. An MPDU is
followed by padding to the next 4-byte boundary. A PSDU with ``phy_ampdu`` low holds one MPDU
that ends with the last valid byte of the ``phy_eop`` word.

The FCS is the IEEE 802.3 CRC-32 over the MPDU. Frames with a bad FCS count an FCS error and
leave no other trace. Frames with a good FCS count ``mpdu_ok`` and are then handled by type.
Data subtypes are decoded by subtype bit 3 (QoS control present) and bit 2 (no body), as IEEE
802.11 defines them. The block has no decryption and ignores the Protected Frame bit, so every
frame body is handled as plaintext.

.. list-table::
   :header-rows: 1

   * - Frame
     - Handling
   * - QoS data with a body
     - MSDUs on ``msdu_``, then one update for its agreement (TA, TID)
   * - QoS Null, QoS data with an empty body that is not an A-MSDU, or QoS data whose A-MSDU
       yields no MSDU
     - no MSDU, no handle; the update goes on and the descriptor has ``no_handle`` set
   * - other data frames (no QoS control)
     - MSDUs on ``msdu_``, no agreement: descriptor with status ``NO_AGREEMENT``
   * - basic or compressed BAR (control subtype 8)
     - window move of its agreement, no descriptor of its own
   * - management and other control frames, multi-TID BARs (BAR control bit 1), frames of type 3
       or of a protocol version other than 0, and MPDUs shorter than their MAC header (for a
       BAR, than its control fields)
     - dropped, counted as ``not_data_drop``

An MPDU longer than 4,096 bytes is dropped and counted as ``oversize_drop`` as soon as its
1,025th word arrives, and the rest of it is skipped. MPDUs of up to 4,095 bytes inside an
A-MPDU are delivered. The largest A-MSDU that the block accepts is 3,839 bytes.

MSDU stream
-----------

Each MSDU goes out as one AXI4-Stream packet: destination address (6 bytes), source address
(6 bytes), then the MSDU from its LLC header on. The first byte is in ``msdu_tdata[7:0]`` of
the first beat. ``msdu_tkeep`` is all ones except on the last beat, where it marks the low
bytes that are valid. ``msdu_tlast`` marks the last beat of an MSDU, and ``msdu_tuser`` is
high on that beat only when the MSDU is the last of its MPDU. MSDUs leave in FCS-verdict order
of their MPDUs and in subframe order within an A-MSDU.

For a frame that is not an A-MSDU the addresses come from the MAC header, as set by ToDS and
FromDS (DA is address 1 or 3, SA is address 2, 3 or 4). For an A-MSDU they come from each
subframe header, and the subframe's length field and padding are removed. A subframe of length
0 gives a packet of DA and SA alone. Padding after the last subframe is accepted. A subframe
whose length runs past the end of the frame body is malformed, and so are 1 to 13 bytes after
the last subframe. A malformed subframe and all later subframes of that MPDU are not sent, and
``malformed_amsdu`` is counted once. An A-MSDU body longer than 3,839 bytes is malformed as a
whole and gives no MSDU. If no subframe of the MPDU was sent, the MPDU yields no MSDU.

Head handles
------------

The buffer manager returns one 16-bit handle on ``hnd_`` for every MPDU that produced at least
one MSDU, in the order of those MPDUs, after the beat with ``msdu_tlast`` and ``msdu_tuser``
has been accepted. ``hnd_ready`` is high while at least one such MPDU is waiting for its handle.
It does not fall because the block is busy, so the buffer manager never waits on it once it has
a handle to return. Handle values are opaque to the block.

The block holds up to 32 MPDUs and BARs between their FCS verdict and the reorder engine, in
verdict order, including those that wait for their handles. While it holds 32, ``phy_ready``
stays low once the receive FIFO is full, and ``hnd_ready`` stays high.

Host descriptors
----------------

Every handle comes back to the host exactly once in a descriptor on ``desc_``. MPDUs without a
handle (QoS Null, no MSDU) also get a descriptor, with ``no_handle`` set and handle 0. A
descriptor moves when ``desc_tvalid`` and ``desc_tready`` are high at a rising edge of
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - handle
   * - 27:16
     - sequence number
   * - 31:28
     - fragment number
   * - 35:32
     - TID (0 for a frame without QoS control)
   * - 41:36
     - agreement index (0 when the status is ``NO_AGREEMENT``)
   * - 45:42
     - status
   * - 46
     - no_handle
   * - 47
     - more_frag: the MPDU's More Fragments bit; in the release of a reassembled MSDU it is
       set on all but the last fragment
   * - 48
     - amsdu: the MPDU carried an A-MSDU
   * - 63:49
     - 0

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - ``IN_ORDER``
     - released in order by the window
   * - 1
     - ``FLUSH_BAR``
     - released because a BAR moved the window past it
   * - 2
     - ``FLUSH_TIMEOUT``
     - released because a timeout moved the window past it
   * - 3
     - ``FLUSH_TEARDOWN``
     - released by teardown or by a new set-up of its agreement
   * - 4
     - ``FLUSH_ADVANCE``
     - released because a later SN past the window end moved the window past it
   * - 5
     - ``NO_AGREEMENT``
     - no valid agreement for (TA, TID), or the agreement was torn down or set up again
       since the MPDU was parsed
   * - 8
     - ``DISCARD_DUP``
     - duplicate of an MPDU already stored, or a repeated fragment number
   * - 9
     - ``DISCARD_OLD``
     - SN in the 2,048 behind the window start
   * - 10
     - ``DISCARD_NO_CTX``
     - fragment with no free defragmentation context
   * - 11
     - ``DISCARD_FRAG``
     - fragment of an MSDU that can no longer be completed

Within one agreement, descriptors of released MPDUs (status 0 to 4) leave in sequence-number
order. Discards (status 8 to 11) of an agreement may leave before descriptors of earlier
updates of the same agreement that are held or that a window move is still releasing, and in
any order among themselves. ``NO_AGREEMENT`` descriptors leave in FCS-verdict order among
themselves. The order between agreements, and between these three groups, is free.

Block-ack agreements
--------------------

An agreement holds a transmitter address (TA), a TID, a window start (WS), a window size of 1
to 64 and a timeout. Sequence numbers are 12 bits and all sums are modulo 4,096. For an MPDU
of the agreement with sequence number SN, let the offset be ``(SN - WS) mod 4096``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Outcome
   * - 0
     - stored; the MPDU and the run of stored MPDUs behind it are released (``IN_ORDER``), and
       WS moves to the first missing SN
   * - 1 to size - 1
     - stored and held, or ``DISCARD_DUP`` if that SN is already held
   * - size to 2,047
     - WS moves to SN - size + 1; held MPDUs before the new WS are released
       (``FLUSH_ADVANCE``), missing ones are skipped; the MPDU is stored, and if the new WS is
       held the run from it is released (``IN_ORDER``)
   * - 2,048 to 4,095
     - ``DISCARD_OLD``

A BAR for the agreement with starting sequence number SSN moves WS to SSN when SSN is ahead of
WS (offset 1 to 2,047), releasing held MPDUs before SSN with ``FLUSH_BAR``, and then the run of
held MPDUs from SSN with ``IN_ORDER``. A BAR with SSN at or behind WS changes nothing. The
timeout moves WS past the oldest hole: the held MPDUs up to the next missing SN after it are
released with ``FLUSH_TIMEOUT``. Teardown releases every held MPDU with ``FLUSH_TEARDOWN`` and
invalidates the agreement. Fragments are described below.

Example: size 64 at WS 0, SN 0 missing and SN 1 held. SN 65 arrives: WS moves to 2, SN 1 is
released with ``FLUSH_ADVANCE``, SN 65 is held. A BAR with SSN 100 then releases SN 65 with
``FLUSH_BAR`` and moves WS to 100.

The timeout counter of an agreement restarts at every window move and counts timeout ticks
only while the agreement holds at least one MPDU. When it reaches the agreement's timeout
(nonzero), the timeout move happens, ``IRQ_STATUS`` bit 5 is set and the agreement's
``timeout`` counter counts. A tick is ``TICK + 1`` core cycles.

The block takes one MPDU update every two core cycles from any mix of agreements, and it releases
one descriptor per core cycle whenever the release is back to back. A release (an in-order
arrival, a move past the window end, a BAR, a timeout or a teardown) is back to back when every
descriptor that it gives was stored before it took effect, apart from that of the MPDU that makes
the move, and ``desc_tready`` is high from then until its last descriptor has left. This holds
for every fragment of a defragmented MSDU and for held SNs with holes between them. Other
descriptors that leave in between, such as discards, take cycles of their own. For example, with
the window at SN 1 and SNs 4, 8 to 60 held, a BAR to SN 64 gives its 15 descriptors in 15
consecutive cycles, also while MPDUs of other agreements are stored one every two cycles.
Both rates hold together, whatever the agreements and SNs, except where an update waits as
described next.

An update whose SN lies 64 or more past its agreement's oldest unreleased SN waits until the
release of that slot has left, so a slot is never overwritten. Later updates wait behind it.

Two kinds of update wait for a release of their own agreement: a BAR or MPDU that would move the
window of an agreement whose timeout move is queued or running, and an MPDU whose SN is already
held by an agreement that has a release running or queued. Such an MPDU does not wait when a
missing SN lies between the window start and it within its 32-SN block (SN mod 32 counted from
the block's first SN, or from the window start if that lies in the same block), and no timeout
move of the agreement is queued or running. It then leaves as ``DISCARD_DUP`` at once, because no
release other than a timeout move passes a missing SN. Otherwise one waiting update at a time waits
aside, and updates of other agreements go on at the rate above. An update of its own agreement
waits behind it, and so does every update that arrives after that one. An MPDU whose SN stays
held leaves as ``DISCARD_DUP`` in a cycle that no other discard takes, once the release has
stopped short of it. Any other waiting update takes an update slot of its own after the release
has ended. A second waiting update, of another agreement, that arrives while the first still
waits, and a reassembled MSDU that must wait, hold up every later update until their own
release has ended. For example, with SN 1 to 40 and 42 to 60 held, an A-MPDU that carries SN 0
and a retry of SN 50 releases SN 0 to 40 while MPDUs of other agreements are still taken one
every two cycles, and the retry leaves as ``DISCARD_DUP`` at once, because SN 41 is missing.

Defragmentation
---------------

A fragment is an MPDU of an agreement with more_frag set or a nonzero fragment number. Eight
contexts each hold up to 16 fragments of one MSDU, keyed by agreement and SN. Fragment 0 opens a
context. Fragments must arrive in order. When the last fragment (more_frag clear) completes the
set, the MSDU takes the agreement's window like one MPDU and keeps its context until it is
released or discarded, and its release gives one descriptor
per fragment, in fragment order, all with the same SN, ``more_frag`` set on all but the last.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - fragment 0 with no free context
     - ``DISCARD_NO_CTX`` for it; later fragments of that MSDU get ``DISCARD_FRAG``
   * - a fragment number already held in the context
     - ``DISCARD_DUP`` for the new one
   * - a fragment of an SN whose completed MSDU still waits in the window
     - ``DISCARD_DUP`` for it, whatever its number
   * - a fragment out of order, or a new SN on the agreement with a context open
     - ``DISCARD_FRAG`` for every handle of the open context and for the out-of-order fragment;
       the context is freed (a new SN with fragment 0 then opens a context)
   * - fragment 15 with more_frag set
     - ``DISCARD_FRAG`` for it and for every handle of its context
   * - teardown of the agreement
     - ``DISCARD_FRAG`` for every handle of its open context

A new SN on the agreement is a QoS data MPDU with a body and another SN. A QoS Null or a BAR
leaves the context open, and so does an MPDU that is no fragment and carries the context's own
SN, which is handled like any other MPDU.

Fragments of frames without an agreement are not reassembled and come out as ``NO_AGREEMENT``
descriptors with their fragment number and ``more_frag``.

Registers
---------

The AXI4-Lite slave has 12-bit byte addresses and 32-bit registers, and the low two address
bits are ignored. Writes take effect only with ``axil_wstrb`` all ones. Reads of unmapped
addresses return 0 and writes to them are ignored, both with OKAY. Bits that hold no field read
0, and writes to them are ignored. SLVERR is returned only for requests cut short by a core
reset. ``IRQ_STATUS``, ``IRQ_ENABLE`` and the three staging registers reset to 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52524F01
   * - 0x004
     - ``PARAMS``
     - RO
     - [7:0] agreements, [11:8] descriptor banks, [15:12] defragmentation contexts,
       [19:16] counters per agreement
   * - 0x008
     - ``TICK``
     - RW
     - [15:0] core cycles per timeout tick minus one, reset value 1023
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0 FCS error, 1 delimiter error, 2 oversize drop, 3 malformed A-MSDU,
       4 no defragmentation context, 5 timeout, 6 no agreement; bits 0 to 4 and 6 are set by
       every event that the global counter of the same name counts
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - same bits; ``irq`` is high while any enabled status bit is set
   * - 0x020 to 0x040
     - global counters
     - RO
     - 0x020 fcs_error, 0x024 delimiter_error, 0x028 oversize_drop, 0x02C not_data_drop,
       0x030 malformed_amsdu, 0x034 no_context, 0x038 frag_lost, 0x03C no_agreement,
       0x040 mpdu_ok
   * - 0x100
     - ``AGR_TA_LO``
     - RW
     - TA bytes 0 to 3, byte 0 (first on air) in [7:0]
   * - 0x104
     - ``AGR_TA_HI``
     - RW
     - [15:0] TA bytes 4 and 5, [19:16] TID
   * - 0x108
     - ``AGR_CFG``
     - RW
     - [11:0] starting SN, [17:12] window size minus one, [31:20] timeout in ticks (0: none)
   * - 0x10C
     - ``AGR_CMD``
     - WO
     - [5:0] agreement index, [8] set-up, [9] teardown
   * - 0x400 + 16n
     - ``AGR_TA_LO`` of agreement n
     - RO
     - as 0x100
   * - 0x404 + 16n
     - ``AGR_TA_HI`` of agreement n
     - RO
     - as 0x104
   * - 0x408 + 16n
     - ``AGR_CFG`` of agreement n
     - RO
     - [11:0] current WS, [17:12] size minus one, [31:20] timeout
   * - 0x40C + 16n
     - ``AGR_STATUS`` of agreement n
     - RO
     - [0] valid, [4:1] generation, [27:16] oldest unreleased SN
   * - 0x800 + 32n + 4k
     - counter k of agreement n
     - RO
     - k: 0 stored, 1 duplicate, 2 old, 3 window moved past end, 4 BAR, 5 timeout,
       6 released, 7 lost (skipped holes); above 32 agreements counters 6 and 7 are not kept
       and read 0

A write to ``AGR_CMD`` with set-up takes TA, TID, starting SN, size and timeout from the three
staging registers. Set-up of a valid agreement first tears it down. The write's response
returns once the command has taken effect, and every MPDU whose FCS verdict comes after that
response is judged against the new state. MPDUs parsed before it and still in flight carry the
old generation and come out as ``NO_AGREEMENT``. A teardown, or a set-up of a valid agreement,
that finds MPDUs between their FCS verdict and the reorder engine marks them, and the eighth such
command counted from it holds its response until every marked MPDU has entered the engine. The
four-bit generation therefore never comes round to an MPDU parsed under it. Set-up clears the
agreement's held MPDUs and its timeout counter. Its event counters keep counting across teardown
and set-up, and only a core reset clears them. Two valid agreements must never have the same TA
and TID. A write with neither bit set, with both, or with an index at or above ``PARAMS`` [7:0]
does nothing. Until an agreement's first set-up after a core reset, its table views are undefined
except ``AGR_STATUS`` bits 4:0.

The per-agreement counters count as follows. ``stored`` counts MPDUs taken into the window,
``duplicate`` and ``old`` the MPDUs discarded as such (a repeated fragment number is not a
duplicate here), ``moved past end`` every move by an SN past the window end, ``BAR`` every BAR of
a valid agreement, ``timeout`` every timeout move, and ``released`` every window slot released
with status 0 to 4, teardown flushes included (a defragmented MSDU counts once, also when it is
discarded). ``lost`` counts the missing SNs inside the old window that a window move by an SN past
the end, a BAR or a timeout skips: for a move over a distance d that is min(d, size) minus the
MPDUs that the move releases. Teardown and set-up count no lost SNs.
The global ``frag_lost`` counts one for every ``DISCARD_FRAG`` descriptor, and ``no_agreement``
one for every ``NO_AGREEMENT`` descriptor. Global counters count an event when the block decides
it, so a ``DISCARD_FRAG`` or ``NO_AGREEMENT`` descriptor can leave ``desc_`` after its count, and
a BAR of no valid agreement sets no ``IRQ_STATUS`` bit.

Counters are 32 bits and wrap. A counter read returns every count caused by updates that
entered the reorder engine before the read, and global counters every event before the read.
Counters are 0 after a core reset.

The write and read channels share one request path into the register file, which serves one
request at a time. When a write and a read arrive at the same edge, the write is served first,
and after that the channels take turns. A request waits while one on the other channel is
served, an ``AGR_CMD`` write included. With nothing else in service, ``axil_bvalid`` or
``axil_rvalid`` is raised at the following ``lite_clk`` edge, and seen high at the edge after
it, by the count of edges after the handshake edge given here:

.. list-table::
   :header-rows: 1

   * - Access
     - Response raised at edge
   * - write of any register but ``AGR_CMD``, ``AGR_CMD`` that does nothing, read of ``ID``,
       ``PARAMS``, ``TICK``, ``IRQ_*``, the staging registers or an unmapped address
     - 1
   * - read of a counter, of ``AGR_CFG`` or of ``AGR_STATUS`` of an agreement
     - 3
   * - read of ``AGR_TA_LO`` or ``AGR_TA_HI`` of an agreement
     - 5
   * - ``AGR_CMD`` teardown of an invalid agreement
     - 2
   * - ``AGR_CMD`` set-up of an invalid agreement
     - 5
   * - ``AGR_CMD`` teardown or set-up of a valid agreement that holds nothing
     - 7, 8

An ``AGR_CMD`` write that must flush held MPDUs answers once their descriptors have left, so it
waits for ``desc_tready``. Table reads wait for timeout moves and commands in the engine. Under
update traffic a read of ``AGR_CFG`` or ``AGR_STATUS`` can be answered one edge later (edge 4),
and a read of ``AGR_TA_LO`` or ``AGR_TA_HI`` waits for an update slot that no update
takes, at most 16 slots (32 core cycles). A counter read waits for the counts of the release
walks that were open when it came and then for a core cycle in which the engine issues no
increment. The engine issues one in every cycle while it takes an update every two cycles and
each update also closes a release, so the counter read has no fixed bound.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host command and updates on one agreement
     - The command takes effect between two updates. Updates before it use the old state,
       updates after it the new state (an in-flight MPDU of the old generation becomes
       ``NO_AGREEMENT``).
   * - Counter read and increments of the same counter
     - The read returns every increment issued before it. Its response also waits for the
       counts of every release walk that was running or queued when it came, so it can be held
       up while such a walk waits for ``desc_tready``.
   * - BAR behind pending MPDUs of its agreement
     - The BAR takes effect after the MPDUs ahead of it in verdict order, including those
       still waiting for their handles.
   * - Teardown with MPDUs in flight
     - Held MPDUs leave with ``FLUSH_TEARDOWN`` before the response. MPDUs still in flight
       come out later as ``NO_AGREEMENT``. An open defragmentation context gives
       ``DISCARD_FRAG``.
   * - Release walk and timeout of one agreement
     - A timeout move waits until the agreement's running release has ended; the order of
       the two is fixed (release first).
   * - Timeout and updates of one agreement
     - The timeout move and each update take effect whole, one before the other, and the
       order between them is free.
   * - Register command and release or timeout
     - Release and timeout go first; the command waits, and its response is delayed.

Measured figures
----------------

The testbench measures three figures at the ports. All are counted in ``core_clk`` cycles.

``update_interval_cycles`` is measured while handles are offered back to back on ``hnd_``
over a mix of agreements, with ``desc_tready`` and ``msdu_tready`` high. The buffer manager
holds back the handles of at least 24 MPDUs of at least four agreements (no more than the 32
that the block can hold) and then offers them back to back. Each of these MPDUs gives its own
descriptor at once, because it is in order or a discard, or is released by an earlier MPDU of
the same run, and none of them waits aside as described under Block-ack agreements. The figure
is the number of core cycles from
the first to the last of their descriptors on ``desc_``, divided by the number of handles minus
one. It therefore counts the reorder engine's rate and not only the handshake, which takes a
handle every cycle while the update queue has room. Both ends of the span are descriptors, so
the latency from a handle to its descriptor (about six cycles) does not enter the figure.

``release_interval_cycles`` is taken over every back-to-back release of two or more descriptors
in a run (Block-ack agreements). For each one, the number of core cycles from its first to its
last descriptor is divided by the number of descriptors that left on ``desc_`` in that span,
other ones included, minus one. The figure is the largest of these.

``bar_latency_cycles`` is measured with no other traffic in the block. The BAR's FCS verdict
is taken at the third ``core_clk`` rising edge after the ``rx_clk`` edge that accepts the BAR's
last word, which is the receive crossing's worst case. The figure is the number of core cycles
from that edge to the first rising edge at which ``desc_tvalid`` is high with a descriptor that
the BAR released. The agreement's window start is missing, the SN after it is held, and the BAR's starting
sequence number lies past that held SN, so the BAR releases it first.
