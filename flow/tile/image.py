"""Small picture of the tile: logic, flops, clock gates, straps and pins, without fill."""

import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from flow import Session  # noqa: E402

stage, output = sys.argv[1], sys.argv[2]
size = 480

session = Session()
block = session.load(stage)
die = block.getDieArea()
scale = size / max(die.dx(), die.dy())
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

white = (255, 255, 255)
colours = {"logic": (180, 180, 180), "flop": (40, 80, 170), "gate": (210, 40, 40),
           "tap": (90, 90, 90), "strap": (120, 170, 230), "pin": (230, 140, 20)}


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale) + grow)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        row[3 * x0:3 * (x1 + 1)] = bytes(colour) * (x1 - x0 + 1)


def kind(master):
    name = master.getName()
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("FILLER", "DECAP")):
        return "fill"
    return "logic"


# Cells, flops and clock gates last so that they stay visible
for group in ("tap", "logic", "flop", "gate"):
    for inst in block.getInsts():
        if kind(inst.getMaster()) == group:
            fill(inst.getBBox(), colours[group])

# M5 supply straps
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.getTechLayer() is not None and wire.getTechLayer().getName() == "M5" and not wire.isVia():
                fill(wire, colours["strap"])

# Pins, enlarged to stay visible
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, colours["pin"], grow=1)


def chunk(kind_name, data):
    body = kind_name + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(raw, 9))
       + chunk(b"IEND", b""))
with open(output, "wb") as picture:
    picture.write(png)
print(f"{output}: {len(png)} bytes, {width} x {height}")
if len(png) > 200_000:
    sys.exit(f"{output} is over 200 kB")
