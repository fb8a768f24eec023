# Nets whose global route runs across an SRAM, by SRAM and by source and load units
# Run as: openroad -python -no_init -no_splash flow/scripts/sram_crossings.py SETTINGS DATABASE

import collections
import fnmatch
import re
import sys
from pathlib import Path

import odb
import yaml

settings = yaml.safe_load(Path(sys.argv[1]).read_text())
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[2])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# The macros block met1 to met4, so a guide inside one has no track under it. A guide within one
# gcell of the edge is pin access, and is not counted.
margin = round(6.9 * dbu)
interiors = []
for label, pattern in settings["macros"]["instances"].items():
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if len(found) != 1:
        sys.exit(f"crossings: {len(found)} SRAMs match {label} ({pattern})")
    box = found[0].getBBox()
    interiors.append((label, box.xMin() + margin, box.yMin() + margin, box.xMax() - margin, box.yMax() - margin))


def unit_of(instance):
    if instance.getMaster().isBlock():
        return next(label for label, *_ in interiors if fnmatch.fnmatchcase(
            instance.getName().replace("\\", ""), settings["macros"]["instances"][label]))
    parts = [part.replace("\\", "") for part in re.split(r"(?<!\\)/", instance.getName())]
    if len(parts) > 2 and parts[0] == "u_reorder_core":
        return parts[1]
    return parts[0] if len(parts) > 1 else "top"


# Repair, hold and port buffers stand at the top level, so the units are found through them.
REPEATERS = ("__buf_", "__clkbuf_", "__dlygate", "__inv_", "__clkinv")


def is_repeater(instance):
    return "/" not in instance.getName() and any(kind in instance.getMaster().getName() for kind in REPEATERS)


def source_of(net, depth=0):
    for term in net.getITerms():
        if term.isOutputSignal():
            instance = term.getInst()
            if is_repeater(instance) and depth < 30:
                for pin in instance.getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        return source_of(pin.getNet(), depth + 1)
            return unit_of(instance)
    return "port"


def loads_of(net, found, depth=0):
    for term in net.getITerms():
        if term.isInputSignal():
            instance = term.getInst()
            if is_repeater(instance) and depth < 30:
                for pin in instance.getITerms():
                    if pin.isOutputSignal() and pin.getNet() is not None:
                        loads_of(pin.getNet(), found, depth + 1)
            else:
                found.add(unit_of(instance))
    if net.getBTerms():
        found.add("port")
    return found


guided = 0
by_sram = collections.Counter()
by_layer = collections.Counter()
by_class = collections.Counter()
class_length = collections.Counter()
crossing = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = list(net.getGuides())
    if guides:
        guided += 1
    inside = 0
    srams = set()
    for guide in guides:
        box = guide.getBox()
        for label, x0, y0, x1, y1 in interiors:
            overlap_x = min(box.xMax(), x1) - max(box.xMin(), x0)
            overlap_y = min(box.yMax(), y1) - max(box.yMin(), y0)
            if overlap_x > 0 and overlap_y > 0:
                length = max(overlap_x, overlap_y)
                inside += length
                by_layer[guide.getLayer().getName()] += length
                srams.add(label)
    if not inside:
        continue
    crossing += 1
    for label in srams:
        by_sram[label] += 1
    if net.getSigType() == "CLOCK" or net.getName().startswith("clknet"):
        key = "clock"
    else:
        key = source_of(net) + " -> " + ", ".join(sorted(loads_of(net, set())))
    by_class[key] += 1
    class_length[key] += inside

if not guided:
    sys.exit("crossings: the database holds no global-route guides")

total = sum(by_layer.values()) / dbu / 1e6
print(f"crossings: {crossing} of {guided} routed nets run inside an SRAM, {total:.3f} m of guide inside")
print("crossings: by SRAM " + ", ".join(f"{label} {count}" for label, count in by_sram.most_common()))
print("crossings: by layer " + ", ".join(f"{layer} {length / dbu / 1e6:.3f} m"
                                           for layer, length in sorted(by_layer.items())))
for key, count in by_class.most_common(20):
    print(f"crossings: {count:5d} nets {class_length[key] / dbu / 1e3:6.1f} mm  {key}")
