# Wire demand of a placed database by unit and net class, against the routing capacity of met1 to met4
# Run as: openroad -python -no_init -no_splash flow/scripts/wire_demand.py DATABASE

import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# Names of the flow's own cells hold escaped slashes, which are no hierarchy.
def unit_of(instance_name):
    parts = [part.replace("\\", "") for part in re.split(r"(?<!\\)/", instance_name)]
    if len(parts) > 2 and parts[0] == "u_reorder_core":
        return "/".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


# Prim's tree over the pins, in Manhattan distance. It lies between the Steiner length and 1.5
# times it, and is exact for two and three pins in a line.
def spanning_length(points):
    count = len(points)
    distance = [abs(points[0][0] - x) + abs(points[0][1] - y) for x, y in points]
    joined = [False] * count
    joined[0] = True
    total = 0
    for _ in range(count - 1):
        nearest = min((i for i in range(count) if not joined[i]), key=lambda i: distance[i])
        total += distance[nearest]
        joined[nearest] = True
        for i in range(count):
            if not joined[i]:
                step = abs(points[nearest][0] - points[i][0]) + abs(points[nearest][1] - points[i][1])
                distance[i] = min(distance[i], step)
    return total


# Registers and clock gates of the reorder engine's agreement table
TABLE_PREFIXES = ("u_reorder_core/u_reorder_engine/agr_ta", "u_reorder_core/u_reorder_engine/agr_gen",
                  "u_reorder_core/u_reorder_engine/g_agreement")
SCAN_PINS = ("SCD", "SCE")


def is_table(instance_name):
    return instance_name.replace("\\", "").startswith(TABLE_PREFIXES)


# Repair, hold and port buffers stand at the top level, so a net's units are found through them:
# back to the driver of the buffered net and forward to every load behind it.
REPEATERS = ("__buf_", "__clkbuf_", "__dlygate", "__inv_", "__clkinv")


def is_repeater(instance):
    return "/" not in instance.getName() and any(kind in instance.getMaster().getName() for kind in REPEATERS)


def source_pin(net, depth=0):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            instance = iterm.getInst()
            if is_repeater(instance) and depth < 64:
                for input_pin in instance.getITerms():
                    if input_pin.isInputSignal() and input_pin.getNet() is not None:
                        return source_pin(input_pin.getNet(), depth + 1)
            return iterm
    return None


def sink_pins(net, depth=0):
    pins = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        instance = iterm.getInst()
        if is_repeater(instance) and depth < 64:
            for output_pin in instance.getITerms():
                if output_pin.isOutputSignal() and output_pin.getNet() is not None:
                    pins += sink_pins(output_pin.getNet(), depth + 1)
        else:
            pins.append(iterm)
    return pins


# Each net goes to the first class that it meets: clock, scan, the agreement table's reads and
# writes, nets between units, and the rest.
def class_of(net):
    if net.getSigType() == "CLOCK":
        return "clock"
    source = source_pin(net)
    sinks = sink_pins(net)
    if any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in sinks):
        return "clock"
    if sinks and all(iterm.getMTerm().getName() in SCAN_PINS for iterm in sinks):
        return "scan"
    ends = sinks + ([source] if source is not None else [])
    if any(is_table(iterm.getInst().getName()) for iterm in ends):
        return "agreement table"
    units = {unit_of(iterm.getInst().getName()) for iterm in ends}
    if source is None or net.getBTerms():
        units.add("port")
    if len(units) > 1:
        return "between units"
    return "within a unit"


spanning = collections.Counter()
half_perimeter = collections.Counter()
nets = collections.Counter()
class_spanning = collections.Counter()
class_nets = collections.Counter()
class_unit = collections.Counter()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = []
    driver = "port"
    for iterm in net.getITerms():
        placed, x, y = iterm.getAvgXY()
        if placed:
            points.append((x / dbu, y / dbu))
        if iterm.isOutputSignal():
            driver = unit_of(iterm.getInst().getName())
    for bterm in net.getBTerms():
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            points.append((x / dbu, y / dbu))
    if len(points) < 2:
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    length = spanning_length(points)
    spanning[driver] += length
    half_perimeter[driver] += max(xs) - min(xs) + max(ys) - min(ys)
    nets[driver] += 1
    kind = class_of(net)
    class_spanning[kind] += length
    class_nets[kind] += 1
    source = source_pin(net)
    class_unit[(kind, unit_of(source.getInst().getName()) if source is not None else "port")] += length

# Track capacity: every track of a layer in its own direction, over the core outside the macros.
# The power rails and straps and the router's adjustment come off this raw figure.
core = block.getCoreArea()
free_area = (core.dx() / dbu) * (core.dy() / dbu)
for instance in block.getInsts():
    if instance.getMaster().isBlock():
        box = instance.getBBox()
        free_area -= ((box.xMax() - box.xMin()) / dbu) * ((box.yMax() - box.yMin()) / dbu)
tech = database.getTech()
capacity = 0.0
for name in ("met1", "met2", "met3", "met4"):
    layer = tech.findLayer(name)
    capacity += free_area / (layer.getPitch() / dbu)

total = sum(spanning.values())
print(f"wire: free area {free_area / 1e6:.3f} mm2, met1-met4 track capacity {capacity / 1e6:.2f} m")
print(f"wire: spanning length {total / 1e6:.3f} m ({100 * total / capacity:.1f}% of the raw capacity), "
      f"half perimeter {sum(half_perimeter.values()) / 1e6:.3f} m")
for unit, length in spanning.most_common():
    print(f"wire: {unit:40s} {nets[unit]:6d} nets {length / 1e6:7.3f} m spanning "
          f"{half_perimeter[unit] / 1e6:7.3f} m half perimeter")
for kind, length in class_spanning.most_common():
    print(f"wire: class {kind:34s} {class_nets[kind]:6d} nets {length / 1e6:7.3f} m spanning "
          f"({100 * length / total:.1f}%)")
for (kind, unit), length in sorted(class_unit.items(), key=lambda item: (item[0][0], -item[1])):
    if length >= 0.01 * total:
        print(f"wire: class {kind:20s} from {unit:36s} {length / 1e6:7.3f} m spanning")
