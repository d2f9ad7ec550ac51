"""Tile pins by side, from the data flow through the tile."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from flow import BUILD_DIR, Session  # noqa: E402

session = Session()
block = session.load("2_2_floorplan")
dbu = session.dbu()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu
horizontal_layer = session.setting("horizontal_pin_layer")
vertical_layer = session.setting("vertical_pin_layer")
tech = block.getDb().getTech()


def track_grid(layer_name, direction):
    """Offset and pitch of the layer's pin tracks across the given direction."""
    grid = block.findTrackGrid(tech.findLayer(layer_name))
    if direction == "y":
        origin, count, step = grid.getGridPatternY(0)
    else:
        origin, count, step = grid.getGridPatternX(0)
    return origin / dbu, step / dbu


def snap(value, grid):
    origin, step = grid
    return origin + round((value - origin) / step) * step


def bus(name):
    """Port names of a bus, bit 0 first, found by query."""
    pattern = re.compile(rf"^{re.escape(name)}(\[(\d+)\])?$")
    found = []
    for bterm in block.getBTerms():
        match = pattern.match(bterm.getName())
        if match:
            found.append((int(match.group(2) or 0), bterm.getName()))
    if not found:
        raise RuntimeError(f"no port {name}")
    return [port for _, port in sorted(found)]


def byte(name, index):
    return bus(name)[8 * index:8 * index + 8]


placed = {}


def place(port, layer, x, y, size):
    session.tcl(f"place_pin -pin_name {{{port}}} -layer {layer}"
                f" -location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]} {size[1]}}}"
                f" -force_to_die_boundary")
    placed[port] = (layer, x, y)


# West edge, south to north
# Bytes 0 to 15 are the sixteen mantissas, 16 the pair shifts, 17 the exponent.
# Activation and weight bytes alternate so that each lane's operand pair
# enters side by side. The result chain and the read token take the middle,
# on the boundary between column 0 (south half) and column 1 (north half),
# where the result multiplexer sits.
west = []
for index in range(8):
    west += byte("act_data", index) + byte("wgt_data", index)
west += bus("act_valid") + bus("act_tag") + bus("wgt_valid") + bus("wgt_bank")
chain = bus("tok_in_valid") + bus("tok_in_hops") + bus("tok_in_col")
chain += bus("res_in_data")
west += chain
for index in (16, 17):
    west += byte("act_data", index) + byte("wgt_data", index)
for index in range(8, 16):
    west += byte("act_data", index) + byte("wgt_data", index)

# Evenly spread between the corners, on M4 tracks
corner_clearance = 1.0
west_grid = track_grid(horizontal_layer, "y")
pitch = (die_height - 2 * corner_clearance) / (len(west) - 1)
side_pin = (0.240, 0.024)
for slot, port in enumerate(west):
    y = snap(corner_clearance + slot * pitch, west_grid)
    place(port, horizontal_layer, 0.0, y, side_pin)

# East edge
# Every outgoing chain bit leaves at the height of its incoming bit, so the
# chain crosses each vertical channel straight.
outgoing = {"tok_in_valid": "tok_out_valid", "tok_in_hops": "tok_out_hops",
            "tok_in_col": "tok_out_col", "res_in_data": "res_out_data"}
for incoming, leaving in outgoing.items():
    for port_in, port_out in zip(bus(incoming), bus(leaving)):
        place(port_out, horizontal_layer, die_width, placed[port_in][2], side_pin)

# South edge, on M3 tracks
# The clock enters at the middle, with reset, stall and tile enable beside it.
# Each scan chain starts and ends in its own quarter of the edge.
south_grid = track_grid(vertical_layer, "x")
south_pin = (0.018, 0.240)
middle = die_width / 2
south = {"clk": middle, "reset": middle - 3.0, "stall": middle + 3.0,
         "tile_en": middle - 6.0, "scan_en": middle + 6.0}
for chain_index, (port_in, port_out) in enumerate(zip(bus("scan_in"), bus("scan_out"))):
    south[port_in] = die_width * (chain_index + 0.25) / 4
    south[port_out] = die_width * (chain_index + 0.75) / 4
for port, x in south.items():
    place(port, vertical_layer, snap(x, south_grid), 0.0, south_pin)

missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getName() not in placed and bterm.getSigType() not in ("POWER", "GROUND")]
if missing:
    raise RuntimeError(f"ports without a side: {' '.join(missing)}")

with open(f"{BUILD_DIR}/reports/2_3_pins.txt", "w") as report:
    for port, (layer, x, y) in sorted(placed.items(), key=lambda item: (item[1][1], item[1][2])):
        report.write(f"{port:<20} {layer} {x:8.3f} {y:8.3f}\n")
print(f"Pins: {len(west)} west, {len(placed) - len(west) - len(south)} east, {len(south)} south,"
      f" west pitch {pitch:.3f} um")

session.save("2_3_pins")
