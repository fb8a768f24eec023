#!/usr/bin/env python3
"""Free row length beside each banned-class instance, for the kit-update ECO's upsizing.

Run as: openroad -python scripts/banned_room.py DATABASE DONT_USE_LIST [WINDOW_UM]
"""
import collections
import re
import sys

import odb

db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
banned = set(l.strip() for l in open(sys.argv[2]) if l.strip() and not l.startswith('#'))
window = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
dbu = block.getDbUnitsPerMicron(); W = int(window * dbu)
masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}
def replacement(name):
    base, drive = re.match(r'(.*)_(\d+)$', name).groups()
    for d in (2, 4, 1):
        cand = f'{base}_{d}'
        if cand in masters and cand not in banned and cand != name: return cand
    return None
filler = re.compile(r'__(fill|decap|tapvpwrvgnd|fakediode)_')
rows = collections.defaultdict(list)
for inst in block.getInsts():
    m = inst.getMaster()
    if m.isBlock() or filler.search(m.getName()): continue
    b = inst.getBBox(); rows[b.yMin()].append((b.xMin(), b.xMax(), inst))
for y in rows: rows[y].sort(key=lambda r: r[0])
row_boxes = collections.defaultdict(list)
for row in block.getRows():
    b = row.getBBox(); row_boxes[b.yMin()].append((b.xMin(), b.xMax()))
fits = 0; short = 0; total = 0; need = []; free_list = []
for y, cells in rows.items():
    for i, (x0, x1, inst) in enumerate(cells):
        name = inst.getMaster().getName()
        if name not in banned: continue
        total += 1
        rep = replacement(name)
        extra = (masters[rep].getWidth() - inst.getMaster().getWidth()) if rep else 0
        lo, hi = x0 - W, x1 + W
        span = [(a, b) for a, b in row_boxes[y] if b > lo and a < hi]
        room = sum(min(b, hi) - max(a, lo) for a, b in span)
        used = sum(min(b, hi) - max(a, lo) for a, b, _ in cells if b > lo and a < hi)
        free = room - used
        free_list.append(free / dbu); need.append(extra / dbu)
        if free >= extra: fits += 1
        else: short += 1
free_list.sort()
print(f'banned instances {total}; free row length within {window} um of each: min {free_list[0]:.2f} um, median {free_list[len(free_list)//2]:.2f} um, max {free_list[-1]:.2f} um')
print(f'room for the allowed replacement (extra width up to {max(need):.2f} um): {fits} fit, {short} short')
