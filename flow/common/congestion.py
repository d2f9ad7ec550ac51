"""Routing usage map of a routed level: in each bin, the busiest signal layer's wire length against its tracks.

    openroad -python flow/common/congestion.py DESIGN.odb PICTURE.png REPORT.txt
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

database, picture, report_path = sys.argv[1:4]
BIN_UM = 2.0
PIXELS = 480

db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bin_dbu = int(BIN_UM * dbu)
columns = die.dx() // bin_dbu + 1
rows = die.dy() // bin_dbu + 1

# Tracks per bin on each routing layer, from its pitch
layers = {}
for layer in tech.getLayers():
    if layer.getRoutingLevel() > 0:
        layers[layer.getName()] = {"pitch": layer.getPitch(), "horizontal": layer.getDirection() == "HORIZONTAL",
                                   "usage": [[0.0] * columns for _ in range(rows)]}



def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                yield shape.layer.getName(), shape.shape


# Wire length of every signal net, split over the bins it crosses
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
    for name, box in wire_shapes(net.getWire()):
        layer = layers.get(name)
        if layer is None:
            continue
        if layer["horizontal"]:
            row = (min(max(box.yMin() + box.yMax(), 0) // 2, die.yMax() - 1) - die.yMin()) // bin_dbu
            start, end = box.xMin() - die.xMin(), box.xMax() - die.xMin()
            for column in range(max(start, 0) // bin_dbu, min(end, die.dx() - 1) // bin_dbu + 1):
                overlap = min(end, (column + 1) * bin_dbu) - max(start, column * bin_dbu)
                layer["usage"][row][column] += max(overlap, 0)
        else:
            column = (min(max(box.xMin() + box.xMax(), 0) // 2, die.xMax() - 1) - die.xMin()) // bin_dbu
            start, end = box.yMin() - die.yMin(), box.yMax() - die.yMin()
            for row in range(max(start, 0) // bin_dbu, min(end, die.dy() - 1) // bin_dbu + 1):
                overlap = min(end, (row + 1) * bin_dbu) - max(start, row * bin_dbu)
                layer["usage"][row][column] += max(overlap, 0)
if not wired:
    sys.exit(f"{database} has no routed signal net")

# Usage of a bin is wire length over track length, on its busiest layer
capacity = {name: (bin_dbu / layer["pitch"]) * bin_dbu for name, layer in layers.items()}
usage = [[max(layers[name]["usage"][row][column] / capacity[name] for name in layers)
          for column in range(columns)] for row in range(rows)]
flat = sorted(value for line in usage for value in line)
with open(report_path, "w") as report:
    report.write(f"{wired} routed signal nets, bins of {BIN_UM} um, usage of the busiest layer in each bin\n")
    for share in (50, 90, 99, 100):
        report.write(f"  {share:3d}th percentile {flat[min(len(flat) - 1, len(flat) * share // 100)]:.2f}\n")
    for name, layer in layers.items():
        total = sum(map(sum, layer["usage"])) / dbu
        if total:
            report.write(f"  {name}: {total:,.0f} um of wire\n")
print(open(report_path).read())


# White at no use, through yellow at half the tracks, to red at all of them and beyond
def colour(value):
    value = min(value, 1.0)
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


scale = PIXELS / max(columns, rows)
width, height = int(columns * scale), int(rows * scale)
pixels = []
for y in range(height):
    row = usage[rows - 1 - int(y / scale)]
    pixels.append(b"".join(bytes(colour(row[int(x / scale)])) for x in range(width)))
size = write_png(picture, pixels, width, height)
print(f"{picture}: {size} bytes, {width} x {height}")
sys.stdout.flush()
os._exit(0)
