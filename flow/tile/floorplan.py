"""Tile floorplan: a square core sized from the cell area."""

import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from flow import BUILD_DIR, Session  # noqa: E402

utilisation = float(os.environ["CORE_UTILISATION"])
margin = float(os.environ["CORE_MARGIN"])

session = Session()
block = session.load("2_1_scan")
row_height = float(session.setting("row_height"))
site_width = float(session.setting("site_width"))
dbu = session.dbu()

# Cell area, scan flops and clock gates included
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    cell_area += master.getWidth() * master.getHeight() / dbu / dbu

# Square core on the site and row grid
side = math.sqrt(cell_area / utilisation)
core_width = math.ceil(side / site_width) * site_width
core_height = math.ceil(side / row_height) * row_height
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
session.tcl(f"initialize_floorplan -site {session.setting('site_name')}"
            f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
            f" -core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
session.tcl("source $::platform_dir/openRoad/make_tracks.tcl")

rows = block.getRows()
if not rows:
    raise RuntimeError("no rows")
with open(f"{BUILD_DIR}/reports/2_2_floorplan.txt", "w") as report:
    report.write(f"cell area      {cell_area:10.1f} um2\n")
    report.write(f"utilisation    {100 * utilisation:10.1f} %\n")
    report.write(f"core           {core_width:.3f} x {core_height:.3f} um\n")
    report.write(f"die            {die_width:.3f} x {die_height:.3f} um\n")
    report.write(f"rows           {len(rows):10d}\n")
print(open(f"{BUILD_DIR}/reports/2_2_floorplan.txt").read())

session.save("2_2_floorplan")
