# Wire demand of a placed database against the routing capacity of met1 to met4
# Run as: openroad -python -no_init -no_splash flow/scripts/wire_demand.py DATABASE

import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def unit_of(instance_name):
    parts = instance_name.replace("\\", "").split("/")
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


spanning = collections.Counter()
half_perimeter = collections.Counter()
nets = collections.Counter()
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
    spanning[driver] += spanning_length(points)
    half_perimeter[driver] += max(xs) - min(xs) + max(ys) - min(ys)
    nets[driver] += 1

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
