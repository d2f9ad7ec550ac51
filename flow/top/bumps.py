"""Print the top's bump sites as signoff power sources, one point on an M9 strap of its rail for each bump.

The chip's bump array has one site of each rail every 40 um in each direction, VDD from (20, 20) um and
VSS from (40, 40) um, so the two rails form a checkerboard. Each site becomes the point of its rail's
nearest M9 strap at the same height.

    openroad -python flow/top/bumps.py build/dpe/3_floorplan.odb
"""
import sys

import odb

PITCH_UM = 40.0
FIRST_UM = {"VDD": 20.0, "VSS": 40.0}
LAYER = "M9"

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

for name, first in FIRST_UM.items():
    straps = []
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                straps.append(box)
    if not straps:
        sys.exit(f"{name} has no {LAYER} straps")
    points = []
    y = first
    while y * dbu < die.yMax():
        x = first
        while x * dbu < die.xMax():
            covering = [box for box in straps if box.yMin() <= y * dbu <= box.yMax()]
            if not covering:
                sys.exit(f"no {name} strap on {LAYER} at y = {y} um")
            nearest = min(covering, key=lambda box: abs((box.xMin() + box.xMax()) / 2 - x * dbu))
            points.append((round((nearest.xMin() + nearest.xMax()) / 2 / dbu, 3), y))
            x += PITCH_UM
        y += PITCH_UM
    print(f"sources.{name} = [")
    for row in sorted({py for _, py in points}):
        print("  " + ", ".join(f'["{LAYER}", {px}, {py}]' for px, py in points if py == row) + ",")
    print("]")
    print(f"# {name}: {len(points)} bumps", file=sys.stderr)
sys.stdout.flush()
