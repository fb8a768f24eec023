#!/usr/bin/env python3
"""The late kit update, written into the build folder from the installed kit."""

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

from banned_cells import banned

CAPACITANCE_RAISE = Decimal("1.12")
LIBERTY_CORNERS = ["tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95"]
RULE_SETS = ["min", "nom", "max"]
TECH_LEF = "sky130_fd_sc_hd.tlef"
LEF_LAYERS = {"met1", "met2", "met3"}
LEF_CAPACITANCE = re.compile(r"^(\s*(?:EDGECAPACITANCE|CAPACITANCE CPERSQDIST)\s+)(\S+)(\s*;.*)$")

# The rules number li1 as metal 1, so met1 to met3 are metals 2 to 4 there.
RULE_METALS = {2, 3, 4}
RULE_LAYER_COUNT = 6
RULE_HEADING = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
RULE_ROW = re.compile(r"^\S+( \S+){3}$")
RULE_OTHER = re.compile(
    r"^(|Extraction Rules for OpenRCX|DIAGMODEL ON|LayerCount \d+|DensityRate .*|DensityModel \d+"
    r"|WIDTH Table .*|DIST count .*|END DIST|END DensityModel \d+)$")
NUMBER = re.compile(r"^([-+]?(?:\d+\.?\d*|\.\d+))([eE][-+]?\d+)?$")


def environment(name):
    if name not in os.environ:
        raise SystemExit(f"kit_update: {name} is not set")
    return Path(os.environ[name])


def raised(text):
    found = NUMBER.match(text)
    if not found:
        raise SystemExit(f"kit_update: '{text}' is not a number")
    mantissa, exponent = found.groups()
    product = Decimal(mantissa) * CAPACITANCE_RAISE
    if product == 0:
        return text

    # A normalized mantissa stays normalized, with the exponent written as before.
    if exponent and 1 <= abs(Decimal(mantissa)) < 10 <= abs(product):
        product /= 10
        power = int(exponent[1:]) + 1
        width = len(exponent.lstrip("eE+-"))
        exponent = f"{exponent[0]}{'-' if power < 0 else ('+' if '+' in exponent else '')}{abs(power):0{width}d}"

    # Decimal keeps every digit of the product, so the new figure is exactly 1.12 times the old.
    digits = format(product, "f")
    if "." in digits:
        digits = digits.rstrip("0").rstrip(".")
    return digits + (exponent or "")


def update_tech_lef(text):
    lines = text.splitlines(keepends=True)
    layer = None
    moved = {}
    for index, line in enumerate(lines):
        body = line.rstrip("\r\n")
        started = re.match(r"^LAYER (\S+)\s*$", body)
        if started:
            layer = started.group(1)
            continue
        if layer and re.match(rf"^END {re.escape(layer)}\s*$", body):
            layer = None
            continue
        found = LEF_CAPACITANCE.match(body)
        if layer in LEF_LAYERS and found:
            lines[index] = found.group(1) + raised(found.group(2)) + found.group(3) + line[len(body):]
            moved[layer] = moved.get(layer, 0) + 1
    for layer in sorted(LEF_LAYERS):
        if moved.get(layer) != 2:
            raise SystemExit(f"kit_update: {layer} has {moved.get(layer, 0)} capacitance figures in the tech LEF, not 2")
    return "".join(lines), sum(moved.values())


def update_rules(text, name):
    lines = text.splitlines(keepends=True)
    metal = None
    kind = None
    moved = {index: 0 for index in RULE_METALS}
    for index, line in enumerate(lines):
        body = line.rstrip("\r\n")
        heading = RULE_HEADING.match(body)
        if heading:
            metal = int(heading.group(1))
            kind = heading.group(2)
            continue
        if body.startswith("LayerCount") and body.split()[1] != str(RULE_LAYER_COUNT):
            raise SystemExit(f"kit_update: {name} has '{body}', and the layer numbering assumes {RULE_LAYER_COUNT}")
        if RULE_OTHER.match(body):
            continue
        if not RULE_ROW.match(body) or metal is None:
            raise SystemExit(f"kit_update: unparsed line {index + 1} of {name}: {body}")

        # distance, coupling, fringe to ground, resistance
        if metal in RULE_METALS and kind != "RESOVER":
            distance, coupling, fringe, resistance = body.split(" ")
            new_coupling = raised(coupling)
            new_fringe = raised(fringe)
            moved[metal] += (new_coupling != coupling) + (new_fringe != fringe)
            lines[index] = " ".join([distance, new_coupling, new_fringe, resistance]) + line[len(body):]
    for index in sorted(RULE_METALS):
        if moved[index] == 0:
            raise SystemExit(f"kit_update: no capacitance figure of Metal {index} found in {name}")
    return "".join(lines), moved


def write(path, text, inputs):
    if path.resolve() in inputs:
        raise SystemExit(f"kit_update: {path} is an installed file")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--tech-lef", type=Path)
    parser.add_argument("--rules-dir", type=Path)
    parser.add_argument("--liberty-dir", type=Path)
    args = parser.parse_args()

    tech_lef = args.tech_lef or environment("FLOW_HOME") / "platforms/sky130hd/lef" / TECH_LEF
    rules_dir = args.rules_dir or environment("PDK_ROOT") / "sky130A/libs.tech/openlane"
    liberty_dir = args.liberty_dir or environment("PDK_ROOT") / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    rules = {rc: rules_dir / f"rules.openrcx.sky130A.{rc}.calibre" for rc in RULE_SETS}
    liberty = {corner: liberty_dir / f"sky130_fd_sc_hd__{corner}.lib" for corner in LIBERTY_CORNERS}
    inputs = {path.resolve() for path in [tech_lef, *rules.values(), *liberty.values()]}
    for path in inputs:
        if not path.is_file():
            raise SystemExit(f"kit_update: {path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)

    # do-not-use cells, the same at every corner
    lists = {corner: banned(path) for corner, path in liberty.items()}
    cells = lists[LIBERTY_CORNERS[0]]
    for corner, names in lists.items():
        if names != cells:
            differ = sorted(set(names) ^ set(cells))
            raise SystemExit(f"kit_update: {corner} gives another do-not-use list, differing in {' '.join(differ)}")
    write(args.out / "dont_use.txt", "".join(f"{name}\n" for name in cells), inputs)
    tcl = "# kit update do-not-use cells, written by scripts/kit_update.py\nset ::kit_dont_use {\n"
    tcl += "".join(f"  {name}\n" for name in cells) + "}\n"
    write(args.out / "dont_use.tcl", tcl, inputs)
    print(f"kit_update: {len(cells)} do-not-use cells, the same from {', '.join(LIBERTY_CORNERS)}")

    text, count = update_tech_lef(tech_lef.read_text())
    write(args.out / TECH_LEF, text, inputs)
    print(f"kit_update: {TECH_LEF}: {count} capacitance figures of met1 to met3 raised")

    for rc, path in rules.items():
        text, moved = update_rules(path.read_text(), path.name)
        write(args.out / path.name, text, inputs)
        counts = ", ".join(f"met{index - 1} {moved[index]}" for index in sorted(moved))
        print(f"kit_update: {path.name}: capacitance figures raised: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
