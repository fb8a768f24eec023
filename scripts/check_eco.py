#!/usr/bin/env python3
"""Holds the kit-update ECO database to the frozen one: banned cells, changed share, outline, pins, macros.

Run as: openroad -python scripts/check_eco.py --frozen build/final.odb --eco build/eco/final.odb
"""

import argparse
import os
import sys
from pathlib import Path

import odb
import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))
from banned_cells import NOT_STANDARD_CELLS  # noqa: E402

results = []


def judge(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# openroad -python reports a SystemExit as a traceback, so leave without one
def leave(code):
    sys.stdout.flush()
    os._exit(code)


def stop(message):
    print(f"FAIL {message}")
    leave(1)


def read_block(path):
    if not Path(path).is_file():
        stop(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def standard_cell(master):
    name = master.getName()
    return name.startswith("sky130_fd_sc_hd__") and not NOT_STANDARD_CELLS.search(name)


def standard_cells(block):
    return {inst.getName(): inst.getMaster().getName() for inst in block.getInsts() if standard_cell(inst.getMaster())}


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def check_banned(block, dont_use):
    found = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in dont_use]
    judge("banned cells", not found, f"{len(found)} instances of the {len(dont_use)} do-not-use cells" + (f": {listed(found)}" if found else ""))


def check_changes(frozen, eco, limit_pct):
    before = standard_cells(frozen)
    after = standard_cells(eco)
    if not before:
        judge("changed share", False, "no standard cell in the frozen database")
        return
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    changed = {name for name in before.keys() & after.keys() if before[name] != after[name]}
    total = len(added) + len(removed) + len(changed)
    share = 100.0 * total / len(before)
    print(f"standard cells: {len(before)} frozen, {len(after)} after the ECO")
    print(f"added {len(added)}, removed {len(removed)}, changed in master {len(changed)}")
    judge("changed share", share <= limit_pct, f"{total} of {len(before)} standard cells, {share:.2f}% (limit {limit_pct}%)")


def check_outline(frozen, eco):
    for name, area in (("die", lambda block: block.getDieArea()), ("core", lambda block: block.getCoreArea())):
        start, now = rect(area(frozen)), rect(area(eco))
        judge(f"{name} area", start == now, f"{now} dbu" if start == now else f"{now} dbu against {start} dbu frozen")


def pin_shapes(block):
    shapes = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), *rect(box), bpin.getPlacementStatus()))
        shapes[bterm.getName()] = (bterm.getIoType(), sorted(boxes))
    return shapes


def check_pins(frozen, eco):
    start, now = pin_shapes(frozen), pin_shapes(eco)
    if not start:
        judge("pins", False, "no port in the frozen database")
        return
    differ = {name for name in start.keys() | now.keys() if start.get(name) != now.get(name)}
    judge("pins", not differ, f"{len(now)} ports with the frozen shapes" if not differ else f"{len(differ)} ports differ: {listed(differ)}")


def macro_places(block):
    return {
        inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())
        for inst in block.getInsts()
        if inst.getMaster().isBlock()
    }


def check_macros(frozen, eco):
    start, now = macro_places(frozen), macro_places(eco)
    if not start:
        judge("macros", False, "no macro in the frozen database")
        return
    differ = {name for name in start.keys() | now.keys() if start.get(name) != now.get(name)}
    detail = f"{len(now)} macros in their frozen places and orientations"
    if differ:
        detail = f"{len(differ)} macros differ: " + ", ".join(f"{name} {start.get(name)} -> {now.get(name)}" for name in sorted(differ))
    judge("macros", not differ, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="frozen routed database")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--dont-use", required=True, help="the kit's do-not-use list, one cell a line")
    parser.add_argument("--settings", default="flow/settings.yaml")
    args = parser.parse_args()

    dont_use = {line.strip() for line in Path(args.dont_use).read_text().splitlines() if line.strip()}
    if not dont_use:
        stop(f"no cell in {args.dont_use}")
    limit_pct = yaml.safe_load(Path(args.settings).read_text())["eco"]["change_limit_pct"]

    frozen_db, frozen = read_block(args.frozen)
    eco_db, eco = read_block(args.eco)
    check_banned(eco, dont_use)
    check_changes(frozen, eco, limit_pct)
    check_outline(frozen, eco)
    check_pins(frozen, eco)
    check_macros(frozen, eco)

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    leave(1 if failed else 0)


if __name__ == "__main__":
    main()
