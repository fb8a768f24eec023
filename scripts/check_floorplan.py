#!/usr/bin/env python3
"""Holds a placed Faience-RRO and the flow's settings to the floorplan and scan targets.

Run as: openroad -python scripts/check_floorplan.py --odb build/place.odb [--floorplan build/floorplan.odb]
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

import odb
import yaml

# Targets of the plan (Faience-RRO architecture, Floorplan and Clocks, resets and modes) and the
# SRAM arrangement of the implementation specification (Floorplan)
UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CORE_MARGIN = 10.0
MIN_FACE_GAP = 40.0
WRITE_STRIP = 14.0
REGION_DENSITY = 0.60
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.05
PIN_SIDES = {
    "phy_": "west",
    "msdu_": "east",
    "hnd_": "east",
    "desc_": "north",
    "axil_": "south",
    "irq": "south",
    "scan_": "south",
    "test_mode": "south",
    "core_clk": "south",
    "lite_clk": "south",
    "rx_clk": "south",
    "core_rst_n": "south",
    "lite_rst_n": "south",
    "rx_rst_n": "south",
}
ROWS = {"north": ["S0", "D0", "D1"], "south": ["S1", "D2", "D3"], "band": ["F", "B", "C"]}
# Port 0 lies on the R0 south face and west side, port 1 on the north face and east side. The
# staging banks use port 0 alone and turn it to the band. The descriptor banks turn their read
# port to the band and their write port to a strip along the core edge, at least WRITE_STRIP
# high and free of rows. Every other used face looks onto the band or a channel at least
# MIN_FACE_GAP wide.
ORIENTATIONS = {
    "S0": "R0", "D0": "MX", "D1": "MX",
    "S1": "MX", "D2": "R0", "D3": "R0",
    "F": "R0", "B": "R0", "C": "R0",
}
SINGLE_PORT = {"S0", "S1"}
WRITE_STRIP_BANKS = {"D0", "D1", "D2", "D3"}
SRAM_MASTERS = {"sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"}
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")

results = []
pending = {}


def item_key(name):
    return "floorplan." + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def judge(name, ok, detail):
    reason = next((text for pattern, text in pending.items() if fnmatch.fnmatchcase(item_key(name), pattern)), None)
    if not ok and reason is not None:
        results.append(None)
        print(f"OPEN {name}: {detail} (pending: {reason})")
        return
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def read_pending(path):
    # Rows of the project's own checks have a key without a colon, here floorplan.ITEM.
    if not Path(path).exists():
        return
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and ":" not in fields[0] and fields[0].startswith("floorplan."):
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""


def load_design(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/lef"
        views = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/lef"
        odb.read_lef(db, str(platform / "sky130_fd_sc_hd.tlef"))
        odb.read_lef(db, str(platform / "sky130_fd_sc_hd_merged.lef"))
        for master in sorted(SRAM_MASTERS):
            odb.read_lef(db, str(views / f"{master}.lef"))
        odb.read_def(db.getTech(), args.defn)
    block = db.getChip().getBlock()
    return db, block


def microns(block):
    scale = block.getDbUnitsPerMicron()
    return lambda value: value / scale


def box(rect, um):
    return (um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def merge(base, changes):
    for key, value in changes.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value


def check_settings(settings, limits):
    floorplan = settings["floorplan"]
    judge("settings utilization", floorplan["utilization"] == UTILIZATION,
          f"{floorplan['utilization']} (plan {UTILIZATION})")
    judge("settings aspect", floorplan["aspect"] == ASPECT, f"{floorplan['aspect']} (plan {ASPECT})")
    judge("settings core margin", floorplan["core_margin"] == CORE_MARGIN,
          f"{floorplan['core_margin']} um (plan {CORE_MARGIN} um)")

    macros = settings["macros"]
    rows = {name: list(labels) for name, labels in macros["rows"].items()}
    judge("settings rows", rows == ROWS, f"{rows}")
    judge("settings orientations", macros["orientation"] == ORIENTATIONS, f"{macros['orientation']}")
    judge("settings placement", set(macros["placement"]) == set(ORIENTATIONS), f"{sorted(macros['placement'])}")
    judge("settings face gap", macros["min_face_gap"] >= MIN_FACE_GAP,
          f"{macros['min_face_gap']} um (plan {MIN_FACE_GAP} um at least)")
    judge("settings halo", macros["halo"] > 0, f"{macros['halo']} um")
    judge("settings write strip", macros["write_strip"] >= WRITE_STRIP,
          f"{macros['write_strip']} um (plan {WRITE_STRIP} um at least)")

    judge("settings pin sides", settings["pins"]["sides"] == PIN_SIDES, f"{settings['pins']['sides']}")

    top_signal = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    signal = settings["routing"]["signal_layers"]
    clock = settings["routing"]["clock_layers"]
    judge("settings signal layers", signal[-1] == top_signal and clock[-1] == top_signal,
          f"signals {signal[0]}-{signal[-1]}, clocks {clock[0]}-{clock[-1]} (limit {top_signal})")
    judge("settings grid layers", settings["routing"]["grid_layers"][-1] == top_supply,
          f"{settings['routing']['grid_layers']} (limit {top_supply})")
    judge("settings pin layers",
          layer_index(settings["pins"]["horizontal_layer"]) <= layer_index(top_signal)
          and layer_index(settings["pins"]["vertical_layer"]) <= layer_index(top_signal),
          f"{settings['pins']['horizontal_layer']}, {settings['pins']['vertical_layer']}")

    limit = settings["placement"]["region_density_limit"]
    judge("settings region density", limit <= REGION_DENSITY, f"{limit} (plan {REGION_DENSITY} at most)")
    judge("settings scan chains", settings["scan"]["chains"] == SCAN_CHAINS,
          f"{settings['scan']['chains']} (plan {SCAN_CHAINS})")


def layer_index(name):
    return int(name[3:]) if name.startswith("met") else 0


def find_macros(block, settings):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in SRAM_MASTERS]
    found = {}
    for label, pattern in settings["macros"]["instances"].items():
        matches = [inst for inst in srams if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
        if len(matches) == 1:
            found[label] = matches[0]
    judge("macros found", len(found) == len(ORIENTATIONS) == len(srams),
          f"{len(found)} of {len(ORIENTATIONS)} labels matched among {len(srams)} SRAMs")
    return found


def check_outline(block, um, frozen):
    die = box(block.getDieArea(), um)
    core = box(block.getCoreArea(), um)
    if frozen:
        size = (core[2] - core[0], core[3] - core[1])
        judge("frozen core", all(abs(a - b) < 0.01 for a, b in zip(size, frozen)),
              f"{size[0]:.2f} x {size[1]:.2f} um (frozen {frozen[0]} x {frozen[1]} um)")
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    judge("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die {width:.2f} x {height:.2f} um, {aspect:.4f} (plan {ASPECT}, within {ASPECT_TOLERANCE:.1%})")
    insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    judge("core inset", all(CORE_MARGIN <= inset <= CORE_MARGIN + 2.72 for inset in insets),
          "west, south, east, north " + ", ".join(f"{inset:.2f}" for inset in insets)
          + f" um (plan {CORE_MARGIN} um, rounded up to whole sites and rows)")
    return die, core


def check_utilization(block, um, core, frozen):
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not NOT_LOGIC.search(master.getName()):
            cell_area += area
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free if free > 0 else 1.0
    detail = f"{cell_area:.0f} um2 of cells in {free:.0f} um2 beside the macros, {utilization:.2%}"
    if frozen:
        # The rule sized the core at RTL freeze. A later netlist may fill the frozen core less,
        # but never more.
        judge("utilization at floorplan", utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
              detail + f" (frozen core, at most {UTILIZATION:.0%} plus {UTILIZATION_TOLERANCE:.1%})")
    else:
        judge("utilization at floorplan", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              detail + f" (plan {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.1%})")


def port_faces(label, orientation):
    """Faces of a macro whose pins are used: north or south."""
    port0 = "north" if orientation in ("MX", "R180") else "south"
    port1 = "south" if port0 == "north" else "north"
    return {port0} if label in SINGLE_PORT else {port0, port1}


def check_macros(block, um, core, macros, settings):
    boxes = {label: box(inst.getBBox(), um) for label, inst in macros.items()}
    for label, inst in sorted(macros.items()):
        orientation = inst.getOrient()
        expected = settings["macros"]["orientation"].get(label)
        judge(f"macro {label} orientation", orientation == expected == ORIENTATIONS[label],
              f"{orientation} (settings {expected}, plan {ORIENTATIONS[label]})")
        inside = (core[0] <= boxes[label][0] and core[1] <= boxes[label][1]
                  and boxes[label][2] <= core[2] and boxes[label][3] <= core[3])
        clash = [other for other in boxes if other != label and overlap(boxes[label], boxes[other]) > 0]
        judge(f"macro {label} legal", inside and not clash and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"inside core {inside}, overlaps {clash or 'none'}, {inst.getPlacementStatus()}")

    for label in sorted(boxes):
        x0, y0, x1, y1 = boxes[label]
        above = [b[1] for other, b in boxes.items() if other != label and b[1] >= y1 and b[0] < x1 and x0 < b[2]]
        below = [b[3] for other, b in boxes.items() if other != label and b[3] <= y0 and b[0] < x1 and x0 < b[2]]
        gaps = {"north": min(above + [core[3]]) - y1, "south": y0 - max(below + [core[1]])}
        faces = port_faces(label, macros[label].getOrient())
        if label in WRITE_STRIP_BANKS:
            write_face = "north" if macros[label].getOrient() in ("MX", "R180") else "south"
            strip = (x0, y1, x1, core[3]) if write_face == "north" else (x0, core[1], x1, y0)
            rows = [box(row.getBBox(), um) for row in block.getRows()]
            covered = sum(overlap(row, strip) for row in rows)
            judge(f"macro {label} write strip", gaps[write_face] >= WRITE_STRIP and covered == 0,
                  f"{write_face} {gaps[write_face]:.1f} um, {covered:.0f} um2 of rows"
                  f" (plan {WRITE_STRIP} um at least and no rows)")
            faces = faces - {write_face}
        narrow = {face: gaps[face] for face in faces if gaps[face] < MIN_FACE_GAP}
        judge(f"macro {label} pin faces", not narrow,
              ", ".join(f"{face} {gaps[face]:.1f} um" for face in sorted(faces))
              + f" (plan {MIN_FACE_GAP} um at least)")
    return boxes


def plan_regions(core, boxes, settings):
    """The band between the SRAM rows, split at its SRAMs, and the gaps between row SRAMs."""
    regions = {}
    if not all(label in boxes for labels in ROWS.values() for label in labels):
        return regions
    band_y0 = max(boxes[label][3] for label in ROWS["south"])
    band_y1 = min(boxes[label][1] for label in ROWS["north"])
    x = core[0]
    for index, label in enumerate(sorted(ROWS["band"], key=lambda name: boxes[name][0]), 1):
        x0, y0, x1, y1 = boxes[label]
        regions[f"band {index}"] = (x, band_y0, x0, band_y1)
        regions[f"above {label}"] = (x0, y1, x1, band_y1)
        regions[f"below {label}"] = (x0, band_y0, x1, y0)
        x = x1
    regions[f"band {len(ROWS['band']) + 1}"] = (x, band_y0, core[2], band_y1)
    for row in ("north", "south"):
        labels = sorted(ROWS[row], key=lambda name: boxes[name][0])
        y0 = min(boxes[label][1] for label in labels)
        y1 = max(boxes[label][3] for label in labels)
        x = core[0]
        for index, label in enumerate(labels):
            regions[f"{row} gap {index}"] = (x, y0, boxes[label][0], y1)
            x = boxes[label][2]
        regions[f"{row} gap {len(labels)}"] = (x, y0, core[2], y1)
    regions["north edge"] = (core[0], min(boxes[label][3] for label in ROWS["north"]), core[2], core[3])
    regions["south edge"] = (core[0], core[1], core[2], max(boxes[label][1] for label in ROWS["south"]))
    return regions


def check_density(block, um, regions):
    rows = [box(row.getBBox(), um) for row in block.getRows()]
    cells = []
    taps = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        target = taps if NOT_LOGIC.search(master.getName()) else cells
        target.append(box(inst.getBBox(), um))
    if not cells:
        judge("region density", False, "no placed cell")
        return
    for name, region in regions.items():
        room = sum(overlap(row, region) for row in rows)
        if room <= 0:
            continue
        used = sum(overlap(cell, region) for cell in cells)
        tapped = sum(overlap(tap, region) for tap in taps)
        density = used / room
        judge(f"density {name}", density <= REGION_DENSITY,
              f"{density:.1%} of {room:.0f} um2 of rows ({(used + tapped) / room:.1%} with taps),"
              f" limit {REGION_DENSITY:.0%}")


def check_keepouts(block, um, boxes, settings):
    halo = settings["macros"]["halo"]
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box(inst.getBBox(), um)
        if any(overlap(cell, zone) > 1e-6 for zone in zones):
            intruders.append(inst.getName())
    judge("macro keep-outs", not intruders,
          f"{len(intruders)} cells within {halo} um of a macro {intruders[:5] if intruders else ''}")


def check_pins(block, um, die):
    wrong = []
    unplaced = []
    high = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        side = next((s for prefix, s in PIN_SIDES.items() if name.startswith(prefix)), None)
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        shape = pins[0].getBoxes()[0]
        x0, y0, x1, y1 = box(shape, um)
        layer = shape.getTechLayer().getName()
        edges = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        actual = min(edges, key=edges.get)
        if bterm.getSigType() not in ("POWER", "GROUND"):
            if actual != side:
                wrong.append(f"{name} {actual}")
            if layer_index(layer) > 4:
                high.append(f"{name} {layer}")
    judge("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    judge("pin sides", not wrong, f"{len(wrong)} on the wrong edge {wrong[:5]}")
    judge("pin layers", not high, f"{len(high)} above met4 {high[:5]}")


def check_layers(block, top_signal, top_supply):
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None and layer_index(layer.getName()) > layer_index(top_supply):
                        high.add(f"{net.getName()} {layer.getName()}")
            continue
        if net.getSWires():
            high.add(f"{net.getName()} special wiring")
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_index(layer.getName()) > layer_index(top_signal):
                high.add(f"{net.getName()} {layer.getName()}")
                break
    judge("routing layers", not high,
          f"{len(high)} nets above their layers (signals to {top_signal}, grid to {top_supply}) {sorted(high)[:5]}")


BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
LOCKUP = "sky130_fd_sc_hd__dlxtn"


def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def source_port(net):
    """Port that drives a net through buffers, inverters and clock gates, with the inversion count."""
    inversions = 0
    for _ in range(100):
        if net is None:
            return None, inversions
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inversions
        output = driver(net)
        if output is None:
            return None, inversions
        inst = output.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.search(master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.search(master):
            net = inst.findITerm("A").getNet()
        elif INVERTER.search(master):
            net = inst.findITerm("A").getNet()
            inversions += 1
        else:
            return None, inversions
    return None, inversions


def clock_domain(inst):
    pin = inst.findITerm("CLK") or inst.findITerm("CLK_N") or inst.findITerm("GATE_N")
    port, inversions = source_port(pin.getNet() if pin else None)
    falling = (pin is not None and pin.getMTerm().getName() in ("CLK_N", "GATE_N")) != (inversions % 2 == 1)
    if pin is not None and pin.getMTerm().getName() == "GATE_N":
        return port
    return f"{port} falling" if falling else port


def chain_successors(net):
    """Scan inputs, lockup latches and scan ports that a chain net reaches through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SCD" and is_scan_flop(inst):
                found.append(("flop", inst))
            elif pin == "D" and master.startswith(LOCKUP):
                found.append(("lockup", inst))
            elif BUFFER.search(master):
                pending.append(inst.findITerm("X").getNet())
    return found


def synchronizer_first_stages(netlist):
    paths = re.findall(r"^module \\sync_2ff\$faience_rro\.(\S+)", Path(netlist).read_text(), re.M)
    return [path + ".stage1$" for path in paths]


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def check_scan(block, netlist):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    judge("scan flops stitched", flops and len(stitched) == len(flops), f"{len(stitched)} of {len(flops)}")

    domains = {inst.getName(): clock_domain(inst) for inst in flops}
    counts = {}
    for domain in domains.values():
        counts[domain] = counts.get(domain, 0) + 1
    main = max(counts, key=counts.get) if counts else None

    chains = {}
    problems = []
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        elements = []
        end = None
        while net is not None and len(elements) <= len(flops) + 100:
            successors = chain_successors(net)
            if len(successors) != 1:
                problems.append(f"chain {index} has {len(successors)} successors after {len(elements)} elements")
                break
            kind, target = successors[0]
            if kind == "port":
                end = target
                break
            elements.append((kind, target))
            net = target.findITerm("Q").getNet()
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} from scan_in[{index}] ends at {end}")
        chains[index] = elements

    lengths = [sum(kind == "flop" for kind, _ in elements) for elements in chains.values()]
    on_chains = sum(lengths)
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths, default=0) else 1.0
    judge("scan chains", not problems and on_chains == len(flops),
          f"{len(chains)} chains of {lengths} flops, {on_chains} of {len(flops)} scan flops on them (plan {SCAN_CHAINS})"
          + (f" {problems[:3]}" if problems else ""))
    judge("scan chain balance", spread <= CHAIN_SPREAD, f"lengths within {spread:.1%} (plan {CHAIN_SPREAD:.0%})")

    # A synchronizer's first stage must hand its bit to its own second stage and to no port.
    firsts = set()
    seconds = set()
    if not Path(netlist).exists():
        judge("scan synchronizers", False, f"no netlist {netlist} to find the synchronizers in")
    else:
        stages = synchronizer_first_stages(netlist)
        firsts = {inst.getName() for inst in flops if any(plain_name(inst.getName()).startswith(stage) for stage in stages)}
        bad = []
        for index, elements in chains.items():
            flops_only = [inst for kind, inst in elements if kind == "flop"]
            for position, inst in enumerate(flops_only):
                if inst.getName() not in firsts:
                    continue
                following = flops_only[position + 1] if position + 1 < len(flops_only) else None
                if following is None or following.findITerm("D").getNet() is None \
                        or following.findITerm("D").getNet().getName() != inst.findITerm("Q").getNet().getName():
                    bad.append(inst.getName())
                else:
                    seconds.add(following.getName())
        judge("scan synchronizers", stages and len(firsts) == len(stages) and not bad,
              f"{len(firsts)} of {len(stages)} first stages found, {len(bad)} not followed by their second stage {bad[:3]}")

    # A lockup latch is a functional load, so it must not hang on a synchronizer's first stage
    # or on another flop that a reset port clears directly.
    def reset_by_port(inst):
        pins = [inst.findITerm(pin) for pin in ("RESET_B", "SET_B")]
        return any(pin is not None and pin.getNet() is not None and source_port(pin.getNet())[0] for pin in pins)

    # a lockup latch, clocked by the launching flop, exactly where a chain changes clock domain
    wrong = []
    ends = []
    lockups = 0
    for index, elements in chains.items():
        previous = None
        latches = []
        for kind, inst in elements:
            if kind == "lockup":
                latches.append(inst)
                lockups += 1
                continue
            if previous is not None:
                changes = domains[previous.getName()] != domains[inst.getName()]
                clocked = all(clock_domain(latch) == domains[previous.getName()] for latch in latches)
                launcher = previous.getName() not in firsts and (previous.getName() in seconds or not reset_by_port(previous))
                if changes != (len(latches) == 1) or not clocked or (latches and not launcher):
                    wrong.append(f"chain {index} {domains[previous.getName()]} to {domains[inst.getName()]}"
                                 f" at {inst.getName()} with {len(latches)} latches")
            previous = inst
            latches = []
        flops_only = [inst for kind, inst in elements if kind == "flop"]
        if flops_only and (domains[flops_only[0].getName()] != main or domains[flops_only[-1].getName()] != main):
            ends.append(f"chain {index}")
    judge("scan lockup latches", not wrong, f"{lockups} latches, {len(wrong)} domain changes without exactly one"
          f" latch of the launching clock, or with one on a synchronizer or reset stage {wrong[:3]}")
    judge("scan chain ends", not ends, f"chains that start or end off {main}: {ends or 'none'}")

    # shift and test enables
    enables = [inst.getName() for inst in flops if source_port(inst.findITerm("SCE").getNet())[0] != "scan_en"]
    judge("scan enables", not enables, f"{len(enables)} scan flops whose SCE is not scan_en {enables[:3]}")
    gates = [inst for inst in block.getInsts() if CLOCK_GATE.search(inst.getMaster().getName())]
    open_gates = [inst.getName() for inst in gates
                  if inst.findITerm("SCE") is None or source_port(inst.findITerm("SCE").getNet()) != ("test_mode", 0)]
    judge("clock gate test enables", gates and not open_gates,
          f"{len(gates) - len(open_gates)} of {len(gates)} clock gates opened by test_mode {open_gates[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="defn")
    parser.add_argument("--floorplan", help="scan-ready database before placement, for the starting utilization")
    parser.add_argument("--netlist", help="synthesized netlist, for the synchronizers (default: synth.v beside the database)")
    parser.add_argument("--settings", default="flow/settings.yaml")
    parser.add_argument("--override", help="settings that replace those of the same keys")
    parser.add_argument("--limits", default="signoff/faience_rro.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    read_pending(args.pending)

    settings = yaml.safe_load(Path(args.settings).read_text())
    if args.override:
        merge(settings, yaml.safe_load(Path(args.override).read_text()))
    limits = tomllib.loads(Path(args.limits).read_text())
    check_settings(settings, limits)

    db, block = load_design(args)
    um = microns(block)
    frozen = settings["floorplan"].get("frozen_core") or None
    die, core = check_outline(block, um, frozen)
    if args.floorplan:
        start = odb.dbDatabase.create()
        odb.read_db(start, args.floorplan)
        start_block = start.getChip().getBlock()
        check_utilization(start_block, um, box(start_block.getCoreArea(), um), frozen)
    else:
        check_utilization(block, um, core, frozen)
    macros = find_macros(block, settings)
    boxes = check_macros(block, um, core, macros, settings)
    check_keepouts(block, um, boxes, settings)
    check_pins(block, um, die)
    check_layers(block, limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"])
    check_density(block, um, plan_regions(core, boxes, settings))
    if args.odb:
        check_scan(block, args.netlist or str(Path(args.odb).parent / "synth.v"))
    else:
        print("NOTE scan chains are judged on a database only")

    failed = results.count(False)
    if results.count(None):
        print(f"{results.count(None)} items open on the pending list")
    print(f"{results.count(True)} passed, {failed} failed")
    sys.stdout.flush()
    # openroad -python reports a SystemExit as a traceback, so leave without one
    if failed:
        os._exit(1)


if __name__ == "__main__":
    main()
