"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys

import odb

CHANNEL_MAX_UM = 12.0
STRIPS_UM = {"west": 20.0, "east": 18.0, "south": 10.0}
STRIP_TOLERANCE_UM = 1.0
ASPECT = (1.0, 1.2)
TILE_UTILISATION_PCT = 58.0
UTILISATION_TOLERANCE_PCT = 2.0
MIN_ROW_UM = 14.0
# A vertical channel may hold one column of repeaters for the tile-row buses
REPEATER_COLUMN_MAX_UM = 3.0
REPEATER = re.compile(r"^(TAPCELL|BUF|INV|HB)")

# Outline at RTL freeze, die and core width and height in um
OUTLINE_UM = {
    "dpe": {"die": (399.276, 371.520), "core": (398.196, 370.440)},
    "dpe_tile": {"die": (81.432, 81.540), "core": (79.272, 79.380)},
}
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")

LEVELS = {
    "dpe": {
        "top_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "scan_chains": 17,
        "sides": [
            ("west", ["act_*", "wgt_*"]),
            ("east", ["res_*"]),
            ("south", ["clk", "pclk", "rst_n", "presetn", "psel", "penable", "pwrite", "paddr*",
                       "pwdata*", "prdata*", "pready", "pslverr", "scan_*"]),
        ],
        "settings": ["channel", "west_strip", "east_strip", "south_strip", "max_layer", "power_layers"],
    },
    "dpe_tile": {
        "top_layer": "M5",
        "supply_layers": ["M5"],
        "scan_chains": 4,
        "sides": [
            ("west", ["act_*", "wgt_*", "res_in_*", "tok_in_*"]),
            ("east", ["res_out_*", "tok_out_*"]),
            ("south", ["clk", "reset", "stall", "tile_en", "scan_*"]),
        ],
        "settings": ["utilisation", "max_layer"],
    },
}


def used_area_pct(block):
    """Cells, taps and macros over the core, as signoff counts utilisation."""
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            area += master.getWidth() * master.getHeight()
    return 100.0 * area / (core.dx() * core.dy())


def wire_layers(wire):
    """Layers of a routed net's wires, vias aside."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                yield shape.layer.getName()


def port_name(bterm):
    """Bus bits read from Verilog keep their escapes in OpenDB."""
    return bterm.getName().replace("\\", "")


class Check:
    def __init__(self, block, level, settings):
        self.block = block
        self.level = level
        self.targets = LEVELS[level]
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.failed = False

    def um(self, value):
        return value / self.dbu

    def setting(self, name):
        if name not in self.settings:
            raise LookupError(f"flow setting {name} not given")
        return self.settings[name]

    def report(self, rule, passed, detail):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")

    def run(self, rule, function):
        try:
            passed, detail = function()
        except Exception as error:
            passed, detail = False, f"cannot be evaluated ({error})"
        self.report(rule, passed, detail)

    def tiles(self):
        tiles = {}
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                match = re.fullmatch(r"u_tile_x(\d)y(\d)", inst.getName())
                if not match:
                    raise ValueError(f"macro {inst.getName()} is not a tile of the array")
                tiles[int(match.group(1)), int(match.group(2))] = inst
        if sorted(tiles) != [(x, y) for x in range(4) for y in range(4)]:
            raise ValueError(f"found tiles {sorted(tiles)}, not a 4 by 4 array")
        return tiles

    def vertical_channels(self):
        tiles = self.tiles()
        channels = []
        for y in range(4):
            for x in range(3):
                west = tiles[x, y].getBBox()
                east = tiles[x + 1, y].getBBox()
                channels.append((west.xMax(), west.yMin(), east.xMin(), west.yMax()))
        return channels

    # Rules

    def macros(self):
        tiles = self.tiles()
        row = next(iter(self.block.getRows()))
        site = row.getSite()
        core = self.block.getCoreArea()
        problems = []
        for (x, y), inst in sorted(tiles.items()):
            box = inst.getBBox()
            if inst.getOrient() != "R0":
                problems.append(f"{inst.getName()} is {inst.getOrient()}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED"):
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
            if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
                problems.append(f"{inst.getName()} is off the placement grid")
            if x > 0 and box.xMin() <= tiles[x - 1, y].getBBox().xMax():
                problems.append(f"{inst.getName()} is not east of x{x - 1}")
            if y > 0 and box.yMin() <= tiles[x, y - 1].getBBox().yMax():
                problems.append(f"{inst.getName()} is not north of y{y - 1}")
            if not (self.die.xMin() <= box.xMin() and box.xMax() <= self.die.xMax()
                    and self.die.yMin() <= box.yMin() and box.yMax() <= self.die.yMax()):
                problems.append(f"{inst.getName()} is outside the die")
        return not problems, "; ".join(problems) or "16 tiles R0 on the grid, x0..x3 west to east, y0..y3 south to north"

    def channels(self):
        tiles = self.tiles()
        widths = []
        for y in range(4):
            for x in range(3):
                widths.append(tiles[x + 1, y].getBBox().xMin() - tiles[x, y].getBBox().xMax())
        heights = []
        for x in range(4):
            for y in range(3):
                heights.append(tiles[x, y + 1].getBBox().yMin() - tiles[x, y].getBBox().yMax())
        setting = float(self.setting("channel"))
        widest = self.um(max(widths + heights))
        narrowest = self.um(min(widths + heights))
        passed = widest <= CHANNEL_MAX_UM and narrowest > 0 and setting <= CHANNEL_MAX_UM
        return passed, (f"vertical {self.um(min(widths)):.3f}..{self.um(max(widths)):.3f} um, horizontal "
                        f"{self.um(min(heights)):.3f}..{self.um(max(heights)):.3f} um, setting {setting} um, "
                        f"limit {CHANNEL_MAX_UM} um")

    def strips(self):
        tiles = self.tiles()
        measured = {
            "west": self.um(min(tile.getBBox().xMin() for tile in tiles.values()) - self.die.xMin()),
            "east": self.um(self.die.xMax() - max(tile.getBBox().xMax() for tile in tiles.values())),
            "south": self.um(min(tile.getBBox().yMin() for tile in tiles.values()) - self.die.yMin()),
        }
        passed = True
        details = []
        for side, plan in STRIPS_UM.items():
            setting = float(self.setting(f"{side}_strip"))
            good = abs(measured[side] - plan) <= STRIP_TOLERANCE_UM and abs(setting - plan) <= STRIP_TOLERANCE_UM
            passed &= good
            details.append(f"{side} {measured[side]:.3f} um (setting {setting}, plan {plan})")
        return passed, ", ".join(details)

    def aspect(self):
        ratio = self.die.dx() / self.die.dy()
        passed = ASPECT[0] <= ratio <= ASPECT[1]
        return passed, (f"die {self.um(self.die.dx()):.3f} x {self.um(self.die.dy()):.3f} um, "
                        f"aspect {ratio:.3f}, target {ASPECT[0]} to {ASPECT[1]}")

    def outline(self):
        core = self.block.getCoreArea()
        measured = {"die": (self.um(self.die.dx()), self.um(self.die.dy())),
                    "core": (self.um(core.dx()), self.um(core.dy()))}
        passed = True
        details = []
        for name, (width, height) in OUTLINE_UM[self.level].items():
            got_width, got_height = measured[name]
            passed &= abs(got_width - width) < 0.001 and abs(got_height - height) < 0.001
            details.append(f"{name} {got_width:.3f} x {got_height:.3f} um (frozen {width:.3f} x {height:.3f})")
        return passed, ", ".join(details)

    def keep_outs(self):
        """Each vertical channel is a hard keep-out but for one soft-kept column, which holds only repeaters."""
        channels = self.vertical_channels()
        hard = [blockage.getBBox() for blockage in self.block.getBlockages() if not blockage.isSoft()]
        soft = [blockage.getBBox() for blockage in self.block.getBlockages() if blockage.isSoft()]
        problems = []
        columns = []
        for left, bottom, right, top in channels:
            inside = [box for box in soft if left <= box.xMin() and box.xMax() <= right
                      and box.yMin() <= bottom and top <= box.yMax()]
            if len(inside) != 1:
                problems.append(f"channel at x {self.um(left):.3f} has {len(inside)} soft-kept columns")
                continue
            column = inside[0]
            columns.append((column.xMin(), bottom, column.xMax(), top))
            width = self.um(column.xMax() - column.xMin())
            if width > REPEATER_COLUMN_MAX_UM:
                problems.append(f"column at x {self.um(column.xMin()):.3f} is {width:.3f} um wide")
            for low, high in ((left, column.xMin()), (column.xMax(), right)):
                if not any(box.xMin() <= low and high <= box.xMax() and box.yMin() <= bottom and top <= box.yMax()
                           for box in hard):
                    problems.append(f"channel at x {self.um(left):.3f} has no hard keep-out over "
                                    f"{self.um(low):.3f}..{self.um(high):.3f}")
        outside = []
        not_repeaters = []
        in_columns = 0
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            for left, bottom, right, top in channels:
                if box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom:
                    if not any(c_left <= box.xMin() and box.xMax() <= c_right and c_bottom <= box.yMin()
                               and box.yMax() <= c_top for c_left, c_bottom, c_right, c_top in columns):
                        outside.append(inst.getName())
                    elif not REPEATER.match(inst.getMaster().getName()):
                        not_repeaters.append(f"{inst.getName()} ({inst.getMaster().getName()})")
                    else:
                        in_columns += 1
                    break
        if outside:
            problems.append(f"{len(outside)} cells in a channel outside its column (first {outside[0]})")
        if not_repeaters:
            problems.append(f"{len(not_repeaters)} cells in a column that are not taps or repeaters "
                            f"(first {not_repeaters[0]})")
        detail = (f"{len(channels)} vertical channels, each kept out but for a column of at most "
                  f"{REPEATER_COLUMN_MAX_UM} um; {in_columns} taps and repeaters in the columns")
        return not problems, "; ".join(problems) or detail

    def utilisation(self):
        starting = self.settings.get("floorplan_block")
        if starting is None:
            raise LookupError("no floorplan database given")
        setting = float(self.setting("utilisation"))
        if setting <= 1:
            setting *= 100
        measured = used_area_pct(starting)
        placed = used_area_pct(self.block)
        passed = (abs(measured - TILE_UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT
                  and abs(setting - TILE_UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT)
        return passed, (f"{measured:.1f}% of the core at the floorplan (setting {setting:.0f}%), "
                        f"{placed:.1f}% placed, target {TILE_UTILISATION_PCT:.0f}% within "
                        f"{UTILISATION_TOLERANCE_PCT:.0f} points at the start")

    def rows(self):
        short = []
        for row in self.block.getRows():
            box = row.getBBox()
            if self.um(box.dx()) < MIN_ROW_UM:
                short.append(box)
        untapped = 0
        if short:
            occupied = {}
            for inst in self.block.getInsts():
                box = inst.getBBox()
                for index, row in enumerate(short):
                    if box.yMin() == row.yMin() and row.xMin() <= box.xMin() and box.xMax() <= row.xMax():
                        occupied.setdefault(index, set()).add(inst.getMaster().getType())
            untapped = sum(1 for kinds in occupied.values() if "CORE_WELLTAP" not in kinds)
        return not untapped, f"{len(short)} rows under {MIN_ROW_UM} um, {untapped} of them hold cells without a tap"

    def pins(self):
        die = self.die
        misplaced = []
        sides = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = port_name(bterm)
            wanted = next((side for side, patterns in self.targets["sides"]
                           if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
            box = bterm.getBBox()
            distances = {
                "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
            }
            actual = min(distances, key=distances.get)
            sides[name] = (actual, box)
            if wanted is None or actual != wanted:
                misplaced.append(f"{name} on {actual}, wanted {wanted}")
        detail = f"{len(sides)} signal pins"
        if self.level == "dpe":
            side, box = sides["clk"]
            offset = self.um(abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
            if side != "south" or offset > 0.01 * self.um(die.dx()):
                misplaced.append(f"clk {offset:.1f} um from the middle of the south edge")
            detail += f", clk {offset:.2f} um from the middle of the south edge"
        if misplaced:
            detail += f"; {len(misplaced)} misplaced, first {misplaced[0]}"
        return not misplaced, detail

    def layers(self):
        tech = self.block.getDb().getTech()
        order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
        top = self.targets["top_layer"]
        setting = self.setting("max_layer")
        problems = []
        if setting != top:
            problems.append(f"flow routes signals up to {setting}")
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if order[box.getTechLayer().getName()] > order[top]:
                        problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
        for net in self.block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            for layer in wire_layers(net.getWire()):
                if order[layer] > order[top]:
                    problems.append(f"net {net.getName()} on {layer}")
                    break
        supply_layers = {}
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        supply_layers.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
        wanted = self.targets["supply_layers"]
        if self.level == "dpe":
            power_setting = self.setting("power_layers").split()
            if power_setting != wanted:
                problems.append(f"flow puts power on {' '.join(power_setting)}")
        for net in ("VDD", "VSS"):
            layers = supply_layers.get(net, set())
            missing = [layer for layer in wanted if layer not in layers]
            if missing:
                problems.append(f"{net} has nothing on {' '.join(missing)}")
            highest = max((order[layer] for layer in layers), default=0)
            if highest > order[wanted[-1]]:
                problems.append(f"{net} reaches above {wanted[-1]}")
        detail = f"signals up to {top}, supply on {' '.join(wanted)}"
        if problems:
            detail += f"; {len(problems)} problems, first {problems[0]}"
        return not problems, detail

    def scan_ports(self):
        chains = self.targets["scan_chains"]
        counts = {}
        for prefix in ("scan_in", "scan_out"):
            counts[prefix] = sum(1 for bterm in self.block.getBTerms()
                                 if re.fullmatch(rf"{prefix}\[\d+\]", port_name(bterm)))
        enable = self.block.findBTerm("scan_en") is not None
        passed = counts["scan_in"] == chains and counts["scan_out"] == chains and enable
        return passed, (f"scan_in {counts['scan_in']}, scan_out {counts['scan_out']}, scan_en "
                        f"{'present' if enable else 'missing'}, target {chains} chains")

    def scan_flops(self):
        plain = []
        scan = 0
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            if PLAIN_FLOP.match(name):
                plain.append(inst.getName())
            elif SCAN_FLOP.match(name):
                scan += 1
        passed = not plain and scan > 0
        detail = f"{scan} scan flops, {len(plain)} plain flops"
        if plain:
            detail += f" (first {plain[0]})"
        return passed, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("odb")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--floorplan", help="the level's database before placement, for its starting utilisation")
    arguments = parser.parse_args()
    settings = dict(item.split("=", 1) for item in arguments.setting)

    if not os.path.isfile(arguments.odb):
        print(f"FAIL read: {arguments.odb} does not exist")
        finish(True)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock() if db is not None and db.getChip() is not None else None
    if block is None:
        print(f"FAIL read: no design in {arguments.odb}")
        finish(True)

    if arguments.floorplan:
        if not os.path.isfile(arguments.floorplan):
            print(f"FAIL read: {arguments.floorplan} does not exist")
            finish(True)
        starting = odb.read_db(odb.dbDatabase.create(), arguments.floorplan)
        settings["floorplan_block"] = starting.getChip().getBlock()
    check = Check(block, arguments.level, settings)
    if arguments.level == "dpe":
        rules = [("macros", check.macros), ("channels", check.channels), ("strips", check.strips),
                 ("aspect", check.aspect), ("keep-outs", check.keep_outs)]
    else:
        rules = [("utilisation", check.utilisation)]
    rules += [("outline", check.outline), ("rows", check.rows), ("pins", check.pins), ("layers", check.layers),
              ("scan ports", check.scan_ports), ("scan flops", check.scan_flops)]
    for rule, function in rules:
        check.run(rule, function)
    finish(check.failed)


def finish(failed):
    # openroad -python drops the status of sys.exit, so the process ends here instead
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
