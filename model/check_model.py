#!/usr/bin/env python3
"""Checks of the reference model against the worked cases of the interface specification."""

import os
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames
import rro_model as rm
from case_builder import Case, station

results = []


def check(name, condition):
    results.append((name, bool(condition)))
    if not condition:
        print(f"FAILED: {name}")


def statuses(descriptors):
    return [(d.sn, d.status) for d in descriptors]


def fresh(size=64, ssn=0, timeout=0):
    case = Case("check", "model-check")
    case.setup(0, station(1), 0, ssn, size, timeout)
    case.model.take()
    return case


# known vectors
check("null delimiter is 0x4E140000", frames.delimiter_word(0) == 0x4E140000)
check("delimiter round trip", all(frames.parse_delimiter(frames.delimiter_word(n)) == n for n in range(0, 4096, 97)))
check("corrupted delimiter rejected", frames.parse_delimiter(frames.delimiter_word(100) ^ (1 << 20)) is None)
check("FCS is the 802.3 CRC-32, low byte first", frames.fcs(b"123456789") == bytes.fromhex("2639f4cb"))
check("FCS of an MPDU checks", zlib.crc32(frames.mpdu(b"\x88\x01" + bytes(24), b"abc")[:-4]) ==
      int.from_bytes(frames.mpdu(b"\x88\x01" + bytes(24), b"abc")[-4:], "little"))

# the specification's window example
case = fresh()
model = case.model
model.psdu(case.qos_data(station(1), 0, 1, length=40), False)
model.psdu(case.qos_data(station(1), 0, 65, length=40), False)
_, out = model.take()
check("SN 65 releases SN 1 with FLUSH_ADVANCE", statuses(out) == [(1, rm.FLUSH_ADVANCE)])
check("window start moves to 2", model.agreements[0].window_start == 2)
model.psdu(case.bar(station(1), 0, 100), False)
_, out = model.take()
check("BAR 100 releases SN 65 with FLUSH_BAR", statuses(out) == [(65, rm.FLUSH_BAR)])
check("window start is 100", model.agreements[0].window_start == 100)

# in-order run and duplicates
case = fresh(size=8, ssn=4094)
model = case.model
for sn in (4095, 0, 4095):
    model.psdu(case.qos_data(station(1), 0, sn, length=30), False)
_, out = model.take()
check("duplicate of a held SN", statuses(out) == [(4095, rm.DISCARD_DUP)])
model.psdu(case.qos_data(station(1), 0, 4094, length=30), False)
_, out = model.take()
check("in-order run across SN 4095", statuses(out) == [(4094, 0), (4095, 0), (0, 0)])
model.psdu(case.qos_data(station(1), 0, 4090, length=30), False)
_, out = model.take()
check("SN behind the window is old", statuses(out) == [(4090, rm.DISCARD_OLD)])
check("counters stored, duplicate, old, released",
      model.agreements[0].counters[:3] == [3, 1, 1] and model.agreements[0].counters[rm.CNT_RELEASED] == 3)

# window size 1
case = fresh(size=1, ssn=100)
model = case.model
model.psdu(case.qos_data(station(1), 0, 101, length=30), False)
_, out = model.take()
check("size 1: the next SN moves the window and is released", statuses(out) == [(101, rm.IN_ORDER)])
check("size 1: one hole lost", model.agreements[0].counters[rm.CNT_LOST] == 1)

# timeout drain over single holes
case = fresh(size=16, ssn=0, timeout=4)
model = case.model
for sn in (1, 2, 4, 6):
    model.psdu(case.qos_data(station(1), 0, sn, length=30), False)
model.take()
check("three runs held", model.held_runs(0) == 3)
model.timeout_drain()
_, out = model.take()
check("timeouts release every held MPDU", statuses(out) == [(1, 2), (2, 2), (4, 2), (6, 2)])
check("timeout counter", model.agreements[0].counters[rm.CNT_TIMEOUT] == 3)

# A-MSDU splitting and malformed subframes
case = fresh()
model = case.model
model.psdu(case.qos_data(station(1), 0, 0, amsdu_parts=[10, 20, 30]), False)
msdus, out = model.take()
check("three MSDUs, the last marks the MPDU", [len(m.data) for m in msdus] == [22, 32, 42]
      and [m.last_of_mpdu for m in msdus] == [False, False, True])
check("one descriptor with the amsdu bit", len(out) == 1 and out[0].amsdu and not out[0].no_handle)
model.psdu(case.qos_null(station(1), 0, 1), False)
msdus, out = model.take()
check("QoS Null: no MSDU, descriptor without handle", not msdus and out[0].no_handle and out[0].handle == 0)

# defragmentation
case = fresh(size=16, ssn=10)
model = case.model
for fn in range(3):
    model.psdu(case.qos_data(station(1), 0, 10, fn=fn, more_frag=fn < 2, length=20), False)
_, out = model.take()
check("three fragments released together", [(d.fn, d.more_frag) for d in out] == [(0, True), (1, True), (2, False)])
model.psdu(case.qos_data(station(1), 0, 11, fn=0, more_frag=True, length=20), False)
model.psdu(case.qos_data(station(1), 0, 11, fn=2, length=20), False)
_, out = model.take()
check("lost fragment discards the context", statuses(out) == [(11, rm.DISCARD_FRAG), (11, rm.DISCARD_FRAG)])

# a completed MSDU keeps its context until it is released
case = fresh(size=16, ssn=20)
case.setup(1, station(2), 0, 0, 16)
model = case.model
for sn in range(21, 21 + rm.DEFRAG_CONTEXTS):
    for fn in range(2):
        model.psdu(case.qos_data(station(1), 0, sn, fn=fn, more_frag=fn == 0, length=20), False)
model.psdu(case.qos_data(station(1), 0, 23, fn=1, retry=True, length=20), False)
model.psdu(case.qos_data(station(2), 0, 0, fn=0, more_frag=True, length=20), False)
_, out = model.take()
check("held MSDUs use every context", statuses(out) == [(23, rm.DISCARD_DUP), (0, rm.DISCARD_NO_CTX)])
model.psdu(case.qos_data(station(1), 0, 20, length=20), False)
model.psdu(case.qos_data(station(2), 0, 0, fn=0, more_frag=True, length=20), False)
model.psdu(case.qos_data(station(2), 0, 0, fn=1, length=20), False)
_, out = model.take()
check("release frees the contexts", len(out) == 1 + 2 * rm.DEFRAG_CONTEXTS + 2 and not model.contexts
      and statuses(out)[-2:] == [(0, rm.IN_ORDER), (0, rm.IN_ORDER)])

# parser: resynchronization and the oversize drop
case = fresh()
model = case.model
good = [case.qos_data(station(1), 0, sn, length=40) for sn in range(3)]
data = frames.ampdu([(good[0], {}), (good[1], {"bad_crc": True}), (good[2], {})])
model.psdu(data, True)
msdus, out = model.take()
check("bad delimiter loses exactly its MPDU", statuses(out) == [(0, 0)] and model.globals["delimiter_error"] > 1)
model.psdu(case.qos_data(station(1), 0, 3, length=5000), False)
check("oversize MPDU counted", model.globals["oversize_drop"] == 1)
model.psdu(case.qos_data(station(1), 0, 3, length=4096 - 30), False)
msdus, out = model.take()
check("4,096-byte MPDU delivered", len(msdus) == 1 and len(out) == 0)

# teardown and generation
case = fresh(size=16, ssn=0)
model = case.model
model.psdu(case.qos_data(station(1), 0, 2, length=30), False)
model.psdu(case.qos_data(station(1), 0, 5, length=30), False, hold=True)
model.teardown(0)
_, out = model.take()
check("teardown flushes held", statuses(out) == [(2, rm.FLUSH_TEARDOWN)])
model.setup(0, station(2), 0, 0, 16, 0)
model.run_updates()
_, out = model.take()
check("in-flight MPDU of the old generation has no agreement", statuses(out) == [(5, rm.NO_AGREEMENT)]
      and out[0].agreement == 0 and out[0].value() >> 36 & 0x3F == 0)

failed = sum(1 for _, ok in results if not ok)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
