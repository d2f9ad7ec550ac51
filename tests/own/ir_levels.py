#!/usr/bin/env python3
"""Static IR drop per rail over both levels, with each tile's current spread along its straps.

The sign-off command judges the top alone, and draws a hardened block's current at the middle of
each of its supply pin shapes. The tile's pins are its 0.12 um M5 straps, 79 um long; given whole,
each strap's 1.4 mA entered the top at one point, up to 5 um from the nearest via stack, and the
top's figure was mostly the drop along that piece of strap (top sign-off 4: 27.3 and 30.9 mV).
The tile's abstract now gives each strap in pieces (flow/tile/split_supply_pins.py). This check
runs the same solver on the top's final layout with the tile's straps cut into equal segments
(--segment um; pieces in the abstract are joined first), so that each segment takes its share at
its own middle, and adds the tile's own worst drop from its sign-off, per rail:

    top (any node) <= 2 %, tile <= 1 %, top + tile <= 3 %

Inputs: the top's final DEF, the tile's abstract, the power of every top instance from the top's
sign-off run (power/instances.tsv), the tile's power and drop from the tile's sign-off report,
and the bump points of the top's configuration. --segment 0 keeps the straps whole, which was
the command's model of the whole-strap abstract; the check then fails.

    python3 tests/own/ir_levels.py --def build/dpe/8_final.def --tile-lef build/dpe_tile/views/dpe_tile.lef \
        --top-report build/signoff/dpe --tile-report build/signoff/dpe_tile --config signoff/dpe.toml \
        --work build/own/ir
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

LIMITS = {"top": 2.0, "tile": 1.0, "both": 3.0}
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def rail_rects(lines):
    """Yield (index, pin, indent, x0, y0, x1, y1) for each M5 rectangle of a supply pin."""
    pin = layer = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*(OBS\b|END (\S+))", line) and not re.match(r"\s*END\s*$", line):
            if re.match(r"\s*OBS\b", line) or line.split()[1] == pin:
                pin = None
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and pin in RAILS and layer == "M5":
            yield (index, pin, match.group(1), *map(float, match.groups()[1:]))


def segment_lef(source, target, length):
    """Give the tile's M5 supply straps as equal segments of about `length` um.

    The abstract may give a strap whole or in abutting pieces; the pieces are first joined into
    whole straps, and with `length` 0 the straps stay whole."""
    with open(source) as handle:
        lines = handle.readlines()
    straps = {}
    first = {}
    for index, pin, indent, x0, y0, x1, y1 in rail_rects(lines):
        if y1 - y0 < x1 - x0:
            fail(f"{pin} shape at ({x0}, {y0}) is not an upright strap")
        first.setdefault(pin, (index, indent))
        straps.setdefault((pin, x0, x1), []).append([y0, y1])
        lines[index] = None
    joined = {pin: [] for pin in first}
    for (pin, x0, x1), spans in straps.items():
        spans.sort()
        merged = [spans[0]]
        for low, high in spans[1:]:
            if low <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        joined[pin] += [(x0, low, x1, high) for low, high in merged]
    cut = 0
    for pin, (index, indent) in first.items():
        pieces = []
        for x0, y0, x1, y1 in joined[pin]:
            count = max(1, round((y1 - y0) / length)) if length > 0 else 1
            step = (y1 - y0) / count
            for piece in range(count):
                pieces.append(f"{indent}RECT {x0:.4f} {y0 + piece * step:.4f} {x1:.4f} "
                              f"{y0 + (piece + 1) * step:.4f} ;\n")
            cut += count if length > 0 else 0
        lines[index] = "".join(pieces)
    with open(target, "w") as handle:
        handle.writelines(line for line in lines if line is not None)
    return cut


def layer_ohms(platform):
    """Sheet resistance of each metal and resistance of each cut, in ohms, from the kit's setRC.tcl.

    setRC gives a wire's resistance per um at the layer's minimum width (the technology LEF's WIDTH)
    and a cut's resistance, both in kOhm. It gives M8 and M9 none: they take M7's sheet resistance.
    """
    widths = {}
    layer = None
    with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER (\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*WIDTH ([0-9.]+) ;", line)
            if match and layer and layer not in widths:
                widths[layer] = float(match.group(1))
    ohms = {"V0": 0.0}
    with open(os.path.join(platform, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -(layer|via) (\S+) -resistance ([0-9.eE+-]+)", line)
            if not match:
                continue
            kind, name, value = match.group(1), match.group(2), float(match.group(3))
            if kind == "layer":
                if name not in widths:
                    fail(f"no WIDTH for {name} in the technology LEF")
                ohms[name] = value * 1e3 * widths[name]
            else:
                ohms[name] = value * 1e3
    if "M7" not in ohms:
        fail("setRC.tcl gives M7 no resistance")
    for name in ("M8", "M9"):
        ohms.setdefault(name, ohms["M7"])
    return ohms


def tile_figures(folder):
    """The tile's power in W and its worst drop per rail in %, from its sign-off report."""
    report = json.load(open(os.path.join(folder, "report.json")))
    power = report["figures"]["power_mw"] / 1e3
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"the tile's sign-off report has no drop for {', '.join(missing)}")
    return report["top"], power, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--top-report", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--work", required=True)
    parser.add_argument("--segment", type=float, default=5.4)
    parser.add_argument("--volts", type=float, default=0.7, help="TT supply")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    args = parser.parse_args()

    for path in (args.def_file, args.tile_lef, args.config):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    tile_name, tile_power, tile_drop = tile_figures(args.tile_report)

    cut = segment_lef(args.tile_lef, os.path.join(args.work, "tile.lef"), args.segment)
    if args.segment > 0 and cut < 2 * 15:
        fail(f"only {cut} supply segments in the tile's abstract")

    watts = {}
    tiles = 0
    with open(os.path.join(args.top_report, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"])
            if row["cell"] == tile_name:
                power = tile_power
                tiles += 1
            watts[row["instance"]] = power
    if tiles != 16:
        fail(f"{tiles} instances of {tile_name} in the top's power report, not 16")
    with open(os.path.join(args.work, "watts.tcl"), "w") as handle:
        handle.write("set watts [dict create")
        for name, power in watts.items():
            handle.write(f" {{{name}}} {power!r}")
        handle.write("]\n")

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    ohms = layer_ohms(platform)
    with open(os.path.join(args.work, "ohms.tcl"), "w") as handle:
        handle.write("set ohms [dict create " + " ".join(f"{name} {value!r}" for name, value in ohms.items()) + "]\n")

    config = tomllib.load(open(args.config, "rb"))
    sources = config.get("power", {}).get("sources", {})
    platform_tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "common",
                                "platform.tcl")
    runs = {}
    for rail in RAILS:
        if not sources.get(rail):
            fail(f"no bump points for {rail} in {args.config}")
        with open(os.path.join(args.work, f"sources_{rail}.tcl"), "w") as handle:
            handle.write("set sources {" + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[rail])
                         + "}\n")
        env = dict(os.environ, IR_WORK=os.path.abspath(args.work), IR_RAIL=rail,
                   IR_DEF=os.path.abspath(args.def_file), IR_VOLTS=str(args.volts),
                   IR_PLATFORM_TCL=os.path.abspath(platform_tcl))
        script = os.path.join(args.work, f"run_{rail}.tcl")
        with open(script, "w") as handle:
            handle.write(f"source {os.path.abspath(args.work)}/sources_{rail}.tcl\n")
            handle.write(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'ir_levels.tcl')}\n")
        log = open(os.path.join(args.work, f"{rail}.log"), "w")
        runs[rail] = (subprocess.Popen([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                       env=env, stdout=log, stderr=subprocess.STDOUT), log)
    lines = []
    ok = True
    for rail, (process, log) in runs.items():
        process.wait()
        log.close()
        text = open(log.name).read()
        match = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+) V", text)
        if process.returncode or "IR FINISHED" not in text or not match:
            fail(f"the {rail} run did not finish (see {log.name})")
        drop_mv = float(match.group(1)) * 1e3
        worst = None
        with open(os.path.join(args.work, f"{rail}.voltage.csv")) as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = (args.volts - volts) if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
        top_pct = 100 * drop_mv / 1e3 / args.volts
        both = top_pct + tile_drop[rail]
        checks = [("top", top_pct), ("tile", tile_drop[rail]), ("both", both)]
        verdicts = [f"{name} {value:.2f} % (at most {LIMITS[name]:g})" for name, value in checks]
        passed = all(value <= LIMITS[name] for name, value in checks)
        ok &= passed
        lines.append(f"{rail}: {'pass' if passed else 'FAIL'}: " + ", ".join(verdicts)
                     + f"; top worst {drop_mv:.2f} mV at {worst[1]} ({worst[2]}, {worst[3]})")
    summary = (f"tile straps cut into segments of {args.segment:g} um; tile power {tile_power * 1e3:.3f} mW each "
               f"(its sign-off), 16 tiles\n" + "\n".join(lines) + "\n")
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    print("IR LEVELS PASS" if ok else "IR LEVELS FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
