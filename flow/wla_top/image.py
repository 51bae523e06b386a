#!/usr/bin/env python3
# Placed top picture
#
# Run inside OpenROAD's Python:
#   openroad -python -exit flow/wla_top/image.py ODB PNG
import struct
import sys
import zlib

import odb

SCALE = 1.25  # pixels per um
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
LANE = (170, 200, 235)
SRAM = (240, 190, 120)
CELL = (40, 120, 60)
PIN = (200, 30, 30)

# Load the placed top
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.xMax() / unit * SCALE) + 1
height = int(die.yMax() / unit * SCALE) + 1
image = [bytearray(BACKGROUND * width) for _ in range(height)]
print(f"image: {width} x {height} pixels", flush=True)


def fill(box, colour, frame=None):
    x0 = max(0, int(box.xMin() / unit * SCALE))
    x1 = min(width - 1, int(box.xMax() / unit * SCALE))
    y0 = max(0, int(box.yMin() / unit * SCALE))
    y1 = min(height - 1, int(box.yMax() / unit * SCALE))
    for y in range(y0, y1 + 1):
        row = image[height - 1 - y]
        for x in range(x0, x1 + 1):
            edge = frame and (x in (x0, x1) or y in (y0, y1))
            row[3 * x:3 * x + 3] = bytes(frame if edge else colour)


# Draw the outline, macros, logic cells and pins
fill(die, BACKGROUND, OUTLINE)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        name = inst.getMaster().getName()
        fill(inst.getBBox(), LANE if name == "wla_lane" else SRAM, OUTLINE)
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL") or "DECAP" in master.getName():
        continue
    if not master.isBlock() and inst.isPlaced():
        fill(inst.getBBox(), CELL)
        cells += 1
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        fill(pin.getBBox(), PIN)
print(f"image: {cells} cells drawn", flush=True)

# Write the PNG
raw = b"".join(b"\0" + bytes(row) for row in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(sys.argv[2], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
print(f"image: wrote {sys.argv[2]}")
