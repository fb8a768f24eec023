# Picture and summary of a global route's congestion report; run as
# openroad -python flow/scripts/congestion_map.py DATABASE REPORT PICTURE

import collections
import re
import struct
import sys
import zlib

import odb

SCALE_UM = 3.0
MACRO = (176, 196, 222)
EMPTY = (255, 255, 255)
# overflow of one gcell: 1, 2 to 3, 4 to 6, 7 and more
OVERFLOW_COLOURS = [(255, 224, 102), (255, 165, 0), (255, 69, 0), (139, 0, 0)]
MARKER = re.compile(
    r"capacity:(\d+) usage:(\d+) overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    database, report, picture = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_w, die_h = die.xMax() / dbu, die.yMax() / dbu
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

    width, height = int(die_w / SCALE_UM) + 1, int(die_h / SCALE_UM) + 1
    pixels = [EMPTY] * (width * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(int(y0 / SCALE_UM), min(height, int(y1 / SCALE_UM) + 1)):
            row = height - 1 - y
            for x in range(int(x0 / SCALE_UM), min(width, int(x1 / SCALE_UM) + 1)):
                pixels[row * width + x] = colour

    for box in macros:
        fill(*box, MACRO)

    text = open(report).read()
    markers = MARKER.findall(text)
    if not markers and "violation type" in text:
        raise SystemExit(f"no congestion marker could be read from {report}")
    totals = collections.Counter()
    for capacity, usage, overflow, *corners in markers:
        x0, y0, x1, y1 = map(float, corners)
        overflow = int(overflow)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        over_macro = any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros)
        totals["over macros" if over_macro else "beside macros"] += overflow
        level = 0 if overflow <= 1 else 1 if overflow <= 3 else 2 if overflow <= 6 else 3
        fill(x0, y0, x1, y1, OVERFLOW_COLOURS[level])

    write_png(picture, width, height, pixels)
    print(f"congestion: {len(markers)} gcells in {report}")
    for place, overflow in sorted(totals.items()):
        print(f"congestion: overflow {overflow} in gcells {place}")


main()
