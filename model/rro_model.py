"""Reference model of Faience-RRO at its ports, in FCS-verdict order and without cycle timing."""

import re
import struct
import zlib
from pathlib import Path

import frames

# The sizing parameter is read from the RTL package, so the model follows it.
_PACKAGE = (Path(__file__).resolve().parent.parent / "rtl" / "rro_pkg.sv").read_text()
AGREEMENTS = int(re.search(r"localparam int AGREEMENTS = (\d+);", _PACKAGE).group(1))
DESC_BANKS = (AGREEMENTS + 7) // 8
DEFRAG_CONTEXTS = 8
COUNTERS_PER_AGREEMENT = 6 if AGREEMENTS > 32 else 8
SN_MOD = 4096
STAGING_BYTES = 4096

ID_VALUE = 0x52524F01
PARAMS_VALUE = AGREEMENTS | (DESC_BANKS << 8) | (DEFRAG_CONTEXTS << 12) | (COUNTERS_PER_AGREEMENT << 16)
TICK_RESET = 1023

# descriptor status
IN_ORDER = 0
FLUSH_BAR = 1
FLUSH_TIMEOUT = 2
FLUSH_TEARDOWN = 3
FLUSH_ADVANCE = 4
NO_AGREEMENT = 5
DISCARD_DUP = 8
DISCARD_OLD = 9
DISCARD_NO_CTX = 10
DISCARD_FRAG = 11

# per-agreement counters
CNT_STORED = 0
CNT_DUP = 1
CNT_OLD = 2
CNT_ADVANCE = 3
CNT_BAR = 4
CNT_TIMEOUT = 5
CNT_RELEASED = 6
CNT_LOST = 7

# global counters, in register order from 0x020
GLOBAL_COUNTERS = ["fcs_error", "delimiter_error", "oversize_drop", "not_data_drop",
                   "malformed_amsdu", "no_context", "frag_lost", "no_agreement", "mpdu_ok"]

# interrupt status bits
IRQ_BITS = {"fcs_error": 0, "delimiter_error": 1, "oversize_drop": 2, "malformed_amsdu": 3,
            "no_context": 4, "timeout": 5, "no_agreement": 6}

# register addresses
REG_ID = 0x000
REG_PARAMS = 0x004
REG_TICK = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_GLOBAL_BASE = 0x020
REG_AGR_TA_LO = 0x100
REG_AGR_TA_HI = 0x104
REG_AGR_CFG = 0x108
REG_AGR_CMD = 0x10C
REG_TABLE_BASE = 0x400
REG_COUNTER_BASE = 0x800


def handle_of(mpdu_id):
    """Handle that the testbench's buffer manager returns for the MPDU with this id."""
    return (mpdu_id * 0x9E3B + 0x5A5A) & 0xFFFF


def sn_add(sn, count):
    return (sn + count) % SN_MOD


def sn_offset(sn, start):
    return (sn - start) % SN_MOD


class Descriptor:
    __slots__ = ("handle", "sn", "fn", "tid", "agreement", "status", "no_handle", "more_frag", "amsdu",
                 "loose_more_frag", "move")

    def __init__(self, handle, sn, fn, tid, agreement, status, no_handle, more_frag, amsdu,
                 loose_more_frag=False):
        self.handle = handle
        self.sn = sn
        self.fn = fn
        self.tid = tid
        self.agreement = agreement
        self.status = status
        self.no_handle = no_handle
        self.more_frag = more_frag
        self.amsdu = amsdu
        self.loose_more_frag = loose_more_frag
        self.move = 0

    def value(self):
        agreement = 0 if self.status == NO_AGREEMENT else self.agreement
        return (self.handle & 0xFFFF) | ((self.sn & 0xFFF) << 16) | ((self.fn & 0xF) << 28) \
            | ((self.tid & 0xF) << 32) | ((agreement & 0x3F) << 36) | ((self.status & 0xF) << 42) \
            | (int(self.no_handle) << 46) | (int(self.more_frag) << 47) | (int(self.amsdu) << 48)

    def group(self):
        """Ordering group: ('none',), ('release', n) or ('discard', n)."""
        if self.status == NO_AGREEMENT:
            return ("none",)
        if self.status < NO_AGREEMENT:
            return ("release", self.agreement)
        return ("discard", self.agreement)

    def with_status(self, status):
        return Descriptor(self.handle, self.sn, self.fn, self.tid, self.agreement, status,
                          self.no_handle, self.more_frag, self.amsdu, self.loose_more_frag)

    def __repr__(self):
        return (f"Descriptor(agr={self.agreement} sn={self.sn} fn={self.fn} tid={self.tid} "
                f"status={self.status} handle={self.handle:04x} no_handle={int(self.no_handle)} "
                f"more_frag={int(self.more_frag)} amsdu={int(self.amsdu)})")


class Msdu:
    __slots__ = ("mpdu_id", "data", "last_of_mpdu")

    def __init__(self, mpdu_id, data, last_of_mpdu):
        self.mpdu_id = mpdu_id
        self.data = data
        self.last_of_mpdu = last_of_mpdu

    def beats(self):
        """(tdata, tkeep, tlast, tuser) for every beat."""
        out = []
        length = len(self.data)
        for i in range(0, length, 4):
            chunk = self.data[i:i + 4]
            last = i + 4 >= length
            keep = (1 << len(chunk)) - 1
            out.append((int.from_bytes(chunk.ljust(4, b"\x00"), "little"), keep, last,
                        last and self.last_of_mpdu))
        return out


class Update:
    """An MPDU or BAR on its way from the verdict to the reorder engine."""

    def __init__(self, kind, agreement, generation, sn, fn, more_frag, tid, amsdu, handle, no_handle):
        self.kind = kind
        self.agreement = agreement
        self.generation = generation
        self.sn = sn
        self.fn = fn
        self.more_frag = more_frag
        self.tid = tid
        self.amsdu = amsdu
        self.handle = handle
        self.no_handle = no_handle

    def descriptor(self, status, agreement=None):
        return Descriptor(self.handle, self.sn, self.fn, self.tid,
                          self.agreement if agreement is None else agreement, status,
                          self.no_handle, self.more_frag, self.amsdu)


class Slot:
    """A stored MSDU or MPDU: one descriptor per fragment handle."""

    def __init__(self, parts, context=None):
        self.parts = parts
        self.context = context


class Agreement:
    def __init__(self):
        self.valid = False
        self.generation = 0
        self.ta = b"\x00" * 6
        self.tid = 0
        self.window_start = 0
        self.size = 1
        self.timeout = 0
        self.held = {}
        self.counters = [0] * COUNTERS_PER_AGREEMENT


class DefragContext:
    def __init__(self, agreement, sn):
        self.agreement = agreement
        self.sn = sn
        self.parts = []
        self.complete = False


class RroModel:
    def __init__(self):
        self.next_mpdu_id = 0
        self.move = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.agreements = [Agreement() for _ in range(AGREEMENTS)]
        self.contexts = []
        self.globals = {name: 0 for name in GLOBAL_COUNTERS}
        self.irq_status = 0
        self.irq_enable = 0
        self.tick = TICK_RESET
        self.staging = {REG_AGR_TA_LO: 0, REG_AGR_TA_HI: 0, REG_AGR_CFG: 0}
        self.pending = []
        self.msdus = []
        self.descriptors = []

    # outputs, taken by the caller

    def take(self):
        msdus, descriptors = self.msdus, self.descriptors
        self.msdus, self.descriptors = [], []
        return msdus, descriptors

    def _emit(self, descriptor):
        self.descriptors.append(descriptor)

    def _event(self, name, amount=1):
        self.globals[name] = (self.globals[name] + amount) & 0xFFFFFFFF
        if name in IRQ_BITS and amount:
            self.irq_status |= 1 << IRQ_BITS[name]

    def _count(self, agreement, counter, amount=1):
        record = self.agreements[agreement]
        record.counters[counter] = (record.counters[counter] + amount) & 0xFFFFFFFF

    def new_mpdu_id(self):
        while True:
            mpdu_id = self.next_mpdu_id
            self.next_mpdu_id += 1
            if handle_of(mpdu_id) != 0:
                return mpdu_id

    # registers

    def lookup(self, ta, tid):
        for index, record in enumerate(self.agreements):
            if record.valid and record.ta == ta and record.tid == tid:
                return index, record.generation
        return None, None

    def write_staging(self, address, value):
        self.staging[address] = value

    def setup(self, index, ta, tid, ssn, size, timeout):
        if self.agreements[index].valid:
            self.teardown(index)
        record = self.agreements[index]
        record.valid = True
        record.ta = ta
        record.tid = tid
        record.window_start = ssn
        record.size = size
        record.timeout = timeout
        record.held = {}

    def teardown(self, index):
        record = self.agreements[index]
        if not record.valid:
            return
        self.move += 1
        released = 0
        for offset in range(record.size):
            sn = sn_add(record.window_start, offset)
            if sn in record.held:
                self._release_slot(index, sn, FLUSH_TEARDOWN)
                released += 1
        self._count(index, CNT_RELEASED, released)
        record.held = {}
        record.valid = False
        # The block never lets a generation come round to an update still in flight, so the model
        # counts generations without a wrap and shows only the low four bits.
        record.generation += 1
        self._close_context(index)

    def register_read(self, address):
        """Expected read data at a quiet point."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_PARAMS:
            return PARAMS_VALUE
        if address == REG_TICK:
            return self.tick
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if REG_GLOBAL_BASE <= address <= REG_GLOBAL_BASE + 4 * (len(GLOBAL_COUNTERS) - 1) and address % 4 == 0:
            return self.globals[GLOBAL_COUNTERS[(address - REG_GLOBAL_BASE) // 4]]
        if address in self.staging:
            return self.staging[address]
        if REG_TABLE_BASE <= address < REG_TABLE_BASE + 16 * AGREEMENTS:
            record = self.agreements[(address - REG_TABLE_BASE) // 16]
            field = address % 16
            if field == 0:
                return int.from_bytes(record.ta[0:4], "little")
            if field == 4:
                return int.from_bytes(record.ta[4:6], "little") | (record.tid << 16)
            if field == 8:
                return record.window_start | ((record.size - 1) << 12) | (record.timeout << 20)
            return int(record.valid) | ((record.generation % 16) << 1) | (record.window_start << 16)
        if REG_COUNTER_BASE <= address < REG_COUNTER_BASE + 32 * AGREEMENTS:
            record = self.agreements[(address - REG_COUNTER_BASE) // 32]
            return record.counters[(address % 32) // 4]
        return 0

    # receive path

    def psdu(self, data, ampdu, hold=False):
        """Parse one PSDU. Updates go to the engine at once unless hold is set."""
        if not ampdu:
            if len(data) > STAGING_BYTES:
                self._event("oversize_drop")
            else:
                self._mpdu(data)
        else:
            position = 0
            while position + 4 <= len(data):
                word = int.from_bytes(data[position:position + 4], "little")
                length = frames.parse_delimiter(word)
                if length is None:
                    self._event("delimiter_error")
                    position += 4
                    continue
                if length == 0:
                    position += 4
                    continue
                if position + 4 + length > len(data):
                    break
                self._mpdu(data[position + 4:position + 4 + length])
                position += 4 + length
                position += (-position) % 4
        if not hold:
            self.run_updates()

    def cut_psdu(self, data, ampdu, mpdu_count, hold=False):
        """A PSDU cut short by a receive reset: only its first mpdu_count MPDUs get a verdict."""
        if not ampdu:
            if mpdu_count:
                self.psdu(data, ampdu, hold)
            return
        position = 0
        done = 0
        while position + 4 <= len(data) and done < mpdu_count:
            word = int.from_bytes(data[position:position + 4], "little")
            length = frames.parse_delimiter(word)
            if length is None:
                self._event("delimiter_error")
                position += 4
                continue
            if length == 0:
                position += 4
                continue
            self._mpdu(data[position + 4:position + 4 + length])
            done += 1
            position += 4 + length
            position += (-position) % 4
        if not hold:
            self.run_updates()

    def _mpdu(self, frame):
        if len(frame) < 4 or zlib.crc32(frame[:-4]) & 0xFFFFFFFF != struct.unpack("<I", frame[-4:])[0]:
            self._event("fcs_error")
            return
        self._event("mpdu_ok")
        frame_type = (frame[0] >> 2) & 3
        subtype = frame[0] >> 4
        if frame_type == 1 and subtype == 8:
            control = int.from_bytes(frame[16:18], "little")
            ssn = int.from_bytes(frame[18:20], "little") >> 4
            tid = control >> 12
            index, generation = self.lookup(bytes(frame[10:16]), tid)
            self.pending.append(Update("bar", index, generation, ssn, 0, False, tid, False, 0, True))
            return
        if frame_type != 2:
            self._event("not_data_drop")
            return
        to_ds = frame[1] & frames.FLAG_TO_DS
        from_ds = frame[1] & frames.FLAG_FROM_DS
        more_frag = bool(frame[1] & frames.FLAG_MORE_FRAG)
        addr1, addr2, addr3 = frame[4:10], frame[10:16], frame[16:22]
        sequence = int.from_bytes(frame[22:24], "little")
        header = 24
        addr4 = None
        if to_ds and from_ds:
            addr4 = frame[24:30]
            header = 30
        qos = bool(subtype & 8)
        tid = 0
        amsdu = False
        if qos:
            tid = frame[header] & 0xF
            amsdu = bool(frame[header] & 0x80)
            header += 2
        body = frame[header:-4]
        null = bool(subtype & 4)
        da = addr3 if to_ds else addr1
        sa = addr4 if (to_ds and from_ds) else (addr3 if from_ds else addr2)

        payloads = []
        if not null and body:
            if amsdu:
                payloads = self._split(body)
            else:
                payloads = [bytes(da) + bytes(sa) + bytes(body)]
        handle, no_handle = 0, True
        if payloads:
            mpdu_id = self.new_mpdu_id()
            handle, no_handle = handle_of(mpdu_id), False
            for i, payload in enumerate(payloads):
                self.msdus.append(Msdu(mpdu_id, payload, i == len(payloads) - 1))

        index, generation = (self.lookup(bytes(addr2), tid) if qos else (None, None))
        self.pending.append(Update("data", index, generation, sequence >> 4, sequence & 0xF, more_frag,
                                   tid, amsdu, handle, no_handle))

    def _split(self, body):
        out = []
        if len(body) > frames.MAX_AMSDU_BYTES:
            self._event("malformed_amsdu")
            return out
        position = 0
        while position < len(body):
            if position + 14 > len(body):
                self._event("malformed_amsdu")
                break
            length = int.from_bytes(body[position + 12:position + 14], "big")
            if position + 14 + length > len(body):
                self._event("malformed_amsdu")
                break
            out.append(bytes(body[position:position + 12]) + bytes(body[position + 14:position + 14 + length]))
            position += 14 + length
            position += (-position) % 4
        return out

    # update queue into the engine

    def run_updates(self):
        pending, self.pending = self.pending, []
        for update in pending:
            self._update(update)

    def _update(self, update):
        index = update.agreement
        if index is not None and (not self.agreements[index].valid
                                  or self.agreements[index].generation != update.generation):
            index = None
        if update.kind == "bar":
            if index is not None:
                self._bar(index, update.sn)
            return
        if index is None:
            self._emit(update.descriptor(NO_AGREEMENT, 0))
            self._event("no_agreement")
            return
        if update.more_frag or update.fn:
            slot = self._defrag(index, update)
            if slot is None:
                return
        else:
            if self._context_of(index) is not None:
                self._close_context(index)
            slot = Slot([update.descriptor(IN_ORDER)])
        self._window(index, update.sn, slot)

    # defragmentation

    def _context_of(self, index):
        """The agreement's open context, which still takes fragments."""
        for context in self.contexts:
            if context.agreement == index and not context.complete:
                return context
        return None

    def _completed_context(self, index, sn):
        for context in self.contexts:
            if context.agreement == index and context.sn == sn and context.complete:
                return context
        return None

    def _free_slot(self, slot):
        # a defragmented MSDU keeps its context until its slot is released or discarded
        if slot.context is not None:
            self.contexts.remove(slot.context)

    def _close_context(self, index):
        context = self._context_of(index)
        if context is None:
            return
        for part in context.parts:
            self._emit(part.with_status(DISCARD_FRAG))
            self._event("frag_lost")
        self.contexts.remove(context)

    def _discard_fragment(self, update, index, status):
        descriptor = update.descriptor(status, index)
        descriptor.loose_more_frag = True
        self._emit(descriptor)

    def _defrag(self, index, update):
        if self._completed_context(index, update.sn) is not None:
            self._discard_fragment(update, index, DISCARD_DUP)
            return None
        context = self._context_of(index)
        if context is not None and context.sn != update.sn:
            self._close_context(index)
            context = None
        if context is None:
            if update.fn != 0:
                self._discard_fragment(update, index, DISCARD_FRAG)
                self._event("frag_lost")
                return None
            if len(self.contexts) >= DEFRAG_CONTEXTS:
                self._discard_fragment(update, index, DISCARD_NO_CTX)
                self._event("no_context")
                return None
            context = DefragContext(index, update.sn)
            self.contexts.append(context)
        expected = len(context.parts)
        if update.fn < expected:
            self._discard_fragment(update, index, DISCARD_DUP)
            return None
        if update.fn > expected:
            self._close_context(index)
            self._discard_fragment(update, index, DISCARD_FRAG)
            self._event("frag_lost")
            return None
        context.parts.append(update.descriptor(IN_ORDER))
        if update.more_frag:
            return None
        context.complete = True
        parts = context.parts
        for i, part in enumerate(parts):
            part.more_frag = i < len(parts) - 1
        return Slot(parts, context)

    # window

    # The descriptors of one release (a window move or a teardown) carry its number, by which the
    # testbench times the release rate.
    def _release_slot(self, index, sn, status):
        slot = self.agreements[index].held.pop(sn)
        for part in slot.parts:
            descriptor = part.with_status(status)
            descriptor.move = self.move
            self._emit(descriptor)
        self._free_slot(slot)

    def _release_run(self, index, status):
        record = self.agreements[index]
        released = 0
        while record.window_start in record.held:
            self._release_slot(index, record.window_start, status)
            record.window_start = sn_add(record.window_start, 1)
            released += 1
        self._count(index, CNT_RELEASED, released)

    def _move_to(self, index, new_start, status):
        """Release every held slot before new_start, skipping holes."""
        record = self.agreements[index]
        distance = sn_offset(new_start, record.window_start)
        released = 0
        for offset in range(min(distance, record.size)):
            sn = sn_add(record.window_start, offset)
            if sn in record.held:
                self._release_slot(index, sn, status)
                released += 1
        self._count(index, CNT_RELEASED, released)
        self._count(index, CNT_LOST, min(distance, record.size) - released)
        record.window_start = new_start

    def _window(self, index, sn, slot):
        record = self.agreements[index]
        offset = sn_offset(sn, record.window_start)
        if offset >= 2048:
            for part in slot.parts:
                self._emit(part.with_status(DISCARD_OLD))
            self._count(index, CNT_OLD)
            self._free_slot(slot)
            return
        if 0 < offset < record.size and sn in record.held:
            for part in slot.parts:
                self._emit(part.with_status(DISCARD_DUP))
            self._count(index, CNT_DUP)
            self._free_slot(slot)
            return
        self.move += 1
        if offset >= record.size:
            self._move_to(index, sn_add(sn, 1 - record.size), FLUSH_ADVANCE)
            self._count(index, CNT_ADVANCE)
        record.held[sn] = slot
        self._count(index, CNT_STORED)
        self._release_run(index, IN_ORDER)

    def _bar(self, index, ssn):
        record = self.agreements[index]
        self._count(index, CNT_BAR)
        offset = sn_offset(ssn, record.window_start)
        if offset == 0 or offset >= 2048:
            return
        self.move += 1
        self._move_to(index, ssn, FLUSH_BAR)
        self._release_run(index, IN_ORDER)

    def timeout_drain(self, indices=None):
        """Timeout moves until no agreement with a timeout holds an MPDU."""
        for index, record in enumerate(self.agreements):
            if indices is not None and index not in indices:
                continue
            if not record.valid or record.timeout == 0:
                continue
            while record.held:
                self.move += 1
                skipped = 0
                while record.window_start not in record.held:
                    record.window_start = sn_add(record.window_start, 1)
                    skipped += 1
                self._count(index, CNT_LOST, skipped)
                self._release_run(index, FLUSH_TIMEOUT)
                self._count(index, CNT_TIMEOUT)
                self.irq_status |= 1 << IRQ_BITS["timeout"]

    def held_runs(self, index):
        """Timeout moves that a drain of this agreement takes."""
        record = self.agreements[index]
        runs = 0
        previous = False
        for offset in range(record.size):
            present = sn_add(record.window_start, offset) in record.held
            if present and not previous:
                runs += 1
            previous = present
        return runs
