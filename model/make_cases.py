#!/usr/bin/env python3
"""Writes tests/cases/<run>/ for every testbench run: program, PHY words and expected results."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames
import rro_model as rm
from case_builder import (AXI_BACKGROUND, AXI_MAY_FAIL, AXI_MUST_FAIL, CORE_PERIOD_PS, HANDLES_BURST, HANDLES_DELAY,
                          LITE_PERIOD_PS, OP_AXI_PENDING, OP_AXI_WAIT, OP_BAR_ARM, OP_DRAIN_CHECK, OP_FIGURES,
                          OP_POLL_START, OP_POLL_STOP, OP_WAIT_MPDUS, OP_WAIT_QUIET, READY_HIGH, READY_LOW,
                          READY_PERIODIC, READY_RANDOM, RESET_CORE, RESET_LITE, RESET_RX, TRIGGER_AXI_AR,
                          TRIGGER_AXI_AW, TRIGGER_PHY_WORD, Case, station)


class Stream:
    """Traffic of one block-ack agreement."""

    def __init__(self, case, index, station_number, tid, ssn, size, timeout=0):
        self.case = case
        self.index = index
        self.ta = station(station_number)
        self.tid = tid
        self.size = size
        self.next = ssn
        case.setup(index, self.ta, tid, ssn, size, timeout)

    def take(self, count=1):
        sn = self.next
        self.next = rm.sn_add(sn, count)
        return sn

    def data(self, sn, **options):
        return self.case.qos_data(self.ta, self.tid, sn, **options)

    def null(self, sn):
        return self.case.qos_null(self.ta, self.tid, sn)

    def bar(self, ssn):
        return self.case.bar(self.ta, self.tid, ssn)


def send_ampdu(case, subframes, **options):
    """Send an A-MPDU after checking that a word scan finds exactly the intended delimiters."""
    entries = [(m, {}) if isinstance(m, (bytes, bytearray)) else m for m in subframes]
    data, spans = frames.ampdu_layout(entries)
    intended = [span[0] for span, (_, flags) in zip(spans, entries)
                if not flags.get("bad_crc") and not flags.get("bad_signature")]
    found = frames.scan_ampdu(data)
    if found != intended:
        raise RuntimeError(f"{case.name}: the A-MPDU scan finds {found}, not {intended}; change the payload seed")
    return case.send(data, True, **options)


def send_single(case, frame, **options):
    return case.send(frame, False, **options)


def wait_mpdus(case):
    case.op(OP_WAIT_MPDUS, 0, len(case.msdu))


def check_all(case, streams, counters=True):
    for stream in streams:
        case.check_agreement(stream.index, counters)
    case.check_globals()


def sustained(case, streams, rounds, loss=0.1, drop=0.02, amsdu=0.2, plain=0.05, null=0.03, bars=True,
              body=(40, 200), per_stream=(1, 4), hold=False):
    """A-MPDUs over a mix of agreements with losses, retransmissions and the odd BAR."""
    rng = case.rng
    pending = {stream.index: [] for stream in streams}
    dropped = {stream.index: False for stream in streams}
    for _ in range(rounds):
        chosen = rng.sample(streams, min(len(streams), rng.randint(2, 4)))
        subframes = []
        for stream in chosen:
            retries = pending[stream.index]
            pending[stream.index] = []
            for sn in retries:
                subframes.append(stream.data(sn, retry=True, length=rng.randrange(*body)))
            for _ in range(rng.randint(*per_stream)):
                sn = stream.take()
                chance = rng.random()
                if chance < drop:
                    dropped[stream.index] = True
                    continue
                if chance < drop + loss:
                    pending[stream.index].append(sn)
                    continue
                if rng.random() < null:
                    subframes.append(stream.null(sn))
                elif rng.random() < amsdu:
                    parts = [rng.randrange(20, 120) for _ in range(rng.randint(2, 3))]
                    subframes.append(stream.data(sn, amsdu_parts=parts))
                else:
                    subframes.append(stream.data(sn, length=rng.randrange(*body)))
            if bars and dropped[stream.index] and rng.random() < 0.3:
                subframes.append(stream.bar(stream.next))
                dropped[stream.index] = False
                pending[stream.index] = []
        if rng.random() < plain:
            subframes.append(case.plain_data(station(0x300 + rng.randrange(4)), rng.randrange(4096)))
        if subframes:
            send_ampdu(case, subframes, gap=rng.randrange(1, 6), hold=hold)
    for stream in streams:
        for sn in pending[stream.index]:
            send_single(case, stream.data(sn, retry=True, length=rng.randrange(*body)))


def flush_with_bars(case, streams):
    frames_out = [stream.bar(stream.next) for stream in streams]
    send_ampdu(case, frames_out)


def one_bank_walk(case, releasing, writers, handles=HANDLES_DELAY):
    """A BAR walk over SNs 4, 8 to 60 of one 64-SN block, which share a descriptor bank, while the
    writers' MPDUs to that bank enter from held handles in every update slot."""
    # An SN equal to the window start releases only the run behind it, so the walk over slots 4 to 60
    # comes from a BAR queued right behind that SN.
    start = rm.sn_add(releasing.next, -releasing.next % 64)
    send_single(case, releasing.bar(start))
    send_ampdu(case, [releasing.data(rm.sn_add(start, 4 * k), length=16) for k in range(1, 16)])
    case.sync()
    case.hold_handles()
    subframes = [releasing.data(start, length=16), releasing.bar(rm.sn_add(start, 64))]
    for k in range(9):
        for writer in writers:
            offset = 1 + (start - writer.next - 1) % 4
            subframes.append(writer.data(rm.sn_add(writer.next, offset + 4 * k), length=16))
    send_ampdu(case, subframes, gap=0, hold=True)
    releasing.next = rm.sn_add(start, 64)
    wait_mpdus(case)
    case.cycles(200)
    case.release_updates(handles, 2, 6)
    case.sync()

    # the writers' descriptors, read back from the macro
    for writer in writers:
        send_single(case, writer.bar(rm.sn_add(writer.next, 40)))
        writer.next = rm.sn_add(writer.next, 40)
    case.sync()


def handle_run(case, chosen, release=None):
    """Four in-order MPDUs of each chosen agreement, around a 64-SN boundary, with their handles held.
    A given release frame goes first, while desc_tready is low, so that it is still leaving when the
    handles come back."""
    # Each agreement releases the first SN of a bitmap word and then starts the run two SNs before
    # the next 64-SN block, so every walk of the run that ends on a word boundary must still keep up
    # with one update a slot.
    for stream in chosen:
        block = rm.sn_add(stream.next, 64 - stream.next % 64)
        send_single(case, stream.bar(rm.sn_add(block, 32)))
        send_single(case, stream.data(rm.sn_add(block, 32), length=16))
        send_single(case, stream.bar(rm.sn_add(block, 62)))
        stream.next = rm.sn_add(block, 62)
    case.sync()
    if release is not None:
        case.desc_ready(READY_LOW)
        send_single(case, release)
    case.hold_handles()
    for _ in range(2):
        subframes = []
        for _ in range(2):
            for stream in chosen:
                subframes.append(stream.data(stream.take(), length=16))
        send_ampdu(case, subframes, gap=1, hold=True)
    wait_mpdus(case)
    case.cycles(200)


def held_in_ampdus(case, subframes):
    """MPDUs sent in A-MPDUs of six with their handles held."""
    case.hold_handles()
    for start in range(0, len(subframes), 6):
        send_ampdu(case, subframes[start:start + 6], gap=1, hold=True)
    wait_mpdus(case)


def rewritten_slot(case, stream, others, second="", prefill=4, gap=0, anchor=2, delay=0):
    """SN 64 past an in-order SN takes its descriptor slot while the in-order one still waits on
    the host: desc_tready is low and the prefill fills the output queue. desc_tready rises delay
    cycles after the handle of the first update (anchor 1) or of the second (anchor 2). With
    size 1 the second update moves the window onto itself, and with "bar_first" a BAR moves it
    there first. Otherwise the second is held, and a BAR, a timeout or an in-order arrival
    releases it. The other agreements store SNs of the same bank around it, and BARs behind them
    flush those."""
    case.handles(2, 6)
    case.desc_ready(READY_LOW)
    send_ampdu(case, [stream.data(stream.take(), length=16) for _ in range(prefill)], gap=0)
    case.op(OP_WAIT_QUIET, 0, 100)

    case.hold_handles()
    first = stream.take()
    reuse = rm.sn_add(first, 64)
    before = [stream.data(first, length=16)]
    if second == "bar_first":
        before.append(stream.bar(reuse))
    after = [stream.data(reuse, length=16)]
    if second == "bar":
        after.append(stream.bar(rm.sn_add(reuse, 1)))
    elif second == "arrival":
        after.append(stream.data(rm.sn_add(reuse, 1 - stream.size), length=16))
    stream.next = rm.sn_add(reuse, 1)
    for other in others:
        hole = other.next
        offsets = [k for k in range(1, 24) if (hole + k - first) % 4 == 0]
        before.append(other.data(rm.sn_add(hole, offsets[0]), length=16))
        after += [other.data(rm.sn_add(hole, k), length=16) for k in offsets[1:3]]
        other.next = rm.sn_add(hole, 24)
    after += [other.bar(other.next) for other in others]
    send_ampdu(case, before + after, gap=0, hold=True)
    wait_mpdus(case)
    case.cycles(30)

    early = 1 + len(others)
    total = early + 2 * len(others) + 1 + int(second == "arrival")
    case.desc_rise(1 if anchor == 1 else early + 1, delay)
    if gap:
        case.return_handles(early)
        case.cycles(gap)
        case.return_handles(total - early)
    else:
        case.return_handles(total)
    if second == "timeout":
        case.model.timeout_drain([stream.index])
        case.collect()
    case.sync()
    case.desc_ready(READY_HIGH)


# runs


def case_workload(root):
    case = Case("workload", "workload-amber")
    rng = case.rng
    case.write(rm.REG_IRQ_ENABLE, 0x7F)
    sizes = [64, 32, 16, 8, 64, 48, 24, 64, 12, 40, 64, 20, 64, 32, 16, 56, 64, 8, 36, 64, 28, 64, 44, 60]
    streams = []
    for index, size in enumerate(sizes):
        ssn = rng.choice([rng.randrange(4096), 4096 - rng.randrange(1, 40)])
        streams.append(Stream(case, index, 1 + index // 3, index % 3 + (index % 2) * 4, ssn, size))
    case.sync()

    # sustained traffic with ready patterns on both streams
    case.desc_ready(READY_RANDOM, 200)
    case.msdu_ready(READY_RANDOM, 220)
    case.handles(2, 10)
    sustained(case, streams, 36)
    case.sync()
    case.desc_ready(READY_HIGH)
    case.msdu_ready(READY_HIGH)
    flush_with_bars(case, streams)
    case.sync()

    # one release burst of 64 with desc_tready high
    stream = streams[0]
    hole = stream.take()
    for _ in range(3):
        send_ampdu(case, [stream.data(stream.take(), length=24) for _ in range(21)], gap=1)
    case.sync()
    send_single(case, stream.data(hole, length=24))
    case.sync()

    # the walk over one descriptor bank while others write it, the hardest case for the release rate
    one_bank_walk(case, streams[10], [streams[12], streams[16], streams[19]])
    case.op(OP_FIGURES, 0, 2)

    # more traffic, then a full check
    case.desc_ready(READY_RANDOM, 230)
    sustained(case, streams, 12)
    case.sync()
    case.desc_ready(READY_HIGH)
    flush_with_bars(case, streams)
    case.sync()
    check_all(case, streams[:8] + streams[16:20])

    # handles back to back: 32 in-order MPDUs of eight agreements fill the block, then all handles come at once
    chosen = streams[:8]
    handle_run(case, chosen)
    case.release_updates(HANDLES_BURST, 2, 6)
    case.sync()

    # The same run while a BAR release of 40 held MPDUs still leaves, so the walks of the run start
    # from the engine's queue, and every part of the run must still keep one update a slot.
    blocker = streams[10]
    base = blocker.next
    send_ampdu(case, [blocker.data(rm.sn_add(base, k), length=16) for k in range(1, 41)], gap=0)
    case.sync()
    handle_run(case, chosen, blocker.bar(rm.sn_add(base, 41)))
    blocker.next = rm.sn_add(base, 41)
    case.desc_ready(READY_HIGH)
    case.release_updates(HANDLES_BURST, 2, 6)
    case.sync()

    case.op(OP_FIGURES, 0, 3)
    case.write_files(root)
    return case


def case_bar_latency(root):
    case = Case("bar_latency", "bar-latency-cobalt")
    rng = case.rng
    streams = [Stream(case, 0, 1, 0, 10, 64), Stream(case, 9, 2, 5, 4090, 16), Stream(case, 17, 3, 7, 2000, 8),
               Stream(case, rm.AGREEMENTS - 1, 4, 1, 300, 32)]
    case.sync()
    for trial in range(12):
        stream = streams[trial % len(streams)]
        hole = stream.take()
        held = stream.take()
        send_single(case, stream.data(held, length=60))
        case.sync()
        case.op(OP_WAIT_QUIET, 0, 100)
        ssn = rm.sn_add(hole, 2) if trial % 3 else rm.sn_add(hole, stream.size + 5)
        stream.next = ssn
        frame = stream.bar(ssn)
        count = len(frames.words(frame))
        case.op(OP_BAR_ARM, 0, stream.index, len(case.phy) + count - 1, held)
        send_single(case, frame, gap=rng.randrange(0, 8))
        case.sync()
        case.read(rm.REG_TABLE_BASE + 16 * stream.index + 12, mask=0x0FFF0001)
    check_all(case, streams)
    case.op(OP_FIGURES, 0, 4)
    case.write_files(root)
    return case


def case_errors(root):
    case = Case("errors", "errors-garnet")
    rng = case.rng
    case.write(rm.REG_IRQ_ENABLE, 0x7F)
    first = Stream(case, 0, 1, 0, 200, 32)
    second = Stream(case, 1, 2, 3, 4000, 64)
    third = Stream(case, 2, 3, 6, 50, 16)
    streams = [first, second, third]
    case.sync()

    # bad delimiter CRC: the parser walks the lost MPDU word by word
    sns = [first.take() for _ in range(5)]
    subframes = [first.data(sn, length=rng.randrange(60, 120)) for sn in sns]
    subframes[2] = (subframes[2], {"bad_crc": True})
    send_ampdu(case, subframes)
    case.sync()
    case.read(rm.REG_GLOBAL_BASE + 4)
    send_single(case, first.data(sns[2], retry=True))

    # bad signature on the first delimiter, padding delimiters between MPDUs
    sns = [second.take() for _ in range(4)]
    subframes = [second.data(sn, length=rng.randrange(40, 90)) for sn in sns]
    subframes[0] = (subframes[0], {"bad_signature": True})
    subframes[2] = (subframes[2], {"pads": 3})
    send_ampdu(case, subframes)
    send_single(case, second.data(sns[0], retry=True))
    case.sync()

    # FCS errors in an A-MPDU and alone
    sns = [third.take() for _ in range(4)]
    subframes = [bytearray(third.data(sn, length=80)) for sn in sns]
    subframes[1][40] ^= 0x10
    subframes[3][-1] ^= 0x80
    send_ampdu(case, [bytes(frame) for frame in subframes])
    broken = bytearray(first.data(first.take(), length=100))
    broken[30] ^= 1
    send_single(case, bytes(broken))
    send_ampdu(case, [third.data(sns[1], retry=True), third.data(sns[3], retry=True)])
    send_single(case, first.data(rm.sn_add(first.next, -1), retry=True))
    case.sync()

    # malformed A-MSDUs among normal frames
    def amsdu_frame(sn, body):
        header = frames.data_header(frames.FC_QOS_DATA, frames.FLAG_TO_DS, frames.mac("02:a0:b0:c0:d0:e0"),
                                    first.ta, frames.mac("02:dd:00:00:00:01"), sn, tid=first.tid, amsdu=True)
        return frames.mpdu(header, body)

    leading = frames.amsdu_subframe(frames.mac("02:dd:00:00:03:01"), station(0x600), case.payload(60), False)
    trailing = bytearray(frames.amsdu_subframe(frames.mac("02:dd:00:00:03:02"), station(0x601), case.payload(40),
                                               True))
    trailing[12:14] = (400).to_bytes(2, "big")
    one_sent = amsdu_frame(first.take(), leading + bytes(trailing))
    none_body = bytearray(leading + bytes(trailing))
    none_body[12:14] = (900).to_bytes(2, "big")
    none_sent = amsdu_frame(first.take(), bytes(none_body))
    tail_body = frames.amsdu_body([(frames.mac("02:dd:00:00:03:05"), station(0x605), case.payload(33))])
    tail_body += bytes((-len(tail_body)) % 4) + case.payload(9)
    tail_sent = amsdu_frame(first.take(), tail_body)
    send_ampdu(case, [one_sent, first.data(first.take(), length=50), none_sent, tail_sent,
                      first.data(first.take(), amsdu_parts=[100, 3, 200])])
    case.sync()

    # the same kinds of MPDU while msdu_tready stalls, so MPDUs without an MSDU meet a full output
    case.msdu_ready(READY_PERIODIC, 1, 3)
    short_body = amsdu_frame(first.take(), case.payload(10))
    send_ampdu(case, [first.data(first.take(), length=90), short_body, first.data(first.take(), length=90),
                      amsdu_frame(first.take(), bytes(none_body)), first.data(first.take(), length=90),
                      first.null(first.take()), first.data(first.take(), length=90)], gap=0)
    case.sync()
    case.msdu_ready(READY_HIGH)

    # an A-MPDU that ends on two padding delimiters, and a four-address A-MSDU
    data = frames.ampdu([(first.data(first.take(), length=50), {}),
                         (first.data(first.take(), four_address=True, amsdu_parts=[30, 41, 7]), {})])
    case.send(data + bytes((-len(data)) % 4) + frames.delimiter(0) * 2, True)
    case.sync()

    # A-MSDU bodies of exactly 3,839 bytes and one byte more
    limit = 3839
    parts = [1000, 1000, 1000, limit - 3 * 1016 - 14]
    exact = first.data(first.take(), amsdu_parts=parts)
    assert len(exact) - 26 - 4 == limit, len(exact)
    over_parts = parts[:-1] + [parts[-1] + 1]
    over = first.data(first.take(), amsdu_parts=over_parts)
    send_single(case, exact)
    send_single(case, over)
    case.sync()

    # QoS Null frames, in and out of the window, with and without an agreement
    sns = [second.take() for _ in range(6)]
    send_ampdu(case, [second.data(sns[1], length=40), second.null(sns[2]), second.null(sns[3]),
                      second.data(sns[4], length=40), case.qos_null(station(0x700), 2, 77)])
    send_ampdu(case, [second.null(sns[0]), second.data(sns[5], length=40), second.null(sns[5])])
    case.sync()

    # management and control frames, words outside PSDUs, other address forms
    send_single(case, case.beacon(station(0x701), 5))
    ack = bytes([frames.FC_ACK, 0, 0, 0]) + frames.mac("02:a0:b0:c0:d0:e0")
    send_single(case, ack + frames.fcs(ack))
    case.garbage(6)
    send_ampdu(case, [third.data(third.take(), four_address=True, length=64),
                      case.plain_data(station(0x702), 900, length=50)])
    header = frames.data_header(frames.FC_QOS_DATA, frames.FLAG_FROM_DS, frames.mac("02:dd:00:00:09:09"),
                                third.ta, frames.mac("02:ee:00:00:00:01"), third.take(), tid=third.tid)
    send_single(case, frames.mpdu(header, case.payload(70)))
    case.sync()

    # a new phy_sop before the end of a PSDU: the cut MPDU gets no verdict
    sns = [third.take() for _ in range(3)]
    subframes = [(third.data(sn, length=120), {}) for sn in sns]
    data, spans = frames.ampdu_layout(subframes)
    cut_byte = (spans[2][0] + spans[2][1]) // 2 // 4 * 4
    case.model.cut_psdu(data, True, 2)
    case.collect()
    words = frames.words(data[:cut_byte])
    start = len(case.phy)
    for i, (value, _) in enumerate(words):
        case.phy.append((2 << 40 if i == 0 else 0) | (int(i == 0) << 36) | (int(i == 0) << 35) | value)
    case.op(0x02, len(case.phy) - start, start)
    send_single(case, third.data(sns[2], retry=True, length=60), gap=0)
    case.sync()

    # 4,095-byte MPDU inside an A-MPDU, next to small ones; late in the run, since a stall here ends it
    send_ampdu(case, [third.data(third.take(), length=50), third.data(third.take(), length=4095 - 26 - 4),
                      third.data(third.take(), length=50)])
    case.sync()

    # oversize non-aggregated MPDU, then normal traffic at once; last, since a stall here ends the run
    send_single(case, second.data(second.take(), length=6000))
    send_ampdu(case, [second.data(second.take(), length=70) for _ in range(3)], gap=0)
    send_single(case, first.data(first.take(), length=4096 - 26 - 4))
    case.sync()
    send_single(case, second.bar(second.next))

    case.sync()

    # error interrupts: status, pin, write-one-to-clear
    flush_with_bars(case, streams)
    case.sync()
    check_all(case, streams)
    case.write(rm.REG_IRQ_ENABLE, 0x01)
    case.irq_check()
    case.write(rm.REG_IRQ_STATUS, 0x0B)
    case.read(rm.REG_IRQ_STATUS)
    case.irq_check()
    case.write(rm.REG_IRQ_STATUS, 0x7F)
    case.read(rm.REG_IRQ_STATUS)
    case.irq_check()
    case.write_files(root)
    return case


def case_window(root):
    case = Case("window", "window-jade")
    rng = case.rng
    wrap = Stream(case, 0, 1, 0, 4000, 64)
    single = Stream(case, 1, 1, 1, 100, 1)
    lap = Stream(case, 2, 2, 0, 100, 64)
    far = Stream(case, 3, 2, 4, 2040, 16)
    case.sync()

    # across SN 4095 with reordering, duplicates and old retries
    for _ in range(8):
        sns = [wrap.take() for _ in range(16)]
        order = list(sns)
        for i in range(0, 15, 4):
            order[i], order[i + 1] = order[i + 1], order[i]
        subframes = [wrap.data(sn, length=rng.randrange(30, 80)) for sn in order]
        subframes.insert(5, wrap.data(order[3], retry=True, length=30))
        subframes.append(wrap.data(rm.sn_add(sns[0], -200), retry=True, length=30))
        send_ampdu(case, subframes)
    case.sync()

    # past the window end with lost frames, then the retries of the lost ones
    base = wrap.take(4)
    send_ampdu(case, [wrap.data(rm.sn_add(base, 1)), wrap.data(rm.sn_add(base, 3))])
    send_single(case, wrap.data(rm.sn_add(base, 70)))
    send_ampdu(case, [wrap.data(base, retry=True), wrap.data(rm.sn_add(base, 2), retry=True)])
    start = case.model.agreements[wrap.index].window_start
    send_single(case, wrap.data(rm.sn_add(start, 2047)))
    start = case.model.agreements[wrap.index].window_start
    send_single(case, wrap.data(rm.sn_add(start, 2048)))
    wrap.next = start
    case.sync()

    # window size 1: every frame ahead moves the window
    send_ampdu(case, [single.data(sn) for sn in (101, 102, 104, 100, 103, 106)])
    send_ampdu(case, [single.data(106, retry=True), single.data(107), single.data(200), single.data(199)])
    single.next = 201
    case.sync()

    # an in-order arrival releases a run, then updates of the same agreement follow back to back
    send_ampdu(case, [lap.data(sn, length=30) for sn in range(101, 111)])
    case.sync()
    case.hold_handles()
    send_ampdu(case, [lap.data(100, length=20)] + [lap.data(sn, length=20) for sn in range(111, 131)], hold=True)
    wait_mpdus(case)
    case.cycles(100)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.sync()
    for first in range(131, 200, 23):
        send_ampdu(case, [lap.data(sn, length=20) for sn in range(first, min(first + 23, 200))], gap=0)
    lap.next = 200
    case.sync()

    # BARs with every kind of starting number
    for ssn_offset, held in ((0, [3]), (4095, [2, 5]), (5, [1, 2, 7]), (100, [4, 9]), (2047, [1]),
                             (2048, [6]), (1, [0 + 1])):
        start = far.next
        send_ampdu(case, [far.data(rm.sn_add(start, offset)) for offset in held])
        send_single(case, far.bar(rm.sn_add(start, ssn_offset)))
        record = case.model.agreements[far.index]
        far.next = record.window_start
        case.sync()
        case.read(rm.REG_TABLE_BASE + 16 * far.index + 8)
    send_single(case, far.bar(rm.sn_add(far.next, 40)))
    far.next = rm.sn_add(far.next, 40)
    case.sync()

    # timeouts: single holes drain one timeout move each
    case.write(rm.REG_TICK, 63)
    ticking = Stream(case, 4, 3, 2, 0, 8, timeout=20)
    slow = Stream(case, 5, 3, 3, 3000, 64, timeout=30)
    last = Stream(case, rm.AGREEMENTS - 1, 3, 5, 700, 16, timeout=10)
    case.sync()
    send_ampdu(case, [slow.data(sn) for sn in (3001, 3002)])
    case.sync()
    case.cycles(10 * 64)
    send_single(case, slow.data(3000))
    case.sync()
    send_ampdu(case, [ticking.data(sn) for sn in (1, 2, 4, 5, 7)] + [slow.data(sn) for sn in (3004, 3006, 3008)]
               + [last.data(sn) for sn in (702, 703, 706)])
    case.model.timeout_drain()
    case.collect()
    case.cycles((4 + 2) * 30 * 64 + 2000)
    case.sync()
    case.read(rm.REG_IRQ_STATUS)
    ticking.next = 8
    slow.next = case.model.agreements[5].window_start
    last.next = case.model.agreements[last.index].window_start

    check_all(case, [wrap, single, lap, far, ticking, slow, last])

    # One tick a cycle from here on. Two agreements fill at slow ticks, so they count in step, and
    # the higher index falls due one cycle before the lower. Both time out at once, and the hole
    # of the lower one then comes long before it could fall due again.
    case.write(rm.REG_TICK, 0xFFFF)
    late = Stream(case, 6, 4, 0, 900, 16, timeout=1601)
    early = Stream(case, 7, 4, 1, 1300, 16, timeout=1600)
    even = Stream(case, 8, 4, 2, 400, 16, timeout=2000)
    case.sync()
    send_ampdu(case, [late.data(901, length=20), early.data(1301, length=20)], gap=0)
    case.sync()
    case.write(rm.REG_TICK, 0)
    case.model.timeout_drain([late.index, early.index])
    case.collect()
    case.cycles(2200)
    send_single(case, late.data(900, length=20))
    case.sync()

    # an in-order arrival moves the window and restarts the timeout, so the next hole still fits
    send_single(case, even.data(402, length=20))
    case.phy_wait()
    case.cycles(1200)
    send_single(case, even.data(400, length=20))
    case.phy_wait()
    case.cycles(1200)
    send_single(case, even.data(401, length=20))
    case.sync()
    late.next, early.next, even.next = 902, 1302, 403

    # Timeouts fall due while another agreement's moves keep the walk queue busy. With desc_tready
    # low the queue stays full, and for about 150 cycles after it rises the walk gives way to its
    # own queued moves in every other slot and the queue is full in the slots between. Each
    # timeout must wait for a slot that is free of both and still move its window before the hole
    # arrives. The four agreements fall due two cycles apart, from 20 cycles before desc_tready
    # rises, which lies in the middle of the span in which the waits happen.
    case.write(rm.REG_TICK, 0xFFFF)
    walker = Stream(case, 10, 5, 0, 0, 16)
    waiters = [Stream(case, 12 + k, 5, 1 + k, 3000, 16, timeout=580 + 2 * k) for k in range(4)]
    case.sync()
    send_ampdu(case, [waiter.null(3001) for waiter in waiters], gap=0)
    case.sync()
    case.desc_ready(READY_LOW)
    for _ in range(3):
        send_ampdu(case, [walker.data(walker.take(), length=16) for _ in range(24)], gap=0)
    case.cycles(3000)
    case.write(rm.REG_TICK, 0)
    case.cycles(600)
    case.desc_ready(READY_HIGH)
    case.model.timeout_drain([waiter.index for waiter in waiters])
    case.collect()
    case.cycles(400)
    send_ampdu(case, [waiter.data(3000, length=20) for waiter in waiters], gap=0)
    case.sync()
    for waiter in waiters:
        waiter.next = 3002

    check_all(case, [late, early, even, walker] + waiters)

    # A move past the end flushes both bitmap words, and the MPDU that made it takes a slot that
    # the flush has only just emptied.
    lapped = Stream(case, 16, 6, 0, 62, 64)
    case.sync()
    for low, reach in ((62, 127), (29, 127), (30, 127), (62, 2047), (29, 2047)):
        start = rm.sn_add(lapped.next, (low - lapped.next) % 64 or 64)
        send_single(case, lapped.bar(start))
        send_ampdu(case, [lapped.data(rm.sn_add(start, offset), length=20) for offset in (1, 2, 3, 63)])
        send_single(case, lapped.data(rm.sn_add(start, reach), length=20))
        send_single(case, lapped.bar(rm.sn_add(start, reach + 1)))
        lapped.next = rm.sn_add(start, reach + 1)
        case.sync()

    # An in-order SN releases a run, and a retry of an SN in that run follows in the next slot.
    behind = Stream(case, 17, 6, 1, 1000, 64)
    case.sync()
    for k in range(1, 9):
        start = behind.next
        send_ampdu(case, [behind.data(rm.sn_add(start, offset), length=20) for offset in range(1, 9)])
        case.sync()
        case.hold_handles()
        send_ampdu(case, [behind.data(start, length=20), behind.data(rm.sn_add(start, k), retry=True, length=20)],
                   hold=True)
        wait_mpdus(case)
        case.cycles(30)
        case.release_updates(HANDLES_DELAY, 2, 2)
        case.sync()
        behind.next = rm.sn_add(start, 9)

    # Fragments of an SN behind the window complete an MSDU that is discarded as old, and a new
    # fragment 0 of that SN follows at once. The last fragment then closes it.
    old = rm.sn_add(behind.next, -100)
    case.hold_handles()
    send_ampdu(case, [behind.data(old, fn=0, more_frag=True, length=20), behind.data(old, fn=1, length=20),
                      behind.data(old, fn=0, more_frag=True, length=20)], hold=True)
    wait_mpdus(case)
    case.cycles(30)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.sync()
    send_single(case, behind.data(old, fn=1, length=20))
    case.sync()

    # Reassembled MSDUs fill every context behind a hole. A repeat of the last fragment follows
    # the last MSDU at once, and then one for every context.
    hole = behind.next
    held = [rm.sn_add(hole, k) for k in range(1, 1 + rm.DEFRAG_CONTEXTS)]
    subframes = []
    for sn in held:
        subframes += [behind.data(sn, fn=0, more_frag=True, length=20), behind.data(sn, fn=1, length=20)]
    subframes.append(behind.data(held[-1], fn=1, retry=True, length=20))
    case.hold_handles()
    send_ampdu(case, subframes, hold=True)
    wait_mpdus(case)
    case.cycles(30)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.sync()
    send_ampdu(case, [behind.data(sn, fn=1, retry=True, length=20) for sn in held])
    case.sync()
    send_single(case, behind.data(hole, length=20))
    behind.next = rm.sn_add(held[-1], 1)
    case.sync()

    # A timeout falls due between a held SN and the SN past the window end that follows it. The
    # timeout walk is queued before that SN reaches the engine, so the timeout goes first.
    case.write(rm.REG_TICK, 0)
    expiring = Stream(case, 18, 6, 2, 500, 2, timeout=1)
    case.sync()
    case.hold_handles()
    send_ampdu(case, [expiring.data(501, length=20), case.plain_data(station(0x310), 7, length=20),
                      case.plain_data(station(0x311), 8, length=20), expiring.data(502, length=20)], hold=True)
    wait_mpdus(case)
    case.cycles(30)
    case.return_handles(3)
    case.model.timeout_drain([expiring.index])
    case.collect()
    case.return_handles(1)
    case.sync()
    case.write(rm.REG_TICK, 0xFFFF)
    expiring.next = 503

    # The same timing with the SN at the window start instead. It is stored while the timeout walk
    # is queued, and the walk finds it at its start, so the store goes first and no timeout
    # happens.
    case.write(rm.REG_TICK, 0)
    starting = Stream(case, 13, 6, 3, 600, 2, timeout=1)
    case.sync()
    case.hold_handles()
    send_ampdu(case, [starting.data(601, length=20), case.plain_data(station(0x312), 7, length=20),
                      case.plain_data(station(0x313), 8, length=20), starting.data(600, length=20)], hold=True)
    wait_mpdus(case)
    case.cycles(30)
    case.return_handles(4)
    case.sync()
    case.write(rm.REG_TICK, 0xFFFF)
    starting.next = 602

    check_all(case, [lapped, behind, expiring, starting])

    # Handle runs in which one update must wait for a walk of its own agreement. Every other MPDU
    # of a run is a retry of a held SN or lies behind its window, so its discard leaves at once,
    # ahead of the walk, and the run keeps one update a slot only if these updates pass the
    # waiting one. Each run opens with a few descriptors in consecutive cycles. The waiting
    # update's own discard may then leave after the walk, while a run held up behind it still
    # fails.
    case.handles(2, 6)
    indices = (19, 20, 21, 22, 23, 9, 11)
    releasing = Stream(case, indices[0], 7, 0, 0, 64)
    others = [Stream(case, index, 7, 1 + k, 0, 64) for k, index in enumerate(indices[1:])]
    case.sync()
    held = [sn for sn in range(3, 61) if sn != 41]
    for start in range(0, len(held), 20):
        send_ampdu(case, [releasing.data(sn, length=16) for sn in held[start:start + 20]], gap=0)
    send_ampdu(case, [other.data(sn, length=16) for other in others for sn in range(2, 7)], gap=0)
    case.sync()

    # a retry of a held SN while SN 0 releases SNs 0 to 40
    subframes = [releasing.data(sn, length=16) for sn in (1, 2, 0)]
    subframes.append(releasing.data(50, retry=True, length=16))
    subframes += [other.data(sn, retry=True, length=16) for sn in range(2, 7) for other in others[:4]]
    subframes += [others[4].data(2, retry=True, length=16), others[5].data(2, retry=True, length=16)]
    held_in_ampdus(case, subframes)
    case.cycles(200)
    case.release_updates(HANDLES_BURST, 2, 6)
    case.sync()
    send_ampdu(case, [releasing.bar(64)] + [other.bar(7) for other in others])
    releasing.next = 64
    for other in others:
        other.next = 7
    case.sync()
    check_all(case, [releasing] + others)

    # The same with the hole at SN 21 and a retry of SN 35, so that no SN is missing between the
    # start of SN 35's block and it. The retry waits aside until the walk has stopped at SN 21.
    releasing = Stream(case, indices[0], 16, 0, 0, 64)
    others = [Stream(case, index, 16, 1 + k, 0, 64) for k, index in enumerate(indices[1:])]
    case.sync()
    held = [sn for sn in range(3, 61) if sn != 21]
    for start in range(0, len(held), 20):
        send_ampdu(case, [releasing.data(sn, length=16) for sn in held[start:start + 20]], gap=0)
    send_ampdu(case, [other.data(sn, length=16) for other in others for sn in range(2, 7)], gap=0)
    case.sync()
    subframes = [releasing.data(sn, length=16) for sn in (1, 2, 0)]
    subframes.append(releasing.data(35, retry=True, length=16))
    subframes += [other.data(sn, retry=True, length=16) for sn in range(2, 7) for other in others[:4]]
    subframes += [others[4].data(2, retry=True, length=16), others[5].data(2, retry=True, length=16)]
    held_in_ampdus(case, subframes)
    case.cycles(200)
    case.release_updates(HANDLES_BURST, 2, 6)
    case.sync()
    send_ampdu(case, [releasing.bar(64)] + [other.bar(7) for other in others])
    releasing.next = 64
    for other in others:
        other.next = 7
    case.sync()
    check_all(case, [releasing] + others)

    # an update while a timeout move releases SNs 1 to 40
    # desc_tready is held low until the handles come back, so the first FLUSH_TIMEOUT descriptor
    # waits on desc_ and leaves at the edge that takes the first handle. SN 4000 lies behind the
    # window before and after the move, so its discard does not depend on their order.
    case.write(rm.REG_TICK, 1023)
    timed = Stream(case, indices[0], 8, 0, 0, 64, timeout=16)
    others = [Stream(case, index, 8, 1 + k, 0, 64) for k, index in enumerate(indices[1:])]
    case.sync()
    for start in (1, 21):
        send_ampdu(case, [timed.data(sn, length=16) for sn in range(start, start + 20)], gap=0)
    send_ampdu(case, [other.data(sn, length=16) for other in others for sn in range(2, 7)], gap=0)
    case.sync()
    case.desc_ready(READY_LOW)
    subframes = [others[4].data(3000, fn=fn, more_frag=fn < 3, length=16) for fn in range(4)]
    subframes.append(timed.data(4000, length=16))
    subframes += [other.data(sn, retry=True, length=16) for sn in range(2, 7) for other in others[:4]]
    subframes += [others[4].data(2, retry=True, length=16), others[5].data(2, retry=True, length=16)]
    held_in_ampdus(case, subframes)
    case.cycles(18 * 1024)
    case.model.timeout_drain([timed.index])
    case.collect()
    case.desc_ready(READY_HIGH)
    case.release_updates(HANDLES_BURST, 2, 6)
    case.sync()
    send_ampdu(case, [other.bar(7) for other in others])
    timed.next = 41
    for other in others:
        other.next = 7
    case.sync()
    check_all(case, [timed] + others)

    # retries of SN 5 and SN 20 right behind SN 0, which releases SNs 0 to 8: the first lies
    # behind the new window, the second is still held
    retried = Stream(case, 10, 9, 0, 0, 64)
    case.sync()
    send_ampdu(case, [retried.data(sn, length=16) for sn in [*range(1, 9), *range(10, 31)]], gap=0)
    case.sync()
    case.hold_handles()
    subframes = [retried.data(0, length=16)]
    subframes += [retried.data(sn, retry=True, length=16) for sn in (5, 20)]
    send_ampdu(case, subframes, gap=1, hold=True)
    wait_mpdus(case)
    case.cycles(200)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.sync()

    # A retry of SN 50 right behind SN 0, which releases SNs 0 to 60 in a walk queued behind
    # another agreement's release of SNs 0 to 63. The retry waits until its walk has decided it,
    # and then lies behind the new window.
    blocking = Stream(case, 22, 17, 1, 0, 64)
    running = Stream(case, 24, 17, 0, 0, 64)
    case.sync()
    for start in (1, 31):
        send_ampdu(case, [running.data(sn, length=16) for sn in range(start, start + 30)], gap=0)
    for start in (1, 33):
        send_ampdu(case, [blocking.data(sn, length=16) for sn in range(start, min(start + 32, 64))], gap=0)
    case.sync()
    case.hold_handles()
    send_ampdu(case, [blocking.data(0, length=16), running.data(0, length=16),
                      running.data(50, retry=True, length=16)], gap=1, hold=True)
    wait_mpdus(case)
    case.cycles(200)
    case.release_updates(HANDLES_DELAY, 1, 1)
    case.sync()
    blocking.next = 64
    running.next = 61

    # a new SN inside the window both before and after a timeout move, while the move runs
    case.write(rm.REG_TICK, 1023)
    timed = Stream(case, indices[0], 10, 0, 0, 64, timeout=16)
    case.sync()
    for start in (1, 21):
        send_ampdu(case, [timed.data(sn, length=16) for sn in range(start, start + 20)], gap=0)
    case.sync()
    case.desc_ready(READY_LOW)
    held_in_ampdus(case, [timed.data(50, length=16)] + [other.data(7, length=16) for other in others])
    case.cycles(18 * 1024)
    case.model.timeout_drain([timed.index])
    case.collect()
    case.desc_ready(READY_HIGH)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.sync()
    send_ampdu(case, [retried.bar(31), timed.bar(64)] + [other.bar(8) for other in others])
    retried.next = 31
    timed.next = 64
    for other in others:
        other.next = 8
    case.sync()
    check_all(case, [retried, blocking, running, timed] + others)

    # Handle runs in which the walk that a waiting update needs is queued behind a long release of
    # another agreement. SNs 1, 2 and 0 of agreement 20 release its SNs 0 to 63, and the walk of a
    # BAR of agreement 19 waits until those 64 descriptors have left. A retry of the held SN 50 of
    # agreement 19 waits for that walk, and the retries of five other agreements follow it.
    def queued_walk_run(second_retry):
        first = Stream(case, indices[0], 11, 0, 0, 64)
        second = Stream(case, indices[1], 11, 1, 0, 64)
        others = [Stream(case, index, 11, 2 + k, 0, 64) for k, index in enumerate(indices[2:])]
        case.sync()
        for start in range(1, 61, 20):
            send_ampdu(case, [first.data(sn, length=16) for sn in range(start, start + 20) if sn != 41], gap=0)
        for start in range(3, 64, 20):
            send_ampdu(case, [second.data(sn, length=16) for sn in range(start, min(start + 20, 64))], gap=0)
        send_ampdu(case, [other.data(sn, length=16) for other in others for sn in range(2, 7)], gap=0)
        case.sync()
        subframes = [second.data(sn, length=16) for sn in (1, 2, 0)] + [first.bar(30)]
        subframes.append(first.data(50, retry=True, length=16))
        if second_retry:
            subframes.append(first.data(52, retry=True, length=16))
        subframes += [other.data(sn, retry=True, length=16) for sn in range(2, 6) for other in others]
        held_in_ampdus(case, subframes)
        case.cycles(200)
        case.release_updates(HANDLES_BURST, 2, 6)
        case.sync()
        send_ampdu(case, [first.bar(64), second.bar(64)] + [other.bar(7) for other in others])
        first.next = 64
        second.next = 64
        for other in others:
            other.next = 7
        case.sync()
        check_all(case, [first, second] + others)

    queued_walk_run(False)

    # a second retry of agreement 19 right behind the first
    queued_walk_run(True)

    # A reassembled retry that waits for a queued walk keeps its defragmentation context, while
    # fragment 0 of another agreement comes six updates later. Seven contexts hold reassembled
    # MSDUs stored at SN 5, so the retry holds the last one until its discard. With the hole at
    # SN 41 the retry is a duplicate at once, and without it the retry waits for the walk, which
    # releases SN 50.
    def reassembled_retry_run(hole, station_number):
        holders = [Stream(case, index, station_number, index, 0, 64) for index in range(1, 8)]
        first = Stream(case, indices[0], station_number + 1, 0, 0, 64)
        second = Stream(case, indices[1], station_number + 1, 1, 0, 64)
        fragmented = Stream(case, indices[2], station_number + 1, 2, 0, 64)
        fillers = [Stream(case, index, station_number + 1, 3 + k, 0, 64) for k, index in enumerate(indices[3:5])]
        case.sync()
        for holder in holders:
            send_ampdu(case, [holder.data(5, fn=fn, more_frag=fn < 1, length=20) for fn in range(2)])
        for start in range(1, 61, 20):
            send_ampdu(case, [first.data(sn, length=16) for sn in range(start, start + 20) if sn != 41 or not hole],
                       gap=0)
        for start in range(3, 64, 20):
            send_ampdu(case, [second.data(sn, length=16) for sn in range(start, min(start + 20, 64))], gap=0)
        send_ampdu(case, [filler.data(sn, length=16) for filler in fillers for sn in range(2, 5)], gap=0)
        case.sync()
        subframes = [second.data(sn, length=16) for sn in (1, 2, 0)] + [first.bar(30)]
        subframes += [first.data(50, fn=fn, more_frag=fn < 1, retry=True, length=20) for fn in range(2)]
        subframes += [filler.data(sn, retry=True, length=16) for sn in range(2, 5) for filler in fillers]
        subframes += [fragmented.data(0, fn=fn, more_frag=fn < 1, length=20) for fn in range(2)]
        held_in_ampdus(case, subframes)
        case.cycles(200)
        case.release_updates(HANDLES_DELAY, 0, 1)
        case.sync()
        streams = holders + [first, second, fragmented] + fillers
        send_ampdu(case, [stream.bar(64) for stream in streams])
        for stream in streams:
            stream.next = 64
        case.sync()
        check_all(case, streams)

    reassembled_retry_run(True, 12)
    reassembled_retry_run(False, 14)

    case.op(OP_FIGURES, 0, 1)
    case.write_files(root)
    return case


def case_teardown(root):
    case = Case("teardown", "teardown-onyx")
    rng = case.rng
    x_station, y_station = 0x41, 0x42
    five = Stream(case, 5, x_station, 2, 1000, 32)
    six = Stream(case, 6, 0x43, 0, 10, 64)
    seven = Stream(case, 7, 0x44, 5, 4093, 16)
    case.sync()

    # teardown flushes held MPDUs before its response, and the generation moves on
    hole = five.take()
    send_ampdu(case, [five.data(five.take(), length=50) for _ in range(3)])
    case.sync()
    status = rm.REG_TABLE_BASE + 16 * 5 + 12
    case.snap(0, status)
    case.teardown(5)
    case.op(OP_DRAIN_CHECK, 5)
    case.delta(0, status, 1, mask=0x1F)
    send_ampdu(case, [five.data(hole, retry=True), five.data(five.take())])
    case.sync()

    # finding 7: an MPDU of TA X in flight while agreement 5 is torn down and set up for TA Y
    five = Stream(case, 5, x_station, 2, 2000, 32)
    case.sync()
    case.hold_handles()
    send_ampdu(case, [five.data(five.take(), length=4000), five.data(five.take(), length=60),
                      five.null(five.take()), six.data(six.take(), length=60)], hold=True)
    wait_mpdus(case)
    case.cycles(300)
    case.snap(1, status)
    y_five = Stream(case, 5, y_station, 2, 500, 16)
    case.delta(1, status, 2, mask=0x1F)
    case.release_updates(HANDLES_DELAY, 2, 8)
    case.sync()
    send_ampdu(case, [y_five.data(y_five.take(), length=60) for _ in range(4)]
               + [five.data(five.take(), length=60)])
    case.sync()

    # a teardown waits for its flush while desc_tready is low
    case.desc_ready(READY_LOW)
    send_ampdu(case, [six.data(six.take(), length=40) for _ in range(6)])
    hole = six.take()
    send_ampdu(case, [six.data(six.take(), length=40) for _ in range(5)])
    case.cycles(600)
    case.teardown(6, flags=AXI_BACKGROUND)
    case.cycles(800)
    case.op(OP_AXI_PENDING, 1)
    case.desc_ready(READY_HIGH)
    case.op(OP_AXI_WAIT)
    case.op(OP_DRAIN_CHECK, 6)
    case.sync()
    del hole

    # teardowns of agreements whose in-order releases still wait behind another walk
    queued = [Stream(case, 14 + i, 0x46 + i, 3, 0, 16) for i in range(4)]
    case.sync()
    for releasing, victim in ((2, 1), (4, 3), (4, 1)):
        for stream in queued:
            stream.next = rm.sn_add(stream.next, 1)
        send_ampdu(case, [stream.data(rm.sn_add(stream.next, k), length=20) for stream in queued for k in range(4)]
                   + [stream.data(rm.sn_add(stream.next, 6), length=20) for stream in queued])
        case.sync()
        case.desc_ready(READY_LOW)
        send_ampdu(case, [stream.data(rm.sn_add(stream.next, -1), length=20) for stream in queued[:releasing]],
                   gap=0)
        case.cycles(300)
        case.teardown(queued[victim].index, flags=AXI_BACKGROUND)
        case.cycles(300)
        case.op(OP_AXI_PENDING, 1)
        case.desc_ready(READY_HIGH)
        case.op(OP_AXI_WAIT)
        case.op(OP_DRAIN_CHECK, queued[victim].index)
        case.sync()
        queued[victim] = Stream(case, queued[victim].index, 0x46 + victim, 3, 0, 16)
        for stream in queued:
            stream.next = rm.sn_add(case.model.agreements[stream.index].window_start, 8)
        flush_with_bars(case, queued)
        case.sync()

    # teardown with an open defragmentation context, and commands with no or both bits
    sn = seven.take()
    send_ampdu(case, [seven.data(sn, fn=0, more_frag=True, length=50), seven.data(sn, fn=1, more_frag=True)])
    case.sync()
    case.write(rm.REG_AGR_CMD, 7)
    case.write(rm.REG_AGR_CMD, 7 | 0x300)
    case.check_agreement(7, counters=False)
    case.teardown(7)
    case.sync()

    # set-up and teardown of other agreements while traffic runs
    six = Stream(case, 6, 0x45, 1, 3000, 64)
    case.sync()
    case.desc_ready(READY_RANDOM, 180)
    extra = None
    for round_number in range(6):
        sns = [six.take() for _ in range(10)]
        order = list(sns)
        rng.shuffle(order)
        send_ampdu(case, [six.data(s, length=rng.randrange(30, 200)) for s in order], gap=1)
        if extra is not None:
            case.teardown(extra.index)
        extra = Stream(case, 10 + round_number % 3, 0x50 + round_number, 4, rng.randrange(4096), 8)
        send_ampdu(case, [extra.data(extra.take(), length=40) for _ in range(3)])
        case.sync()
    case.teardown(extra.index)
    case.sync()
    case.desc_ready(READY_HIGH)

    # counters keep counting across teardown and set-up
    send_ampdu(case, [y_five.data(y_five.take(), length=40) for _ in range(3)])
    case.sync()
    y_five = Stream(case, 5, y_station, 2, 77, 16)
    case.sync()
    check_all(case, [y_five, six])

    # Fragments of an agreement torn down while their handles are held come out as NO_AGREEMENT and
    # take no context. After eight of them the agreement, set up again, reassembles an MSDU. Every
    # other agreement is valid meanwhile, with a generation from 0 to 3 like the first fragments.
    for index in range(rm.AGREEMENTS):
        if index != 20 and not case.model.agreements[index].valid:
            case.setup(index, station(0x70 + index), index % 8, 0, 16)
    torn = Stream(case, 20, 0x60, 6, 300, 16)
    case.sync()
    for round_number in range(8):
        sn = torn.take()
        case.hold_handles()
        count = 2 if round_number == 7 else 1
        send_ampdu(case, [torn.data(sn, fn=fn, more_frag=True, length=40) for fn in range(count)], hold=True)
        wait_mpdus(case)
        case.teardown(torn.index)
        case.release_updates(HANDLES_DELAY, 2, 6)
        case.sync()
        torn = Stream(case, 20, 0x60, 6, rm.sn_add(sn, 1), 16)
        case.sync()
    sn = torn.take()
    send_ampdu(case, [torn.data(sn, fn=fn, more_frag=fn < 2, length=40) for fn in range(3)])
    case.sync()

    # The lookup is taken at the last word. The PHY pauses inside an MPDU while its agreement is set
    # up, after the QoS control field and again before the last word, and while an agreement of
    # another TA is set up sixteen times on the index that the MPDU would have found.
    from case_builder import OP_AXI_WRITE, OP_PHY_SEND

    def paused(frame, first_words, during):
        start, count = case._words(frame, False, 2)
        case.op(OP_PHY_SEND, first_words, start)
        case.phy_wait()
        during()
        case.model.psdu(frame, False)
        case.collect()
        case.op(OP_PHY_SEND, count - first_words, start + first_words)
        case.sync()

    paused(case.qos_data(station(0x61), 3, 700, length=200), 16, lambda: Stream(case, 21, 0x61, 3, 700, 16))
    late = case.qos_data(station(0x62), 3, 40, length=120)
    paused(late, len(frames.words(late)) - 1, lambda: Stream(case, 24, 0x62, 3, 40, 16))

    def set_up_again(count):
        Stream(case, 22, 0x64, 1, 900, 16)
        for _ in range(count - 1):
            case.write(rm.REG_AGR_CMD, 22 | 0x100)

    former = Stream(case, 22, 0x63, 1, 900, 16)
    case.sync()
    paused(former.data(former.take(), length=200), 16, lambda: set_up_again(16))

    # Sixteen set-ups of one index while an MPDU of the former TA waits for its handle. The handle
    # comes back long after the set-ups would have ended without a wait. The model takes the
    # set-ups before the MPDU's update, and its descriptor is expected before the writes go out,
    # because a set-up may wait for it.
    former = Stream(case, 23, 0x65, 2, 1500, 16)
    case.sync()
    case.handles(6000, 6000)
    send_single(case, former.data(former.take(), length=60), hold=True)
    wait_mpdus(case)
    writes = [(rm.REG_AGR_TA_LO, int.from_bytes(station(0x66)[0:4], "little")),
              (rm.REG_AGR_TA_HI, int.from_bytes(station(0x66)[4:6], "little") | (2 << 16)),
              (rm.REG_AGR_CFG, 1500 | (15 << 12))] + [(rm.REG_AGR_CMD, 23 | 0x100)] * 16
    for address, data in writes:
        case._model_write(address, data)
    case.release_updates(HANDLES_DELAY, 6000, 6000)
    for address, data in writes:
        case.op(OP_AXI_WRITE, 0, address | (0xF << 16), data)
    case.handles(2, 6)
    case.sync()
    latest = Stream(case, 23, 0x66, 2, 100, 16)
    send_ampdu(case, [latest.data(latest.take(), length=40), former.data(former.take(), length=40)])
    case.sync()
    check_all(case, [torn, latest])
    case.write_files(root)
    return case


def case_defrag(root):
    case = Case("defrag", "defrag-topaz")
    case.write(rm.REG_IRQ_ENABLE, 0x10)
    streams = [Stream(case, index, 0x20 + index, 1, 100 * index, 16) for index in range(10)]
    first = streams[0]
    case.sync()

    def fragments(stream, sn, count, length=40, last=True):
        return [stream.data(sn, fn=fn, more_frag=(fn < count - 1) or not last, length=length)
                for fn in range(count)]

    # three fragments in order, then sixteen, then one held behind a hole
    send_ampdu(case, fragments(first, first.take(), 3))
    send_ampdu(case, fragments(first, first.take(), 16, length=20))
    hole = first.take()
    send_ampdu(case, fragments(first, first.take(), 4))
    send_single(case, first.data(hole, length=60))
    case.sync()

    # eight contexts open, the ninth finds none
    for stream in streams[1:9]:
        sn = stream.take()
        send_single(case, stream.data(sn, fn=0, more_frag=True, length=30))
    exhausted = streams[9].take()
    send_ampdu(case, fragments(streams[9], exhausted, 3))
    for index, stream in enumerate(streams[1:9]):
        sn = rm.sn_add(stream.next, -1)
        send_ampdu(case, [stream.data(sn, fn=fn, more_frag=fn < index % 3 + 1, length=30)
                          for fn in range(1, index % 3 + 2)])
    send_ampdu(case, fragments(streams[9], streams[9].take(), 2))
    case.sync()
    case.read(rm.REG_IRQ_STATUS)
    case.irq_check()

    # a lost fragment, a repeated one, and a new SN while a context is open
    sn = first.take()
    send_ampdu(case, [first.data(sn, fn=0, more_frag=True), first.data(sn, fn=2, more_frag=True),
                      first.data(sn, fn=3)])
    sn = first.take()
    send_ampdu(case, [first.data(sn, fn=0, more_frag=True), first.data(sn, fn=1, more_frag=True),
                      first.data(sn, fn=1, more_frag=True, retry=True), first.data(sn, fn=0, more_frag=True, retry=True),
                      first.data(sn, fn=2)])
    sn = first.take()
    other = first.take()
    send_ampdu(case, [first.data(sn, fn=0, more_frag=True), first.data(other, length=50)])
    sn = first.take()
    again = first.take()
    send_ampdu(case, [first.data(sn, fn=0, more_frag=True), first.data(sn, fn=1, more_frag=True),
                      first.data(again, fn=0, more_frag=True), first.data(again, fn=1)])
    case.sync()

    # fragments without an agreement pass through in order
    stranger = station(0x333)
    send_ampdu(case, [case.qos_data(stranger, 1, 40, fn=0, more_frag=True),
                      case.qos_data(stranger, 1, 40, fn=1, more_frag=True),
                      case.qos_data(stranger, 1, 40, fn=2),
                      case.plain_data(stranger, 41, fn=0, more_frag=True), case.plain_data(stranger, 41, fn=1)])
    case.sync()

    # defragmented MSDUs held behind a hole in every descriptor bank, released under back-pressure
    send_single(case, first.bar(first.next))
    case.sync()
    patterns = ((READY_HIGH, 0, 0), (READY_PERIODIC, 1, 2), (READY_RANDOM, 100, 0), (READY_PERIODIC, 2, 3))
    for round_number, pattern in enumerate(patterns):
        hole = first.take()
        counts = ((2, 5, 3, 16), (16, 2, 5, 3), (3, 16, 2, 5), (5, 3, 16, 2))[round_number]
        for count in counts:
            send_ampdu(case, fragments(first, first.take(), count, length=20), gap=0)
        case.sync()
        case.desc_ready(*pattern)
        send_single(case, first.data(hole, length=30))
        case.sync()
        case.desc_ready(READY_HIGH)

    # in-order defragmented MSDUs of three agreements back to back while the host is slow
    case.desc_ready(READY_PERIODIC, 1, 8)
    subframes = []
    for stream, count in ((streams[6], 16), (streams[7], 3), (streams[8], 7), (streams[6], 2), (streams[7], 9)):
        subframes += fragments(stream, stream.take(), count, length=20)
    send_ampdu(case, subframes, gap=0)
    case.sync()
    case.desc_ready(READY_HIGH)

    # old defragmented MSDUs discarded back to back while the host is slow
    case.desc_ready(READY_PERIODIC, 1, 8)
    subframes = []
    for stream, count in ((streams[6], 12), (streams[7], 2), (streams[8], 9), (streams[6], 3), (streams[7], 16)):
        subframes += fragments(stream, rm.sn_add(stream.next, -100 - count), count, length=20)
    send_ampdu(case, subframes, gap=0)
    case.sync()
    case.desc_ready(READY_HIGH)

    # open contexts of several handles each, abandoned one after another while held MSDUs leave
    hole = first.take()
    for count in (4, 6):
        send_ampdu(case, fragments(first, first.take(), count, length=20), gap=0)
    opened = streams[1:6]
    for index, stream in enumerate(opened):
        send_ampdu(case, fragments(stream, stream.take(), index + 3, length=20, last=False), gap=0)
    case.sync()
    case.desc_ready(READY_PERIODIC, 1, 3)
    cut = opened[0]
    send_ampdu(case, [first.data(hole, length=20), cut.data(rm.sn_add(cut.next, -1), fn=9, length=20),
                      opened[1].data(opened[1].take(), length=20)]
               + fragments(opened[2], opened[2].take(), 2, length=20), gap=0)
    case.teardown(opened[3].index)
    case.sync()
    case.desc_ready(READY_HIGH)
    streams[4] = Stream(case, opened[3].index, 0x40, 1, 900, 16)
    send_single(case, opened[4].data(opened[4].take(), fn=0, length=20))
    case.sync()

    # completed MSDUs keep their contexts until released, so eight held behind a hole leave none
    flush_with_bars(case, streams)
    case.sync()
    assert not case.model.contexts
    holder, starved = streams[2], streams[3]
    hole = holder.take()
    completed = []
    subframes = []
    for _ in range(rm.DEFRAG_CONTEXTS):
        completed.append(holder.take())
        subframes += fragments(holder, completed[-1], 2, length=20)
    send_ampdu(case, subframes, gap=0)
    sn = starved.take()
    send_ampdu(case, fragments(starved, sn, 3, length=20)
               + [holder.data(completed[3], fn=1, retry=True, length=20)], gap=0)
    case.sync()
    send_single(case, holder.data(hole, length=20))
    case.sync()
    starved.next = sn
    send_ampdu(case, fragments(starved, starved.take(), 3, length=20), gap=0)
    case.sync()

    # A plain MPDU with the agreement and SN of a context that was given up is an ordinary slot.
    # Fragment 0 of an SN opens a context, the next SN gives it up, and the SN then arrives
    # unfragmented and releases both in order.
    plain = streams[7]
    sn = plain.take()
    send_ampdu(case, [plain.data(sn, fn=0, more_frag=True, length=20), plain.data(plain.take(), length=20)],
               gap=0)
    case.sync()
    send_single(case, plain.data(sn, length=20))
    case.sync()

    flush_with_bars(case, streams)
    case.sync()
    check_all(case, streams)
    case.write_files(root)
    return case


def case_backpressure(root):
    case = Case("backpressure", "backpressure-quartz")
    rng = case.rng
    full = Stream(case, 0, 0x60, 0, 0, 64)
    walk = Stream(case, 1, 0x61, 3, 86, 64)
    small = Stream(case, 2, 0x62, 6, 0, 16)
    others = [Stream(case, 3 + i, 0x63 + i, i, rng.randrange(4096), 32) for i in range(4)]
    case.sync()

    # finding 2: a full window waits on the host, and SN 64 must not overwrite SN 0
    case.desc_ready(READY_LOW)
    for _ in range(4):
        send_ampdu(case, [full.data(full.take(), length=24) for _ in range(16)], gap=1)
    send_ampdu(case, [full.data(full.take(), length=24), full.data(full.take(), length=24)]
               + [stream.data(stream.take(), length=30) for stream in others])
    case.op(OP_WAIT_QUIET, 0, 2000)
    case.desc_ready(READY_HIGH)
    case.sync()

    # a BAR flush still walks slot 22 when SN 150 arrives for the same slot
    send_ampdu(case, [walk.data(sn, length=20) for sn in range(87, 118)])
    send_ampdu(case, [walk.data(sn, length=20) for sn in range(118, 150)])
    case.sync()
    case.desc_ready(READY_PERIODIC, 1, 3)
    send_ampdu(case, [walk.bar(150)] + [walk.data(sn, length=20) for sn in range(150, 160)], gap=0)
    walk.next = 160
    case.sync()
    case.desc_ready(READY_HIGH)

    # an SN past the window end lies 64 or more past the oldest unreleased SN
    case.desc_ready(READY_LOW)
    send_ampdu(case, [small.data(sn, length=20) for sn in range(0, 16)])
    send_ampdu(case, [small.data(100, length=20), small.data(101, length=20)]
               + [stream.data(stream.take(), length=30) for stream in others])
    small.next = 102
    case.op(OP_WAIT_QUIET, 0, 1500)
    case.desc_ready(READY_HIGH)
    case.sync()

    # a slot is taken again while its released descriptor still waits for desc_tready
    for held, reuse in ((31, 8), (20, 30)):
        base = walk.next
        send_ampdu(case, [walk.data(rm.sn_add(base, k), length=16) for k in range(1, held + 1)], gap=0)
        case.sync()
        case.desc_ready(READY_LOW)
        send_ampdu(case, [walk.data(base, length=16)]
                   + [walk.data(rm.sn_add(base, 64 + k), length=16) for k in range(reuse)], gap=0)
        case.op(OP_WAIT_QUIET, 0, 600)
        case.desc_ready(READY_HIGH)
        case.sync()
        walk.next = rm.sn_add(base, 64 + reuse)
        flush_with_bars(case, [walk])
        case.sync()

    # MPDUs without an agreement pile up immediate descriptors while desc_tready is low
    case.desc_ready(READY_LOW)
    send_ampdu(case, [case.plain_data(station(0x3A0), sn, length=12) for sn in range(12)], gap=0)
    case.op(OP_WAIT_QUIET, 0, 600)
    case.desc_ready(READY_PERIODIC, 1, 2)
    case.sync()
    case.desc_ready(READY_HIGH)

    # msdu_ back-pressure, random and in long stops
    case.msdu_ready(READY_RANDOM, 90)
    sustained(case, others + [full], 8, body=(60, 300))
    case.sync()
    case.msdu_ready(READY_PERIODIC, 200, 800)
    sustained(case, others + [full], 4)
    case.sync(100000)
    case.msdu_ready(READY_HIGH)

    # a slow buffer manager fills the update queue with MPDUs awaiting handles
    case.handles(400, 900)
    case.desc_ready(READY_RANDOM, 128)
    sustained(case, others + [full, walk], 14, body=(20, 60), per_stream=(3, 6), loss=0.05, drop=0.0)
    case.sync(200000)
    case.handles(2, 6)
    case.desc_ready(READY_HIGH)

    flush_with_bars(case, [full, walk, small] + others)
    case.sync()
    check_all(case, [full, walk, small] + others)

    # Handles come back one at a time, and each MPDU leaves once its own handle is back. Two
    # batches fill the update queue one entry apart, so every queue entry waits behind a head
    # that may leave.
    stepped = Stream(case, 12, 0x6C, 4, 2000, 64)
    case.sync()
    for _ in range(2):
        case.hold_handles()
        for _ in range(2):
            send_ampdu(case, [stepped.data(stepped.take(), length=16) for _ in range(16)], gap=0, hold=True)
        wait_mpdus(case)
        case.cycles(100)
        for _ in range(32):
            case.return_handles(1)
            case.sync(2000)
        case.handles(2, 6)
        send_single(case, stepped.null(stepped.take()))
        case.sync()

    # A host read of the release head while its walk waits for room in the release queue, which
    # the walk of another agreement has filled. Nothing of the walk has been read out yet.
    filler = Stream(case, 10, 0x6A, 2, 0, 64)
    nine = Stream(case, 9, 0x69, 5, 700, 16)
    case.sync()
    send_ampdu(case, [filler.data(sn, length=16) for sn in range(1, 41)], gap=0)
    send_ampdu(case, [nine.data(sn, length=16) for sn in range(701, 706)], gap=0)
    case.sync()
    case.desc_ready(READY_LOW)
    send_single(case, filler.data(0, length=16))
    wait_mpdus(case)
    case.cycles(100)
    send_single(case, nine.data(700, length=16))
    wait_mpdus(case)
    case.cycles(100)
    status = rm.REG_TABLE_BASE + 16 * nine.index + 12
    case.read(status, mask=0x0FFF0001, expected=(case.model.register_read(status) & 0xFFFF) | (700 << 16))
    case.desc_ready(READY_HIGH)
    case.sync()
    filler.next, nine.next = 41, 706

    # Host reads of the release head while the walk of its agreement runs. Thirty in-order MPDUs
    # enter at one update a slot, and every read lies between the heads before and after them and
    # never goes back.
    case.hold_handles()
    sns = [nine.take() for _ in range(30)]
    send_ampdu(case, [nine.data(sn, length=16) for sn in sns[:15]], gap=0, hold=True)
    send_ampdu(case, [nine.data(sn, length=16) for sn in sns[15:]], gap=0, hold=True)
    wait_mpdus(case)
    low = case.model.register_read(status)
    case.op(OP_POLL_START, 0, status)
    case.cycles(200)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.sync()
    case.op(OP_POLL_STOP, 1, 0, low, case.model.register_read(status))

    # A BAR arrives while the in-order walk of its agreement waits on the host. The queued move
    # starts from where that walk ends, so it counts only the SNs that it skips itself as lost.
    mover = Stream(case, 11, 0x6B, 1, 16, 64)
    case.sync()
    send_ampdu(case, [mover.data(sn, length=16) for sn in range(17, 49)], gap=0)
    send_ampdu(case, [mover.data(sn, length=16) for sn in range(49, 80)], gap=0)
    case.sync()
    case.desc_ready(READY_LOW)
    send_single(case, mover.data(16, length=16))
    wait_mpdus(case)
    case.cycles(100)
    send_single(case, mover.bar(90))
    case.phy_wait()
    case.cycles(100)
    case.desc_ready(READY_HIGH)
    case.sync()
    mover.next = 90

    # A slot written again after its release: SN 64 past an in-order SN takes its slot while the
    # old descriptor still waits on the host, and desc_tready rises in each cycle around the
    # second update. Other agreements write the same bank in between.
    single = Stream(case, 13, 0x70, 0, 4000, 1)
    lone = Stream(case, 14, 0x71, 2, 100, 1)
    pair = Stream(case, 15, 0x72, 1, 300, 2)
    quad = Stream(case, 16, 0x73, 3, 2000, 4)
    wide = Stream(case, 17, 0x74, 4, 60, 16)
    whole = Stream(case, 18, 0x75, 5, 1000, 64)
    quick = Stream(case, 19, 0x76, 6, 3000, 64, timeout=2)
    slow = Stream(case, 20, 0x77, 7, 1500, 64, timeout=9)
    writers = [Stream(case, 21, 0x78, 0, 500, 64), Stream(case, 22, 0x79, 7, 3500, 64)]
    case.sync()
    for delay in range(20):
        rewritten_slot(case, (single, lone)[delay % 2], [], prefill=3, delay=delay)
    for delay in range(20):
        rewritten_slot(case, (single, lone)[delay % 2], writers, delay=delay)
    for delay in range(0, 48, 6):
        rewritten_slot(case, single, writers, prefill=5, gap=30, anchor=1, delay=delay)
    for delay in (1, 4, 6, 9):
        rewritten_slot(case, (lone, wide)[delay % 2], writers, "bar_first", delay=delay)
        rewritten_slot(case, pair, writers, "arrival", delay=delay)
        rewritten_slot(case, (quad, whole)[delay % 2], writers, "bar", delay=delay)
    case.write(rm.REG_TICK, 0)
    for delay in (1, 4, 7):
        for timed in (quick, slow):
            rewritten_slot(case, timed, writers, "timeout", delay=delay)
    case.write(rm.REG_TICK, rm.TICK_RESET)
    rewritten = [single, lone, pair, quad, wide, whole, quick, slow] + writers

    check_all(case, [stepped, filler, nine, mover] + rewritten)
    case.write_files(root)
    return case


def case_counters(root):
    case = Case("counters", "counters-opal")
    rng = case.rng

    # register map
    case.read(rm.REG_ID)
    case.read(rm.REG_PARAMS)
    case.read(rm.REG_TICK)
    case.read(rm.REG_IRQ_ENABLE)
    case.write(rm.REG_TICK, 0x1234)
    case.read(rm.REG_TICK)
    case.write(rm.REG_TICK, 0x0055, strobe=0x1)
    case.write(rm.REG_TICK, 0x0055, strobe=0x3)
    case.read(rm.REG_TICK)
    case.write(rm.REG_ID, 0)
    case.read(rm.REG_ID)
    case.write(rm.REG_IRQ_ENABLE, 0x55)
    case.read(rm.REG_IRQ_ENABLE)
    for address in (0x014, 0x044, 0x0FC, 0x110, 0x3FC, 0x600, 0x7FC, 0xC00, 0xFFC):
        case.read(address, expected=0)
        case.write(address, 0xFFFFFFFF)
        case.read(address, expected=0)
    case.write(rm.REG_AGR_TA_LO, 0xA1B2C3D4)
    case.write(rm.REG_AGR_TA_HI, 0x000F9876)
    case.write(rm.REG_AGR_CFG, 0xFFF3F123)
    case.read(rm.REG_AGR_TA_LO)
    case.read(rm.REG_AGR_TA_HI, mask=0xFFFFF)
    case.read(rm.REG_AGR_CFG)
    case.write(rm.REG_TICK, 1023)
    case.write(rm.REG_IRQ_ENABLE, 0x7F)

    polled = Stream(case, 3, 0x70, 4, 3500, 64)
    neighbours = [Stream(case, 2, 0x71, 4, 10, 32), Stream(case, 4, 0x72, 0, 20, 32)]
    case.sync()
    case.check_agreement(3)

    # finding 11: host reads of a counter while its agreement takes one update per slot
    for counter, burst in ((rm.CNT_STORED, 30), (rm.CNT_RELEASED, 30), (rm.CNT_STORED, 24)):
        address = rm.REG_COUNTER_BASE + 32 * 3 + 4 * counter
        low = case.model.agreements[3].counters[counter]
        case.hold_handles()
        sns = [polled.take() for _ in range(burst)]
        send_ampdu(case, [polled.data(sn, length=16) for sn in sns[:burst // 2]], gap=0, hold=True)
        send_ampdu(case, [polled.data(sn, length=16) for sn in sns[burst // 2:]], gap=0, hold=True)
        wait_mpdus(case)
        case.op(OP_POLL_START, 0, address)
        case.cycles(200)
        case.release_updates(HANDLES_DELAY, 2, 2)
        case.sync()
        high = case.model.agreements[3].counters[counter]
        case.op(OP_POLL_STOP, 1, 0, low, high)
        case.read(address)

    # polling a global counter and the window counters during mixed traffic
    case.op(OP_POLL_START, 0, rm.REG_GLOBAL_BASE + 4 * 8)
    low = case.model.globals["mpdu_ok"]
    sustained(case, [polled] + neighbours, 10, body=(20, 80))
    case.sync()
    case.op(OP_POLL_STOP, 1, 0, low, case.model.globals["mpdu_ok"])
    case.op(OP_POLL_START, 0, rm.REG_COUNTER_BASE + 32 * 2 + 4 * rm.CNT_DUP)
    low = case.model.agreements[2].counters[rm.CNT_DUP]
    for _ in range(4):
        sns = [neighbours[0].take() for _ in range(8)]
        send_ampdu(case, [neighbours[0].data(sn, length=20) for sn in sns[1:]]
                   + [neighbours[0].data(sn, retry=True, length=20) for sn in sns[1:]]
                   + [neighbours[0].data(sns[0], length=20)], gap=0)
    case.sync()
    case.op(OP_POLL_STOP, 1, 0, low, case.model.agreements[2].counters[rm.CNT_DUP])

    flush_with_bars(case, [polled] + neighbours)
    case.sync()
    check_all(case, [polled] + neighbours)

    # generations of every agreement after different numbers of set-ups, in batches of snapshots
    fresh = []
    for batch in (range(0, 13), range(13, rm.AGREEMENTS)):
        before = {}
        for slot, index in enumerate(batch):
            address = rm.REG_TABLE_BASE + 16 * index + 12
            before[index] = case.model.register_read(address)
            case.snap(slot, address)
        for index in batch:
            fresh.append(Stream(case, index, 0xD0 + index, index % 8, rng.randrange(4096), 16, timeout=100))
            for _ in range(index % 3 + 1):
                case.write(rm.REG_AGR_CMD, index | 0x100)
        for slot, index in enumerate(batch):
            address = rm.REG_TABLE_BASE + 16 * index + 12
            case.delta(slot, address, case.model.register_read(address) - before[index], mask=0x1F)
    for index in range(rm.AGREEMENTS, 64):
        case.read(rm.REG_TABLE_BASE + 16 * index + 12, expected=0)
    case.sync()

    # traffic and stale MPDUs on agreements of every generation
    send_ampdu(case, [stream.data(stream.take(), length=16) for stream in fresh], gap=0)
    case.sync()
    case.hold_handles()
    stale = [fresh[0], fresh[4], fresh[11]]
    send_ampdu(case, [stream.data(stream.take(), length=16) for stream in stale], gap=0, hold=True)
    wait_mpdus(case)
    for stream in stale:
        stream.next = rng.randrange(4096)
        case.setup(stream.index, stream.ta, stream.tid, stream.next, stream.size)
    case.release_updates(HANDLES_DELAY, 2, 6)
    case.sync()
    send_ampdu(case, [stream.data(stream.take(), length=16) for stream in fresh[::-1]], gap=0)
    case.sync()

    # A timeout of 100 ticks lets held MPDUs of every agreement wait more than 4,096 cycles, while
    # an update that lies 64 past its unread release head keeps the engine busy.
    walker = fresh[0]
    send_ampdu(case, [stream.data(rm.sn_add(stream.take(2), 1), length=16) for stream in fresh[1:]], gap=0)
    case.sync()
    case.desc_ready(READY_LOW)
    for _ in range(3):
        send_ampdu(case, [walker.data(walker.take(), length=16) for _ in range(24)], gap=0)
    case.cycles(9000)
    case.desc_ready(READY_HIGH)
    case.sync()
    flush_with_bars(case, fresh)
    case.sync()

    check_all(case, fresh[:1] + fresh[4:5])

    # counter read after a move past the window end and repeats of the moved SN
    # The repeats find their bit set while the move's walk runs, so they wait in the hold register
    # until it ends, and the read comes after the walk has closed.
    mover = Stream(case, 6, 0x1C6, 5, rng.randrange(4096), 4)
    start = mover.next
    send_single(case, mover.data(rm.sn_add(start, 1), length=16))
    case.sync()
    moved = rm.sn_add(start, 5)
    case.hold_handles()
    send_ampdu(case, [mover.data(moved, length=16)]
               + [mover.data(moved, retry=True, length=16) for _ in range(29)], gap=0, hold=True)
    mover.next = rm.sn_add(moved, 1)
    wait_mpdus(case)
    case.cycles(200)
    case.release_updates(HANDLES_DELAY, 2, 2)
    case.cycles(20)
    case.read(rm.REG_COUNTER_BASE + 32 * mover.index + 4 * rm.CNT_ADVANCE)
    case.sync()

    # counter reads while a walk waits for desc_tready
    # With the window start at bit 16 of a bitmap word, a run of more than 48 held SNs takes
    # three word decisions. While desc_tready is low the third waits for room in the release
    # queue, so the walk stays open until some 44 descriptors have left, one every 50 cycles.
    # Each read comes about 100 cycles after the first of them and 2,000 before the walk ends.
    advancer = Stream(case, 10, 0x1CA, 2, (rng.randrange(4096) & ~0x1F) | 16, 56)
    start = advancer.next
    case.desc_ready(READY_LOW)
    send_ampdu(case, [advancer.data(rm.sn_add(start, offset), length=16) for offset in range(1, 56)], gap=0)
    case.sync()
    send_single(case, advancer.data(rm.sn_add(start, 56), length=16))
    advancer.next = rm.sn_add(start, 57)
    wait_mpdus(case)
    case.cycles(100)
    case.desc_ready(READY_PERIODIC, 1, 49)
    case.cycles(150)
    case.read(rm.REG_COUNTER_BASE + 32 * advancer.index + 4 * rm.CNT_ADVANCE)
    case.desc_ready(READY_HIGH)
    case.sync()

    # timeout move over a run of 63
    case.write(rm.REG_TICK, 0xFFFF)
    waiter = Stream(case, 9, 0x1C9, 3, (rng.randrange(4096) & ~0x1F) | 16, 64, timeout=1)
    start = waiter.next
    case.desc_ready(READY_LOW)
    send_ampdu(case, [waiter.data(rm.sn_add(start, offset), length=16) for offset in range(1, 64)], gap=0)
    waiter.next = rm.sn_add(start, 64)
    case.sync()
    case.model.timeout_drain([waiter.index])
    case.collect()
    case.write(rm.REG_TICK, 0)
    case.cycles(40)
    case.desc_ready(READY_PERIODIC, 1, 49)
    case.cycles(150)
    case.read(rm.REG_COUNTER_BASE + 32 * waiter.index + 4 * rm.CNT_TIMEOUT)
    case.desc_ready(READY_HIGH)
    case.sync()
    case.write(rm.REG_TICK, 1023)
    check_all(case, [mover, advancer, waiter])
    case.write_files(root)
    return case


def case_bank(root):
    case = Case("bank", "bank-beryl")
    rng = case.rng
    releasing = Stream(case, 0, 0x80, 0, 4094, 64)
    writers = [Stream(case, i, 0x80 + i, 0, 1, 64) for i in (1, 2, 3)]
    case.sync()

    # SNs 0, 4 ... 60 all sit in one descriptor bank; a BAR releases them while others write that bank
    for round_number, pattern in enumerate(((READY_LOW, 0, 0), (READY_PERIODIC, 1, 2), (READY_HIGH, 0, 0),
                                            (READY_RANDOM, 100, 0))):
        base = releasing.next
        send_ampdu(case, [releasing.data(rm.sn_add(base, 2 + 4 * k), length=16) for k in range(16)])
        case.sync()
        case.desc_ready(*pattern)
        subframes = [releasing.bar(rm.sn_add(base, 64))]
        for k in range(1, 9):
            for writer in writers:
                subframes.append(writer.data(rm.sn_add(writer.next, 3 + 4 * (k - 1)), length=16))
        send_ampdu(case, subframes, gap=0)
        releasing.next = rm.sn_add(base, 64)
        if pattern[0] == READY_LOW:
            case.op(OP_WAIT_QUIET, 0, 600)
        case.desc_ready(READY_HIGH)
        case.sync()
        for writer in writers:
            send_single(case, writer.bar(rm.sn_add(writer.next, 40)))
            writer.next = rm.sn_add(writer.next, 40)
        case.sync()
        del round_number

    # full write buffer under a walk of one bank
    one_bank_walk(case, releasing, writers, HANDLES_BURST)

    check_all(case, [releasing] + writers)
    case.write_files(root)
    return case


def reset_in_traffic(case, streams, mask):
    """Traffic that a reset cuts in its last PSDU; what it delivers is not checked."""
    case.lenient()
    case.handles(20, 80)
    sustained(case, streams, 3, drop=0)
    last = streams[0]
    data, spans = frames.ampdu_layout([(last.data(last.take(), length=200), {}) for _ in range(4)])
    case.reset(mask, TRIGGER_PHY_WORD, len(case.phy) + spans[2][0] // 4)
    case.send_words_only(data, True)
    case.read(rm.REG_PARAMS, flags=AXI_MAY_FAIL)
    case.reset_wait()
    case.handles(2, 6)


def case_resets(root):
    case = Case("resets", "resets-ruby")
    rng = case.rng
    case.write(rm.REG_IRQ_ENABLE, 0x40)
    case.write(rm.REG_TICK, 500)
    streams = [Stream(case, 0, 0x90, 0, 100, 64), Stream(case, 1, 0x91, 1, 4000, 32)]
    sustained(case, streams, 4, drop=0)
    case.sync()

    # receive reset alone in the middle of an MPDU: earlier MPDUs are delivered, that one is dropped
    first = streams[0]
    sns = [first.take() for _ in range(4)]
    subframes = [(first.data(sn, length=300), {}) for sn in sns]
    data, spans = frames.ampdu_layout(subframes)
    cut_word = (spans[2][0] + 120) // 4
    case.reset(RESET_RX, TRIGGER_PHY_WORD, len(case.phy) + cut_word)
    case.model.cut_psdu(data, True, 2)
    case.collect()
    case.send_words_only(data, True)
    case.reset_wait()
    send_ampdu(case, [first.data(sns[2], retry=True), first.data(sns[3], retry=True),
                      first.data(first.take())], gap=0)
    case.sync()
    check_all(case, streams)

    # register-side reset alone during traffic and during a read: traffic goes on
    sustained(case, streams, 3, drop=0)
    case.reset(RESET_LITE, TRIGGER_AXI_AR, 0, 2 * LITE_PERIOD_PS)
    case.read(rm.REG_PARAMS, flags=AXI_MAY_FAIL)
    case.reset_wait()
    case.read(rm.REG_ID)
    case.read(rm.REG_IRQ_ENABLE)
    case.read(rm.REG_TICK)
    case.sync()
    check_all(case, streams)

    # core reset alone in mid-traffic, with a register read in flight
    reset_in_traffic(case, streams, RESET_CORE)
    case.model_core_reset()
    case.strict_again()
    case.read(rm.REG_ID)
    case.garbage(64)
    case.phy_wait()
    case.op(OP_WAIT_QUIET, 0, 300)
    case.check_globals()
    case.read(rm.REG_TABLE_BASE + 12, mask=1)
    case.read(rm.REG_COUNTER_BASE + 4 * rm.CNT_STORED)
    case.read(rm.REG_TICK)
    case.read(rm.REG_IRQ_ENABLE)
    streams = [Stream(case, 0, 0x90, 0, 700, 64), Stream(case, 1, 0x91, 1, 4000, 32)]
    sustained(case, streams, 3, drop=0)
    case.sync()
    check_all(case, streams)

    # every reset together in mid-traffic
    reset_in_traffic(case, streams, RESET_CORE | RESET_LITE | RESET_RX)
    case.model_core_reset()
    case.strict_again()
    case.read(rm.REG_PARAMS)
    case.phy_wait()
    case.op(OP_WAIT_QUIET, 0, 300)
    case.check_globals()
    streams = [Stream(case, 4, 0x94, 0, 5, 16), Stream(case, rm.AGREEMENTS - 2, 0x95, 7, 4090, 64)]
    sustained(case, streams, 4, drop=0)
    flush_with_bars(case, streams)
    case.sync()
    check_all(case, streams)

    # receive and register-side resets overlapping in mid-traffic, then a core reset to a known state
    case.lenient()
    sustained(case, streams, 3, drop=0)
    case.reset(RESET_RX, TRIGGER_PHY_WORD, len(case.phy) - 40)
    case.reset_wait()
    case.reset(RESET_LITE)
    case.reset_wait()
    case.read(rm.REG_ID)
    case.phy_wait()
    case.op(OP_WAIT_QUIET, 0, 500)
    case.reset(RESET_CORE)
    case.reset_wait()
    case.model_core_reset()
    case.strict_again()
    case.read(rm.REG_ID)
    streams = [Stream(case, 2, 0x96, 2, 33, 32)]
    sustained(case, streams, 3, drop=0)
    case.sync()
    check_all(case, streams)

    # core reset asserted again 1 to 4 core cycles after its release, in both lite_clk phases,
    # then a write and a PSDU at once
    for attempt in range(8):
        phase, gap = divmod(attempt, 4)
        case.reset(RESET_CORE, delay_ps=phase * CORE_PERIOD_PS)
        case.reset_wait()
        case.reset(RESET_CORE, delay_ps=gap * CORE_PERIOD_PS)
        case.reset_wait()
        case.model_core_reset()
        ta = station(0xD0 + attempt)
        ssn = 100 * attempt
        case.write(rm.REG_AGR_TA_LO, int.from_bytes(ta[0:4], "little"))
        send_single(case, case.plain_data(station(0xA9), attempt, length=60), gap=0)
        case.read(rm.REG_AGR_TA_LO)
        case.write(rm.REG_AGR_TA_HI, int.from_bytes(ta[4:6], "little") | (3 << 16))
        case.write(rm.REG_AGR_CFG, ssn | (15 << 12))
        case.write(rm.REG_AGR_CMD, 3 | 0x100)
        send_ampdu(case, [case.qos_data(ta, 3, ssn + offset, length=50) for offset in (1, 0)])
        case.sync()
        case.check_agreement(3)
        case.check_globals()

    # a set-up of a valid agreement still takes effect when a lite reset follows it by 0 to 3 core cycles
    stream = Stream(case, 5, 0x9C, 4, 300, 16)
    for delay in range(4):
        stream.take()
        send_ampdu(case, [stream.data(stream.take(), length=80) for _ in range(3)])
        case.sync()
        ssn = rm.sn_add(stream.next, 40)
        case.write(rm.REG_AGR_CFG, ssn | (15 << 12))
        case.write(rm.REG_AGR_CMD, stream.index | 0x100, flags=AXI_MAY_FAIL | AXI_BACKGROUND)
        case.reset(RESET_LITE, TRIGGER_AXI_AW, 0, delay * CORE_PERIOD_PS)
        case.reset_wait()
        stream.next = ssn
        send_ampdu(case, [stream.data(stream.take(), length=80) for _ in range(2)])
        case.sync()
        check_all(case, [stream])

    case.write_files(root)
    return case


def case_reset_crossings(root):
    case = Case("reset_crossings", "reset-crossings-amethyst")
    rng = case.rng
    stream = Stream(case, 0, 0xA0, 0, 0, 32)
    case.sync()

    # register-side reset in each lite_clk cycle of a write on its way to the core and back
    old = 1023
    for offset in range(8):
        new = 200 + offset
        case.write(rm.REG_TICK, new, flags=AXI_MAY_FAIL | AXI_BACKGROUND)
        case.reset(RESET_LITE, TRIGGER_AXI_AW, 0, offset * LITE_PERIOD_PS // 2)
        case.reset_wait()
        case.read_either(rm.REG_TICK, old, new)
        case.write(rm.REG_TICK, 300 + offset)
        old = 300 + offset
        case.read(rm.REG_TICK)

    # register-side reset in each half lite_clk cycle of a table read and of a counter read
    for address in (rm.REG_TABLE_BASE + 12, rm.REG_COUNTER_BASE + 4 * rm.CNT_STORED):
        for offset in range(8):
            case.reset(RESET_LITE, TRIGGER_AXI_AR, 0, offset * LITE_PERIOD_PS // 2)
            case.read(address, flags=AXI_MAY_FAIL)
            case.reset_wait()
            case.read(address)

    # core reset in each core_clk cycle of a counter read crossing into the core and back
    for offset in range(12):
        send_ampdu(case, [stream.data(stream.take(), length=30) for _ in range(2)])
        case.sync()
        address = rm.REG_COUNTER_BASE + 4 * rm.CNT_STORED
        case.reset(RESET_CORE, TRIGGER_AXI_AR, 0, offset * CORE_PERIOD_PS)
        case.read(address, flags=AXI_MAY_FAIL)
        case.reset_wait()
        case.model_core_reset()
        case.read(rm.REG_ID)
        case.read(address)
        case.read(rm.REG_TABLE_BASE + 12, mask=1)
        stream = Stream(case, 0, 0xA0, 0, rng.randrange(4096), 32)
        send_single(case, stream.data(stream.take(), length=40))
        case.sync()

    # receive reset in each core_clk cycle after the last word of an MPDU: delivered or dropped
    for offset in range(10):
        frame = case.plain_data(station(0xA8), offset, length=60)
        count = len(frames.words(frame))
        case.reset(RESET_RX, TRIGGER_PHY_WORD, len(case.phy) + count - 1, offset * CORE_PERIOD_PS)
        send_single(case, frame, optional=True)
        case.reset_wait()
        send_single(case, stream.data(stream.take(), length=40), gap=0)
        case.sync()

    # core reset in each core_clk cycle after the last word of an MPDU
    for offset in range(6):
        case.lenient()
        frame = stream.data(stream.take(), length=60)
        count = len(frames.words(frame))
        case.reset(RESET_CORE, TRIGGER_PHY_WORD, len(case.phy) + count - 1, offset * 2 * CORE_PERIOD_PS)
        case.send_words_only(frame, False)
        case.reset_wait()
        case.model_core_reset()
        case.strict_again()
        case.read(rm.REG_GLOBAL_BASE + 4 * 8)
        stream = Stream(case, 0, 0xA0, 0, rng.randrange(4096), 32)
        send_single(case, stream.data(stream.take(), length=40), gap=0)
        case.sync()

    # core reset while a teardown waits for its flush: the accepted write is answered with SLVERR
    stream.take()
    send_ampdu(case, [stream.data(stream.take(), length=30) for _ in range(3)])
    case.lenient()
    case.desc_ready(READY_LOW)
    case.teardown(stream.index, flags=AXI_BACKGROUND)
    case.cycles(300)
    case.op(OP_AXI_PENDING)
    case.reset(RESET_CORE)
    case.op(OP_AXI_WAIT, AXI_MAY_FAIL | AXI_MUST_FAIL)
    case.reset_wait()
    case.model_core_reset()
    case.desc_ready(READY_HIGH)
    case.strict_again()
    case.read(rm.REG_TABLE_BASE + 12 + 16 * stream.index, mask=1)
    stream = Stream(case, 0, 0xA0, 0, rng.randrange(4096), 32)
    send_single(case, stream.data(stream.take(), length=40))
    case.sync()

    check_all(case, [stream])
    case.write_files(root)
    return case


def case_random_mix(root):
    case = Case("random_mix", "mix-coral")
    rng = case.rng
    case.write(rm.REG_IRQ_ENABLE, 0x3F)
    streams = []
    for index in range(rm.AGREEMENTS):
        streams.append(Stream(case, index, 0xB0 + index // 4, index % 8, rng.randrange(4096),
                              rng.choice([1, 2, 8, 16, 32, 63, 64])))
    case.sync()
    for index in range(rm.AGREEMENTS):
        case.check_agreement(index, counters=False)
    for phase in range(4):
        case.desc_ready(READY_RANDOM, rng.randrange(120, 256))
        case.msdu_ready(READY_RANDOM, rng.randrange(120, 256))
        case.handles(2, rng.choice([4, 30, 120]))
        sustained(case, rng.sample(streams, 10), 6, loss=0.15, drop=0.05, null=0.05, amsdu=0.3)
        frag_stream = rng.choice(streams)
        sn = frag_stream.take()
        send_ampdu(case, [frag_stream.data(sn, fn=fn, more_frag=fn < 2, length=30) for fn in range(3)])
        case.sync()
        victim = rng.choice(streams)
        victim.__init__(case, victim.index, 0xC0 + phase, victim.tid, rng.randrange(4096), rng.choice([4, 64]))
        case.sync()
    case.desc_ready(READY_HIGH)
    case.msdu_ready(READY_HIGH)
    flush_with_bars(case, streams)
    case.sync()
    check_all(case, rng.sample(streams, 6))
    case.write_files(root)
    return case


RUNS = [case_workload, case_bar_latency, case_resets, case_reset_crossings, case_errors, case_window,
        case_teardown, case_defrag, case_backpressure, case_counters, case_bank, case_random_mix]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    for run in RUNS:
        name = run.__name__[len("case_"):]
        if arguments.runs and name not in arguments.runs:
            continue
        case = run(arguments.out)
        print(f"{name}: {len(case.prog)} steps, {len(case.phy)} PHY words, {len(case.msdu)} MSDU beats, "
              f"{len(case.desc)} descriptors")


if __name__ == "__main__":
    main()
