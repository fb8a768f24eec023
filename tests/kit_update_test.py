#!/usr/bin/env python3
"""Updated kit against the installed one, and two bad kits that must fail."""

import argparse
import functools
import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

RAISE = Decimal("1.12")
FIVE_INPUTS = 5
RULE_SETS = ["min", "nom", "max"]
TECH_LEF = "sky130_fd_sc_hd.tlef"
NUMBER = re.compile(r"(?<![\w.])[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?(?![\w.])")

# li1 is metal 1 in the extraction rules
MOVED_LAYERS = {"met1", "met2", "met3"}
RULE_NAMES = {1: "li1", 2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}


def installed_paths():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            raise SystemExit(f"FAIL {name} is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A"
    return {
        "lef": Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/lef" / TECH_LEF,
        "rules": pdk / "libs.tech/openlane",
        "liberty": pdk / "libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        "other_liberty": [pdk / f"libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
                          for corner in ("ss_100C_1v60", "ff_n40C_1v95")],
    }


def scaled(old, new):
    """True if new, as printed, is 1.12 times old within half a unit of its last digit."""
    exact = Decimal(old) * RAISE
    last_digit = Decimal(1).scaleb(Decimal(new).as_tuple().exponent)
    return abs(Decimal(new) - exact) <= last_digit / 2


# Liberty read group by group, independent of the indentation that the kit's files happen to have
@functools.cache
def liberty_inputs(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = "\n".join(line for line in text.splitlines() if "{" in line or "}" in line or "direction" in line)
    token = re.compile(r'(\w+)\s*\(\s*"?([^)]*?)"?\s*\)\s*\{|\}|\bdirection\s*:\s*"?(\w+)"?\s*;')
    stack = []
    cells = {}
    for found in token.finditer(text):
        if found.group(0) == "}":
            stack.pop()
        elif found.group(1):
            stack.append((found.group(1), found.group(2)))
            if found.group(1) == "cell":
                cells[found.group(2)] = set()
        elif len(stack) >= 2 and stack[-1][0] == "pin" and stack[-2][0] == "cell" and found.group(3) == "input":
            cells[stack[-2][1]].add(stack[-1][1])
    if stack or not cells:
        raise SystemExit(f"FAIL {path}: {len(cells)} cells read, {len(stack)} groups left open")
    return cells


def expected_dont_use(liberty):
    cells = liberty_inputs(liberty)
    return sorted(name for name, inputs in cells.items()
                  if (re.search(r"_[01]$", name) and len(inputs) >= FIVE_INPUTS) or "__dlymetal6s" in name)


def tcl_list(path):
    script = f"source {{{path}}}; puts [join $::kit_dont_use \\n]"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    if result.returncode:
        return None, result.stderr.strip()
    return result.stdout.split(), ""


def check_dont_use(kit, expected):
    failures = []
    listed = (kit / "dont_use.txt").read_text().split()
    for name in sorted(set(expected) - set(listed)):
        failures.append(f"dont_use.txt misses {name}")
    for name in sorted(set(listed) - set(expected)):
        failures.append(f"dont_use.txt lists {name}, which the rule does not ban")
    if len(listed) != len(set(listed)):
        failures.append("dont_use.txt names a cell twice")
    names, error = tcl_list(kit / "dont_use.tcl")
    if names is None:
        failures.append(f"dont_use.tcl cannot be read: {error}")
    elif names != listed:
        failures.append("dont_use.tcl holds another list than dont_use.txt")
    return failures


# Every line must keep its text with the numbers masked, and every number but the moved ones.
def compare_lines(name, old_lines, new_lines, moves):
    failures = []
    if len(old_lines) != len(new_lines):
        return [f"{name}: {len(new_lines)} lines against {len(old_lines)} installed"], 0
    moved = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            failures.append(f"{name} line {number}: text changed: {new.strip()}")
            continue
        old_figures = NUMBER.findall(old)
        new_figures = NUMBER.findall(new)
        to_move = moves(number - 1, old)
        for column, (was, now) in enumerate(zip(old_figures, new_figures)):
            if column in to_move:
                if not scaled(was, now):
                    failures.append(f"{name} line {number}: {to_move[column]} {was} -> {now}, not 1.12 times")
                elif Decimal(was) != 0:
                    moved += 1
            elif was != now:
                failures.append(f"{name} line {number}: figure {column + 1} moved, {was} -> {now}")
    return failures, moved


def lef_moves(lines):
    layer_of = []
    layer = None
    for line in lines:
        started = re.match(r"^LAYER (\S+)\s*$", line)
        if started:
            layer = started.group(1)
        layer_of.append(layer)
        if layer and re.match(rf"^END {re.escape(layer)}\s*$", line):
            layer = None

    def moves(index, line):
        if layer_of[index] in MOVED_LAYERS and re.match(r"^\s*(EDGECAPACITANCE|CAPACITANCE CPERSQDIST)\s", line):
            return {0: f"{layer_of[index]} {line.split()[0].lower()}"}
        return {}
    return moves


def rule_tables(lines):
    tables = []
    table = None
    for line in lines:
        heading = re.match(r"^Metal (\d+) (\w+)", line)
        if heading:
            table = (int(heading.group(1)), heading.group(2), line.strip())
        tables.append(table)
    return tables


def rules_moves(lines):
    tables = rule_tables(lines)

    def moves(index, line):
        table = tables[index]
        row = len(line.split()) == 4 and NUMBER.fullmatch(line.split()[0])
        if row and table and RULE_NAMES.get(table[0]) in MOVED_LAYERS and table[1] != "RESOVER":
            return {1: f"{table[2]} ({RULE_NAMES[table[0]]}) coupling", 2: f"{table[2]} ({RULE_NAMES[table[0]]}) fringe"}
        return {}
    return moves


def check_kit(kit, installed):
    failures = []
    for path in [kit / "dont_use.txt", kit / "dont_use.tcl", kit / TECH_LEF,
                 *(kit / f"rules.openrcx.sky130A.{rc}.calibre" for rc in RULE_SETS)]:
        if not path.is_file():
            failures.append(f"{path} is missing")
    if failures:
        return failures, {}

    expected = expected_dont_use(installed["liberty"])
    for liberty in installed["other_liberty"]:
        if expected_dont_use(liberty) != expected:
            failures.append(f"{liberty.name} gives another do-not-use list than {installed['liberty'].name}")
    failures += check_dont_use(kit, expected)
    counts = {}
    old = installed["lef"].read_text().splitlines()
    new = (kit / TECH_LEF).read_text().splitlines()
    found, counts[TECH_LEF] = compare_lines(TECH_LEF, old, new, lef_moves(old))
    failures += found
    if counts[TECH_LEF] != 2 * len(MOVED_LAYERS):
        failures.append(f"{TECH_LEF}: {counts[TECH_LEF]} figures moved, not {2 * len(MOVED_LAYERS)}")
    for rc in RULE_SETS:
        name = f"rules.openrcx.sky130A.{rc}.calibre"
        old = (installed["rules"] / name).read_text().splitlines()
        new = (kit / name).read_text().splitlines()
        found, counts[name] = compare_lines(name, old, new, rules_moves(old))
        failures += found
    return failures, counts


def report(label, failures):
    for line in failures[:8]:
        print(f"  {label}: {line}")
    if len(failures) > 8:
        print(f"  {label}: and {len(failures) - 8} more")


# bad kits, each a copy of the good one with one fault
def case_met2_unchanged(kit, cases, installed):
    folder = cases / "met2_unchanged"
    shutil.copytree(kit, folder, dirs_exist_ok=True)
    for rc in RULE_SETS:
        name = f"rules.openrcx.sky130A.{rc}.calibre"
        old = (installed["rules"] / name).read_text().splitlines(keepends=True)
        new = (kit / name).read_text().splitlines(keepends=True)
        tables = rule_tables(old)
        mixed = [was if table and table[0] == 3 else now for was, now, table in zip(old, new, tables)]
        (folder / name).write_text("".join(mixed))
    return folder, "(met2)"


def case_missing_cell(kit, cases, installed):
    folder = cases / "missing_cell"
    shutil.copytree(kit, folder, dirs_exist_ok=True)
    cells = liberty_inputs(installed["liberty"])
    listed = (kit / "dont_use.txt").read_text().split()
    dropped = next(name for name in listed if name.endswith("_1") and len(cells[name]) == FIVE_INPUTS)
    kept = [name for name in listed if name != dropped]
    (folder / "dont_use.txt").write_text("".join(f"{name}\n" for name in kept))
    tcl = (kit / "dont_use.tcl").read_text()
    (folder / "dont_use.tcl").write_text(tcl.replace(f"  {dropped}\n", ""))
    return folder, f"dont_use.txt misses {dropped}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--cases", type=Path, default=Path("build/kit_cases"))
    args = parser.parse_args()
    installed = installed_paths()
    passed = True

    failures, counts = check_kit(args.kit, installed)
    if failures:
        print(f"FAIL kit {args.kit}")
        report("kit", failures)
        passed = False
    else:
        moved = ", ".join(f"{name} {count}" for name, count in counts.items())
        print(f"PASS kit {args.kit}: do-not-use list as the rule gives it, figures moved by 1.12: {moved}")

    for case in (case_met2_unchanged, case_missing_cell):
        folder, symptom = case(args.kit, args.cases, installed)
        failures, _ = check_kit(folder, installed)
        if failures and all(symptom in line for line in failures):
            print(f"PASS case {folder.name}: the check failed, as it must, with {len(failures)} faults")
            report(folder.name, failures)
        else:
            print(f"FAIL case {folder.name}: expected only faults naming '{symptom}', got {len(failures)}")
            report(folder.name, failures)
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
