#!/usr/bin/env python3
"""Banned-class cells of the kit update, and their share in a netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

# The kit update bans every drive-0 and drive-1 cell with five or more input pins, sequential
# cells included, and the dlymetal6s delay family. a222oi_1 has no larger drive, so the ECO
# rebuilds each one from two cells and it costs two changed instances.
REBUILT_FROM_TWO = {"sky130_fd_sc_hd__a222oi_1"}
NOT_STANDARD_CELLS = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode|diode)_")


def liberty_cells(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\n    cell \("([^"]+)"\) \{(.*?)(?=\n    cell \(|\Z)', text, re.S):
        inputs = set()
        for pin in re.finditer(r'\n        pin \("([^"]+)"\) \{(.*?)\n        \}', match.group(2), re.S):
            if 'direction : "input"' in pin.group(2):
                inputs.add(pin.group(1))
        cells[match.group(1)] = inputs
    if not cells:
        raise SystemExit(f"no cell read from {path}")
    return cells


def banned(liberty):
    cells = liberty_cells(liberty)
    wide = {name for name, inputs in cells.items() if re.search(r"_[01]$", name) and len(inputs) >= 5}
    delay = {name for name in cells if "__dlymetal6s" in name}
    return sorted(wide | delay)


def netlist_masters(path):
    masters = collections.Counter()
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(sky130_\w+)\s+\\?\S+\s*\(", line)
        if found:
            masters[found.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--liberty", help="find the banned cells by rule in this Liberty")
    source.add_argument("--dont-use", help="take the banned cells from this list, one a line")
    parser.add_argument("--netlist", help="mapped Verilog netlist to count")
    parser.add_argument("--limit-pct", type=float, default=5.0)
    parser.add_argument("--list", action="store_true", help="print the banned cells, one a line")
    args = parser.parse_args()

    if args.liberty:
        names = banned(args.liberty)
    else:
        names = sorted(set(Path(args.dont_use).read_text().split()))
        if not names:
            raise SystemExit(f"no cell read from {args.dont_use}")
    if args.list:
        print("\n".join(names))
        return 0
    if not args.netlist:
        parser.error("--netlist is needed unless --list is given")

    masters = netlist_masters(args.netlist)
    standard = sum(count for master, count in masters.items() if master.startswith("sky130_fd_sc_hd__") and not NOT_STANDARD_CELLS.search(master))
    if standard == 0:
        print(f"FAIL no standard cell found in {args.netlist}")
        return 1
    found = {master: masters[master] for master in names if masters[master]}
    instances = sum(found.values())
    changes = instances + sum(masters[master] for master in REBUILT_FROM_TWO)
    share = 100.0 * changes / standard

    for master, count in sorted(found.items(), key=lambda item: -item[1]):
        print(f"{master} {count}")
    print(f"standard_cells {standard}")
    print(f"banned_instances {instances}")
    print(f"eco_changes {changes}")
    print(f"eco_changes_pct {share:.2f}")
    verdict = "PASS" if share < args.limit_pct else "FAIL"
    print(f"{verdict} banned-class changes {share:.2f}% of standard cells (limit {args.limit_pct}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
