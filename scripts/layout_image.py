# Placement picture coloured by unit

import os
import struct
import zlib

import odb

source = os.environ["PKTZ_ODB"]
image = os.environ["PKTZ_IMAGE"]
scale = float(os.environ.get("PKTZ_IMAGE_SCALE", "4"))

# Colours by the instance name's first level
colours = [
    ("g_bank", (70, 130, 180)),
    ("u_crossbar", (30, 160, 160)),
    ("u_ingress", (230, 120, 30)),
    ("u_sched", (160, 80, 200)),
    ("u_addr_gen", (200, 60, 160)),
    ("u_rotator", (220, 40, 40)),
    ("u_header", (240, 200, 0)),
    ("u_output", (120, 180, 40)),
    ("u_config", (140, 100, 60)),
    ("u_ring_node", (0, 90, 0)),
    ("u_fbus", (0, 60, 200)),
]
other = (150, 150, 150)
macro = (60, 60, 60)
background = (255, 255, 255)

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / units * scale) + 1
height = int(die.dy() / units * scale) + 1
pixels = bytearray(background * (width * height))
print(f"layout image: {source}, {width} x {height} pixels")

# Paint each placed instance over its box
def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / units * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / units * scale))
    y0 = int((die.yMax() - box.yMax()) / units * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) / units * scale))
    row = bytes(colour) * (x1 - x0)
    for y in range(max(0, y0), min(height, y1)):
        start = (y * width + x0) * 3
        pixels[start:start + len(row)] = row

counts = {}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), macro)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        continue
    name = inst.getName()
    colour = other
    for prefix, shade in colours:
        if name.startswith(prefix):
            colour = shade
            counts[prefix] = counts.get(prefix, 0) + 1
            break
    paint(inst.getBBox(), colour)

# Mark each pin as a black dot on the edge
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            grown = odb.Rect(box.xMin() - units // 2, box.yMin() - units // 2, box.xMax() + units // 2, box.yMax() + units // 2)
            paint(grown, (0, 0, 0))

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(image, "wb") as handle:
    handle.write(png)
for prefix, _ in colours:
    print(f"layout image: {prefix:12s} {counts.get(prefix, 0):6d} cells")
print(f"layout image: wrote {image}")
