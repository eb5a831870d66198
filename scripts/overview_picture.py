# Overview picture of a database: macros, standard cells and signal pins
#   openroad -python -exit -no_init scripts/overview_picture.py DATABASE.odb PICTURE.png [PIXELS_PER_UM]
import struct
import sys
import zlib

import odb

WHITE = (255, 255, 255)
CORE = (236, 236, 236)
CELL = (120, 120, 120)
MACRO = (40, 70, 150)
PIN = (200, 30, 30)

if len(sys.argv) < 3:
    raise SystemExit("overview_picture: give a database and a picture file")
database, picture = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    raise SystemExit(f"overview_picture: no design in {database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
pixels = [bytearray(WHITE * width) for _ in range(height)]
print(f"overview_picture: {database}, {width} x {height} pixels")


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) / dbu * scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) / dbu * scale)))
    y0 = max(0, int((box.yMin() - die.yMin()) / dbu * scale))
    y1 = min(height, max(y0 + 1, int((box.yMax() - die.yMin()) / dbu * scale)))
    for y in range(y0, y1):
        row = pixels[height - 1 - y]
        row[3 * x0:3 * x1] = bytes(colour) * (x1 - x0)


# Draw the core, then the cells, the macros and the signal pins
fill(block.getCoreArea(), CORE)
cells = macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE"):
        continue
    fill(inst.getBBox(), CELL)
    cells += 1
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)
        macros += 1
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            grown = odb.Rect(box.xMin() - int(0.2 * dbu), box.yMin() - int(3 * dbu),
                             box.xMax() + int(0.2 * dbu), box.yMax())
            fill(grown, PIN)
            pins += 1

# Write the picture as an RGB PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        output.write(struct.pack(">I", len(data)) + kind + data)
        output.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"overview_picture: {macros} macros, {cells} cells and {pins} pin shapes drawn into {picture}")
