"""Testbench program, PHY words and expected results for one run, built step by step against the model."""

import os
import random

import frames
import rro_model as rm

# testbench opcodes, as decoded by tb/faience_rro_tb.sv
OP_END = 0x01
OP_PHY_SEND = 0x02
OP_PHY_WAIT = 0x03
OP_CYCLES = 0x04
OP_AXI_WRITE = 0x05
OP_AXI_READ = 0x06
OP_AXI_WAIT = 0x08
OP_EXPECT = 0x09
OP_SYNC = 0x0A
OP_LENIENT = 0x0B
OP_STRICT = 0x0C
OP_DESC_READY = 0x0D
OP_MSDU_READY = 0x0E
OP_HANDLES = 0x0F
OP_RESET = 0x10
OP_RESET_WAIT = 0x11
OP_SNAP = 0x12
OP_DELTA = 0x13
OP_POLL_START = 0x14
OP_POLL_STOP = 0x15
OP_IRQ_CHECK = 0x16
OP_BAR_ARM = 0x17
OP_FIGURES = 0x18
OP_WAIT_MPDUS = 0x19
OP_DRAIN_CHECK = 0x1A
OP_AXI_PENDING = 0x1C
OP_CONFIG = 0x1E
OP_WAIT_QUIET = 0x1F
OP_DESC_RISE = 0x20

# AXI flags
AXI_MAY_FAIL = 1
AXI_BACKGROUND = 2
AXI_EITHER = 4
AXI_MUST_FAIL = 8

# ready patterns
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_PERIODIC = 3

# handle modes
HANDLES_DELAY = 0
HANDLES_HOLD = 1
HANDLES_BURST = 2
HANDLES_COUNTED = 3

# reset masks and triggers
RESET_CORE = 1
RESET_LITE = 2
RESET_RX = 4
TRIGGER_NOW = 0
TRIGGER_PHY_WORD = 1
TRIGGER_AXI_AW = 2
TRIGGER_AXI_AR = 3

CLASS_NONE = 32
MOVE_LIMIT = 1 << 20
CORE_PERIOD_PS = 13333
LITE_PERIOD_PS = 26666
RX_PERIOD_PS = 25000

BSSID = frames.mac("02:a0:b0:c0:d0:e0")


def station(number):
    return bytes([0x02, 0x00, 0x5e, 0x10, (number >> 8) & 0xFF, number & 0xFF])


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.model = rm.RroModel()
        self.prog = []
        self.phy = []
        self.msdu = []
        self.desc = []
        self.snap_slots = {}
        self.next_sn = {}
        self.strict = True
        self.desc_mode = READY_HIGH
        self.timed = []
        self.op(OP_CONFIG, 0, self.rng.randrange(RX_PERIOD_PS), self.rng.getrandbits(32) | 1, 0)

    # raw program

    def op(self, code, a=0, b=0, c=0, d=0):
        self.prog.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    def cycles(self, count):
        self.op(OP_CYCLES, 0, count)

    # expectations

    def collect(self, optional=False):
        msdus, descriptors = self.model.take()
        if not self.strict:
            return
        for msdu in msdus:
            for data, keep, last, user in msdu.beats():
                entry = (msdu.mpdu_id << 48) | (int(optional) << 47) | (int(user) << 39) \
                    | (int(last) << 38) | (keep << 32) | data
                self.msdu.append(entry)
        for descriptor in descriptors:
            group = descriptor.group()
            klass = CLASS_NONE if group[0] == "none" else descriptor.agreement
            flags = (int(descriptor.loose_more_frag) << 2) | (int(optional) << 1) | int(group[0] == "discard")
            move = 0
            if descriptor.move and not optional and self.desc_mode == READY_HIGH:
                move = (descriptor.move - 1) % (MOVE_LIMIT - 1) + 1
                self.timed.append(len(self.desc))
            self.desc.append((klass << 88) | (flags << 84) | (move << 64) | descriptor.value())
        self.op(OP_EXPECT, 0, len(self.msdu), len(self.desc))

    def sync(self, timeout=40000):
        self.op(OP_SYNC, 0, timeout, self.outstanding())
        self.timed = []

    def outstanding(self):
        """Handles that the block holds at a quiet point: stored MPDUs and open fragment contexts."""
        count = 0
        for record in self.model.agreements:
            for slot in record.held.values():
                count += sum(1 for part in slot.parts if not part.no_handle)
        for context in self.model.contexts:
            if context.complete:
                continue
            count += sum(1 for part in context.parts if not part.no_handle)
        return count

    def lenient(self):
        self.sync()
        self.strict = False
        self.op(OP_LENIENT)

    def strict_again(self):
        self.strict = True
        self.model.take()
        self.op(OP_STRICT)

    # PHY

    def _words(self, psdu, ampdu, gap):
        start = len(self.phy)
        chunks = frames.words(psdu)
        for i, (data, count) in enumerate(chunks):
            word_gap = gap() if callable(gap) else (gap if i == 0 else 0)
            sop = i == 0
            eop = i == len(chunks) - 1
            self.phy.append((min(word_gap, 255) << 40) | (int(ampdu and sop) << 36) | (int(sop) << 35)
                            | (int(eop) << 34) | ((count % 4) << 32) | data)
        return start, len(self.phy) - start

    def garbage(self, count):
        """Words with phy_valid high outside any PSDU."""
        start = len(self.phy)
        for _ in range(count):
            self.phy.append((1 << 40) | self.rng.getrandbits(32))
        self.op(OP_PHY_SEND, len(self.phy) - start, start)

    def send(self, psdu, ampdu, gap=2, hold=False, optional=False):
        self.model.psdu(psdu, ampdu, hold=hold)
        self.collect(optional=optional)
        start, count = self._words(psdu, ampdu, gap)
        self.op(OP_PHY_SEND, count, start)
        return start, count

    def send_words_only(self, psdu, ampdu, gap=2):
        start, count = self._words(psdu, ampdu, gap)
        self.op(OP_PHY_SEND, count, start)
        return start, count

    def phy_wait(self):
        self.op(OP_PHY_WAIT)

    def release_updates(self, mode=HANDLES_DELAY, low=2, high=6):
        self.model.run_updates()
        self.collect()
        self.op(OP_HANDLES, mode, low, high)

    def return_handles(self, count):
        """Let the next count held handles go back. The updates up to the next one that waits for a
        handle leave, and the rest stay held."""
        pending = self.model.pending
        taken = 0
        returned = 0
        while taken < len(pending) and (returned < count or pending[taken].no_handle):
            returned += int(not pending[taken].no_handle)
            taken += 1
        self.model.pending = pending[:taken]
        self.model.run_updates()
        self.model.pending = pending[taken:]
        self.collect()
        self.op(OP_HANDLES, HANDLES_COUNTED, count)

    def hold_handles(self):
        self.op(OP_HANDLES, HANDLES_HOLD)

    def handles(self, low=2, high=6):
        self.op(OP_HANDLES, HANDLES_DELAY, low, high)

    def desc_ready(self, mode, first=0, second=0):
        # A release is timed only if desc_tready stays high from its update to the next sync.
        if mode != READY_HIGH:
            for index in self.timed:
                self.desc[index] &= ~((MOVE_LIMIT - 1) << 64)
            self.timed = []
        self.desc_mode = mode
        self.op(OP_DESC_READY, mode, first, second)

    def desc_rise(self, handles, delay):
        """desc_tready, held low, rises delay cycles after the next handles are taken. Releases
        stay untimed until the next desc_ready."""
        assert self.desc_mode == READY_LOW
        self.op(OP_DESC_RISE, handles, delay)

    def msdu_ready(self, mode, first=0, second=0):
        self.op(OP_MSDU_READY, mode, first, second)

    # registers

    def write(self, address, data, strobe=0xF, flags=0):
        if strobe == 0xF:
            self._model_write(address, data)
            self.collect()
        self.op(OP_AXI_WRITE, flags, address | (strobe << 16), data)

    def _model_write(self, address, data):
        model = self.model
        if address == rm.REG_TICK:
            model.tick = data & 0xFFFF
        elif address == rm.REG_IRQ_STATUS:
            model.irq_status &= ~data
        elif address == rm.REG_IRQ_ENABLE:
            model.irq_enable = data & 0x7F
        elif address == rm.REG_AGR_TA_LO:
            model.write_staging(address, data)
        elif address == rm.REG_AGR_TA_HI:
            model.write_staging(address, data & 0xFFFFF)
        elif address == rm.REG_AGR_CFG:
            model.write_staging(address, data)
        elif address == rm.REG_AGR_CMD:
            index = data & 0x3F
            setup = bool(data & 0x100)
            teardown = bool(data & 0x200)
            if setup and not teardown:
                ta = model.staging[rm.REG_AGR_TA_LO].to_bytes(4, "little") \
                    + (model.staging[rm.REG_AGR_TA_HI] & 0xFFFF).to_bytes(2, "little")
                tid = (model.staging[rm.REG_AGR_TA_HI] >> 16) & 0xF
                config = model.staging[rm.REG_AGR_CFG]
                model.setup(index, ta, tid, config & 0xFFF, ((config >> 12) & 0x3F) + 1, config >> 20)
            elif teardown and not setup:
                model.teardown(index)

    def read(self, address, mask=0xFFFFFFFF, flags=0, expected=None):
        value = self.model.register_read(address) if expected is None else expected
        self.op(OP_AXI_READ, flags, address, value & mask, mask)

    def read_either(self, address, first, second, flags=0):
        self.op(OP_AXI_READ, flags | AXI_EITHER, address, first, second)

    def setup(self, index, ta, tid, ssn, size, timeout=0):
        self.write(rm.REG_AGR_TA_LO, int.from_bytes(ta[0:4], "little"))
        self.write(rm.REG_AGR_TA_HI, int.from_bytes(ta[4:6], "little") | (tid << 16))
        self.write(rm.REG_AGR_CFG, ssn | ((size - 1) << 12) | (timeout << 20))
        self.write(rm.REG_AGR_CMD, index | 0x100)
        self.next_sn[index] = ssn

    def teardown(self, index, flags=0):
        self.write(rm.REG_AGR_CMD, index | 0x200, flags=flags)

    def check_agreement(self, index, counters=True):
        base = rm.REG_TABLE_BASE + 16 * index
        self.read(base)
        self.read(base + 4)
        self.read(base + 8)
        # the generation is checked relative to a snapshot where it matters
        self.read(base + 12, mask=0x0FFF0001)
        if counters:
            for counter in range(rm.COUNTERS_PER_AGREEMENT):
                self.read(rm.REG_COUNTER_BASE + 32 * index + 4 * counter)

    def check_globals(self):
        for i in range(len(rm.GLOBAL_COUNTERS)):
            self.read(rm.REG_GLOBAL_BASE + 4 * i)
        self.read(rm.REG_IRQ_STATUS)
        self.irq_check()

    def irq_check(self):
        self.op(OP_IRQ_CHECK, 0, 0, int(bool(self.model.irq_status & self.model.irq_enable)))

    def snap(self, slot, address):
        self.op(OP_SNAP, slot, address)

    def delta(self, slot, address, amount, mask=0xFFFFFFFF):
        self.op(OP_DELTA, slot, address, amount & mask, mask)

    # resets

    def reset(self, mask, trigger=TRIGGER_NOW, argument=0, delay_ps=0, lite_cycles=32):
        self.op(OP_RESET, mask | (lite_cycles << 8), trigger, argument, delay_ps)

    def reset_wait(self):
        self.op(OP_RESET_WAIT)

    def model_core_reset(self):
        next_id = self.model.next_mpdu_id
        self.model.reset_core()
        self.model.next_mpdu_id = next_id

    # frames

    def payload(self, length):
        head = b"\xaa\xaa\x03\x00\x00\x00\x08\x00"
        body = bytes(self.rng.getrandbits(8) for _ in range(max(0, length - len(head))))
        return (head + body)[:length]

    def take_sn(self, index, count=1):
        sn = self.next_sn[index]
        self.next_sn[index] = rm.sn_add(sn, count)
        return sn

    def qos_data(self, ta, tid, sn, length=None, amsdu_parts=None, fn=0, more_frag=False, retry=False,
                 da=None, four_address=False):
        flags = frames.FLAG_TO_DS | (frames.FLAG_MORE_FRAG if more_frag else 0) \
            | (frames.FLAG_RETRY if retry else 0)
        if four_address:
            flags |= frames.FLAG_FROM_DS
        da = da or frames.mac("02:dd:00:00:00:%02x" % (sn & 0xFF))
        addr4 = station(0x7F0 + (sn & 0xF)) if four_address else None
        if amsdu_parts is not None:
            subframes = [(frames.mac("02:dd:00:00:01:%02x" % i), station(0x500 + i), self.payload(size))
                         for i, size in enumerate(amsdu_parts)]
            body = frames.amsdu_body(subframes)
        else:
            body = self.payload(length if length is not None else self.rng.randrange(40, 300))
        header = frames.data_header(frames.FC_QOS_DATA, flags, BSSID, ta, da, sn, fn, addr4=addr4,
                                    tid=tid, amsdu=amsdu_parts is not None)
        return frames.mpdu(header, body)

    def qos_null(self, ta, tid, sn):
        header = frames.data_header(frames.FC_QOS_NULL, frames.FLAG_TO_DS, BSSID, ta, BSSID, sn, tid=tid)
        return frames.mpdu(header)

    def plain_data(self, ta, sn, length=None, fn=0, more_frag=False):
        flags = frames.FLAG_TO_DS | (frames.FLAG_MORE_FRAG if more_frag else 0)
        header = frames.data_header(frames.FC_DATA, flags, BSSID, ta, frames.mac("02:dd:00:00:02:01"),
                                    sn, fn)
        return frames.mpdu(header, self.payload(length if length is not None else self.rng.randrange(40, 200)))

    def beacon(self, ta, sn):
        header = bytes([frames.FC_BEACON, 0]) + b"\x00\x00" + b"\xff" * 6 + ta + ta \
            + frames.sequence_control(sn)
        return frames.mpdu(header, self.payload(60))

    def bar(self, ta, tid, ssn):
        return frames.bar(BSSID, ta, tid, ssn)

    def ampdu(self, mpdus):
        """An A-MPDU whose delimiters are checked to be the only ones a word scan finds."""
        data = frames.ampdu([(m, {}) if isinstance(m, (bytes, bytearray)) else m for m in mpdus])
        return data

    # output

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by model/make_cases.py, case {self.name}, seed {self.seed}\n"
        self.op(OP_END)
        tables = {
            "prog.mem": ["%02x%06x%08x%08x%08x" % entry for entry in self.prog],
            "phy.mem": ["%012x" % word for word in self.phy] or ["000000000000"],
            "msdu.mem": ["%016x" % entry for entry in self.msdu] or ["0000000000000000"],
            "desc.mem": ["%024x" % entry for entry in self.desc] or ["0" * 24],
        }
        for name, lines in tables.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines) + "\n")
