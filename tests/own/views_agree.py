#!/usr/bin/env python3
"""Hand-off views of dpe against each other: LEF, GDS, netlist and Liberty."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

# Outline from the specification's section Sizes, in um
OUTLINE = (399.276, 371.520)

# Pin sides and layers of the top, as the floorplan places them
SIDE_LAYER = {"west": "M4", "east": "M4", "south": "M5"}
SUPPLY_LAYERS = ("M8", "M9")

# ASAP7 GDS layers, from the kit's KLayout layer map
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
CUTS = {18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
LABEL, PIN, DRAWING = 2, 251, 0
DIEAREA = (235, 0)

# Ports timed by default, a few bits of every interface in both directions
SAMPLE_PORTS = """
act_valid act_tag[0] act_tag[3] act_data[0] act_data[71] act_data[143]
wgt_valid wgt_tag[0] wgt_tag[5] wgt_data[0] wgt_data[143] res_ready
act_ready wgt_ready res_valid res_data[0] res_data[127] res_tag[0] res_tag[4]
psel penable pwrite paddr[0] paddr[11] pwdata[0] pwdata[31]
prdata[0] prdata[31] pready pslverr
scan_en scan_in[0] scan_in[15] scan_in[16] scan_out[0] scan_out[15] scan_out[16] rst_n presetn
""".split()

CORNERS = {"SS": "slow", "FF": "fast"}

# Liberty views of each mode and corner: the late one for setup at the chip,
# the early one for hold
VIEWS = {"late": "", "early": "_early"}

problems = []


def fail(message):
    problems.append(message)
    print(f"FAIL {message}")


def note(message):
    print(message)


def planned_side(port):
    if port.startswith(("act_", "wgt_")):
        return "west"
    if port.startswith("res_"):
        return "east"
    return "south"


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Netlist ports
# Only the module header and the port declarations are read; the first wire
# or instance ends the header.
def read_netlist_ports(path):
    ports = {}
    listed = []
    state = "before"
    with open(path) as netlist:
        for number, raw in enumerate(netlist, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if state == "before":
                match = re.fullmatch(r"module dpe \(([\w\s,]*?)(\);)?", line)
                if not match:
                    if line.startswith("module "):
                        continue
                    fail(f"{path}:{number}: unparsed line before module dpe: {line[:80]}")
                    return ports
                listed += [name for name in re.split(r"[\s,]+", match.group(1)) if name]
                state = "declarations" if match.group(2) else "list"
            elif state == "list":
                match = re.fullmatch(r"([\w\s,]*?)(\);)?", line)
                if not match:
                    fail(f"{path}:{number}: unparsed line in the port list: {line[:80]}")
                    return ports
                listed += [name for name in re.split(r"[\s,]+", match.group(1)) if name]
                if match.group(2):
                    state = "declarations"
            else:
                match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    if name not in listed:
                        fail(f"{path}:{number}: {name} is declared but not in the port list")
                    bounds = (int(msb), int(lsb)) if msb is not None else (None, None)
                    for bit in expand(name, *bounds):
                        ports[bit] = direction
                    continue
                if re.match(r"(wire|assign|endmodule)\b", line) or \
                        (re.match(r"[A-Za-z_]\w* \S+ \(", line) and not re.match(r"(input|output|inout)\b", line)):
                    break
                fail(f"{path}:{number}: unparsed line in the declarations: {line[:80]}")
                return ports
    if state != "declarations":
        fail(f"{path}: no complete header of module dpe")
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    for name in listed:
        if name not in declared:
            fail(f"{path}: port {name} is listed but never declared")
    return ports


# LEF
# Every line must be one of the statements below, or the check fails.
def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = None
    port = None
    layer = None
    section = "library"
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.rstrip(";").split()

            def unparsed():
                fail(f"{path}:{number}: unparsed line: {line[:80]}")

            if section == "library":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line in ("UNITS", "END UNITS"):
                    continue
                if words[:2] == ["DATABASE", "MICRONS"]:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    if words[1] != "dpe":
                        fail(f"{path}:{number}: macro {words[1]}, not dpe")
                    section = "macro"
                    continue
                if line == "END LIBRARY":
                    section = "done"
                    continue
                unparsed()
            elif section == "macro":
                if words[0] in ("FOREIGN", "CLASS", "SYMMETRY") or words == ["ORIGIN", "0", "0"]:
                    continue
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    lef["size"] = (float(words[1]), float(words[3]))
                    continue
                if words[0] == "PIN" and len(words) == 2:
                    pin = {"direction": None, "use": None, "shapes": []}
                    lef["pins"][words[1]] = pin
                    section = "pin"
                    continue
                if line == "OBS":
                    section = "obs"
                    continue
                if line == "END dpe":
                    section = "library"
                    continue
                unparsed()
            elif section == "pin":
                if words[0] == "DIRECTION" and len(words) == 2:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) == 2:
                    pin["use"] = words[1]
                elif words[0] == "SHAPE" and len(words) == 2:
                    pass
                elif line == "PORT":
                    port = True
                elif words[0] == "LAYER" and port and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and port and layer and len(words) == 5:
                    pin["shapes"].append((layer, tuple(float(value) for value in words[1:])))
                elif line == "END" and port:
                    port = None
                    layer = None
                elif words[0] == "END" and len(words) == 2:
                    pin = None
                    section = "macro"
                else:
                    unparsed()
            elif section == "obs":
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "RECT" and layer and len(words) == 5:
                    lef["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
                elif line == "END":
                    layer = None
                    section = "macro"
                else:
                    unparsed()
            else:
                unparsed()
    if section != "done":
        fail(f"{path}: ends inside {section}, without END LIBRARY")
    return lef


def rect_side(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    sides = []
    if x1 <= 0.0005:
        sides.append("west")
    if x2 >= width - 0.0005:
        sides.append("east")
    if y1 <= 0.0005:
        sides.append("south")
    if y2 >= height - 0.0005:
        sides.append("north")
    return sides


def inside(inner, outer, slack=0.0015):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def check_lef(lef, ports, lef_path):
    if lef["size"] is None:
        fail(f"{lef_path}: no SIZE")
        return
    if any(abs(got - want) > 0.0005 for got, want in zip(lef["size"], OUTLINE)):
        fail(f"LEF size {lef['size'][0]} x {lef['size'][1]} um, the outline is {OUTLINE[0]} x {OUTLINE[1]}")
    else:
        note(f"LEF size {lef['size'][0]} x {lef['size'][1]} um: the outline")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(f"netlist port {name} has no LEF pin")
    for name in sorted(set(signal) - set(ports)):
        fail(f"LEF pin {name} is no netlist port")

    counts = {}
    for name, pin in sorted(signal.items()):
        if name not in ports:
            continue
        want = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
        if pin["direction"] != want:
            fail(f"LEF pin {name} is {pin['direction']}, the netlist port is {ports[name]}")
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, rect = pin["shapes"][0]
        sides = rect_side(rect, lef["size"])
        side = planned_side(name)
        if sides != [side] or layer != SIDE_LAYER[side]:
            fail(f"LEF pin {name} on {'/'.join(sides) or 'no edge'} {layer}, planned {side} {SIDE_LAYER[side]}")
        found = sides[0] if len(sides) == 1 else "corner" if sides else "inner"
        counts[(found, layer)] = counts.get((found, layer), 0) + 1
    note("LEF signal pins: " + ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(counts.items())))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(supply)
        if pin is None:
            fail(f"LEF has no {supply} pin")
            continue
        if pin["use"] != use:
            fail(f"LEF pin {supply} has USE {pin['use']}, not {use}")
        layers = {}
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                fail(f"LEF pin {supply} has no shape on {layer}")
        note(f"LEF {supply}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))


# GDS
def check_gds(gds_path, lef, ports):
    try:
        import klayout.db as kdb
    except ImportError as error:
        fail(f"the klayout Python module is missing: {error}")
        return
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.cell("dpe")
    if top is None:
        fail(f"{gds_path}: no cell dpe")
        return
    scale = layout.dbu

    def dbox(box):
        return (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)

    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index

    # Outline
    if DIEAREA not in indexes or top.bbox_per_layer(indexes[DIEAREA]).empty():
        fail(f"{gds_path}: no die area shape on {DIEAREA[0]}/{DIEAREA[1]}")
    else:
        die = dbox(top.bbox_per_layer(indexes[DIEAREA]))
        if any(abs(got - want) > 0.0005 for got, want in zip(die, (0.0, 0.0) + tuple(lef["size"] or (0, 0)))):
            fail(f"GDS die area {die} against LEF size {lef['size']}")
        else:
            note(f"GDS die area {die[2]:.3f} x {die[3]:.3f} um: the LEF size")

    # Pin labels and pin shapes of the top cell
    labels = {}
    pin_boxes = {}
    for (number, datatype), index in indexes.items():
        if number not in METALS:
            continue
        for shape in top.shapes(index).each():
            if datatype == LABEL and shape.is_text():
                labels.setdefault(shape.text_string, []).append(
                    (METALS[number], shape.text_dpos.x, shape.text_dpos.y))
            elif datatype == PIN and (shape.is_box() or shape.is_polygon()):
                pin_boxes.setdefault(METALS[number], []).append(dbox(shape.bbox()))
    signal_labels = {name for name in labels if name not in ("VDD", "VSS")}
    for name in sorted(set(ports) - signal_labels):
        fail(f"netlist port {name} has no GDS label")
    for name in sorted(signal_labels - set(ports)):
        fail(f"GDS label {name} is no netlist port")
    placed = 0
    for name in sorted(labels):
        pin = lef["pins"].get(name)
        if pin is None:
            fail(f"GDS label {name} has no LEF pin")
            continue
        for layer, x, y in labels[name]:
            if not any(layer == shape_layer and inside((x, y, x, y), rect) for shape_layer, rect in pin["shapes"]):
                fail(f"GDS label {name} on {layer} at ({x:.3f}, {y:.3f}) is outside its LEF pin")
            else:
                placed += 1
        if name in ("VDD", "VSS"):
            continue
        if len(labels[name]) != 1:
            fail(f"GDS label {name} appears {len(labels[name])} times")
        for layer, rect in pin["shapes"]:
            if not any(inside(rect, box) for box in pin_boxes.get(layer, [])):
                fail(f"LEF pin {name} on {layer} has no GDS pin shape under it")
    note(f"GDS labels: {len(signal_labels)} signal and {len(labels) - len(signal_labels)} supply, "
         f"{placed} of them on their LEF pins")

    # Obstructions on every routing and cut layer that holds shapes
    used = []
    bare = []
    for number, name in sorted(list(METALS.items()) + list(CUTS.items())):
        index = indexes.get((number, DRAWING))
        if index is None or top.bbox_per_layer(index).empty():
            continue
        used.append(name)
        extent = dbox(top.bbox_per_layer(index))
        cover = lef["obs"].get(name, [])
        if not cover:
            fail(f"GDS holds shapes on {name}, the LEF has no obstruction there")
            bare.append(name)
            continue
        bound = (min(r[0] for r in cover), min(r[1] for r in cover), max(r[2] for r in cover), max(r[3] for r in cover))
        if not inside(extent, bound):
            fail(f"GDS shapes on {name} reach {extent}, beyond the obstruction {bound}")
            bare.append(name)
    unused = sorted(set(lef["obs"]) & (set(METALS.values()) | set(CUTS.values())) - set(used))
    note(f"GDS layers with shapes: {' '.join(used)}; "
         + (f"{len(bare)} not covered by an obstruction" if bare else "every one lies under an obstruction")
         + (f" ({' '.join(unused)} obstructed but empty)" if unused else ""))


# Liberty
# A small reader of groups and attributes; anything else fails the check.
def read_liberty(path):
    with open(path) as text:
        source = text.read()
    token = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*(\{|;)|'
                       r'([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|(\}))', re.S)
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(source):
        if source[position:].strip() == "":
            break
        match = token.match(source, position)
        if not match:
            line = source.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed Liberty text: {source[position:position + 60].strip()!r}")
            return None
        position = match.end()
        comment, escaped, head, arguments, opener, attribute, value, closer = match.groups()
        if comment or escaped:
            continue
        if head:
            if opener == "{":
                group = {"type": head, "name": arguments.strip().strip('"'), "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attrs"].setdefault(head, []).append(arguments.strip())
        elif attribute:
            stack[-1]["attrs"][attribute] = value.strip().strip('"')
        elif closer:
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
                return None
            stack.pop()
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
        return None
    return root


def numbers(text):
    return [float(value) for value in text.strip().strip('"').replace('"', "").split(",") if value.strip()]


def liberty_arcs(root, path):
    """Pins with directions, and {(port, kind, clock, rf): value or table}."""
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1 or root["attrs"]:
        fail(f"{path}: not one library group")
        return {}, {}, {}
    cells = [group for group in libraries[0]["groups"] if group["type"] == "cell" and group["name"] == "dpe"]
    if len(cells) != 1:
        fail(f"{path}: no cell dpe")
        return {}, {}, {}
    if libraries[0]["attrs"].get("time_unit") != "1ps" or \
            libraries[0]["attrs"].get("capacitive_load_unit") != ["1,fF"]:
        fail(f"{path}: units other than ps and fF")
    pins = {}
    capacitance = {}
    arcs = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}

    def visit_pin(pin):
        pins[pin["name"]] = pin["attrs"].get("direction")
        capacitance[pin["name"]] = float(pin["attrs"].get("capacitance", "0"))
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind not in kinds:
                fail(f"{path}: pin {pin['name']} has a {kind} arc that the check does not know")
                continue
            clock = timing["attrs"].get("related_pin")
            for table in timing["groups"]:
                rf = {"rise_constraint": "rise", "fall_constraint": "fall",
                      "cell_rise": "rise", "cell_fall": "fall"}.get(table["type"])
                if rf is None:
                    continue
                values = numbers(table["attrs"].get("values", [""])[0])
                if table["name"] == "scalar":
                    figure = values[0]
                else:
                    figure = (numbers(table["attrs"]["index_1"][0]), values)
                arcs[(pin["name"], kinds[kind], clock, rf)] = figure

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            visit_pin(group)
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    visit_pin(member)
    return pins, capacitance, arcs


def interpolate(table, load):
    index, values = table
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table of unequal or short axes")
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            break
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (load - x0) / (x1 - x0)


# Flat timing of the netlist with its SPEF, the tile views and the SDC.
# Figures are the Liberty model's, against the clock edge at the block's
# clock pin: an input's setup is its data delay less the capture clock
# latency plus the register's setup time, its hold is the capture latency
# less the data delay plus the hold time, and an output's delay is its
# arrival after the launching edge at the clock pin: the latest for the late
# view, the earliest (kind early) for the early view.
FLAT_TCL = r"""
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(VIEWS_TILE_LEF)
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt {L R} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $::env(VIEWS_TILE_LIB)
read_verilog $::env(VIEWS_NETLIST)
link_design dpe

set ::clock_tree_built 1
set ::TIMING_MODEL 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Annotation
# A driver whose net has no load has no wire to extract, so it is left out.
proc has_loads {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set driver [sta::get_port_pin $port]
  } else {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      return 1
    }
  }
  set connected [$driver connected_pin_iterator]
  set loads 0
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set counts {unannotated 0 partial 0 unloaded 0}
set examples {}
set kind ""
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set kind partial
  } elseif {$line eq ""} {
    continue
  } elseif {$kind eq ""} {
    error "report_parasitic_annotation: unparsed line $line"
  } elseif {[has_loads $line]} {
    dict incr counts $kind
    lappend examples $line
  } else {
    dict incr counts unloaded
  }
}
if {$kind ne "partial"} {
  error "report_parasitic_annotation gave no counts"
}
puts "ANNOTATION [dict get $counts unannotated] [dict get $counts partial] [dict get $counts unloaded] [lrange $examples 0 4]"

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Arrival at a top-level pin, per source clock, for one transition and side.
# Paths that start at an input port are left out at outputs.
proc pin_arrivals {name rf side registers_only} {
  set found {}
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) } $tag -> clock] || $clock eq "NULL"} continue
    if {$registers_only && [string match "* input *" $tag]} continue
    set time [$path arrival]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc figures {label} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port $::env(VIEWS_PORTS) {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "output"} {
      foreach rf {rise fall} {
        dict for {clock time} [pin_arrivals $port $rf max 1] {
          puts "$label $port delay $clock $rf [ps $time]"
        }
        dict for {clock time} [pin_arrivals $port $rf min 1] {
          puts "$label $port early $clock $rf [ps $time]"
        }
      }
      continue
    }
    foreach rf {rise fall} {
      foreach {side kind} {max setup min hold} {
        set starts [pin_arrivals $port $rf $side 0]
        set worst {}
        foreach end [find_timing_paths -${rf}_from $object -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {![$end is_check] && ![$end is_gated_clock] && ![$end is_path_delay]} continue
          regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [[$end path] tag] -> source
          if {![dict exists $starts $source]} {
            error "$port: no $side arrival on $source at the port"
          }
          set data [expr {[$end data_arrival_time] - [dict get $starts $source]}]
          set latency [$end target_clk_delay]
          if {$kind eq "setup"} {
            set figure [expr {$data - $latency + [$end margin]}]
          } else {
            set figure [expr {$latency - $data + [$end margin]}]
          }
          set clock [get_name [$end target_clk]]
          if {![dict exists $worst $clock] || $figure > [dict get $worst $clock]} {
            dict set worst $clock $figure
          }
        }
        dict for {clock figure} $worst {
          puts "$label $port $kind $clock $rf [ps $figure]"
        }
      }
    }
  }
}

foreach port $::env(VIEWS_PORTS) {
  set load [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]
  puts "LOAD $port rise $load"
  puts "LOAD $port fall $load"
}
foreach clock {clk pclk} {
  puts "MEAN $clock [format %.1f [mean_clock_arrival $clock]]"
}
figures FLAT

# Without the SDC's derates, to tell a derate from any other difference
unset_timing_derate
figures PLAIN
puts DONE
"""


def run_flat(args, corner, mode, ports, work):
    script = os.path.join(work, "flat.tcl")
    with open(script, "w") as handle:
        handle.write(FLAT_TCL)
    environment = dict(os.environ,
                       PLATFORM_DIR=args.platform,
                       VIEWS_CORNER=corner,
                       VIEWS_TILE_LEF=args.tile_lef,
                       VIEWS_TILE_LIB=os.path.join(args.tile_views, f"dpe_tile_{CORNERS[corner]}.lib"),
                       VIEWS_NETLIST=args.netlist,
                       VIEWS_SDC=args.sdc[mode],
                       VIEWS_SPEF=args.spef,
                       VIEWS_PORTS=" ".join("{" + port + "}" for port in ports))
    log = os.path.join(work, f"flat_{mode}_{corner}.log")
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    note(f"flat timing {mode} {corner}: {time.time() - start:.0f} s, log {log}")
    with open(log) as output:
        lines = output.read().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = "; ".join(lines[-5:])
        fail(f"flat timing {mode} {corner} stopped (exit {result.returncode}): {tail}")
        return None
    figures = {"FLAT": {}, "PLAIN": {}, "LOAD": {}}
    for line in lines:
        words = line.split()
        if words[:1] == ["LOAD"]:
            if len(words) != 4:
                fail(f"{log}: unparsed line: {line}")
                continue
            figures["LOAD"][(words[1], words[2])] = float(words[3])
        elif words[:1] in (["FLAT"], ["PLAIN"]):
            if len(words) != 6:
                fail(f"{log}: unparsed line: {line}")
                continue
            figures[words[0]][tuple(words[1:5])] = float(words[5])
        elif words[:1] == ["MEAN"]:
            if len(words) != 3:
                fail(f"{log}: unparsed line: {line}")
                continue
            note(f"flat timing {mode} {corner}: mean {words[1]} arrival at the registers, "
                 f"which the port budgets count from, {words[2]} ps")
        elif words[:1] == ["ANNOTATION"]:
            if len(words) < 4:
                fail(f"{log}: unparsed line: {line}")
                continue
            figures["ANNOTATION"] = line
            unannotated, partial, unloaded = (int(word) for word in words[1:4])
            if unannotated or partial:
                fail(f"flat timing {mode} {corner}: {unannotated} loaded drivers without parasitics and {partial} "
                     f"with part of them, such as {' '.join(words[4:])}")
            else:
                note(f"flat timing {mode} {corner}: every loaded driver has parasitics ({unloaded} without loads left out)")
    if "ANNOTATION" not in figures:
        fail(f"{log}: no annotation counts")
    return figures


def compare(lib_path, view, mode, corner, figures, ports, tolerance):
    """The late view's output arcs against the latest arrivals, the early view's against the earliest."""
    root = read_liberty(lib_path)
    if root is None:
        return
    pins, capacitance, arcs = liberty_arcs(root, lib_path)
    if view == "early":
        arcs = {(key[0], "early" if key[1] == "delay" else key[1]) + key[2:]: arc for key, arc in arcs.items()}
    left_out = "early" if view == "late" else "delay"
    figures = {label: {key: value for key, value in table.items() if label == "LOAD" or key[1] != left_out}
               for label, table in figures.items() if label in ("FLAT", "PLAIN", "LOAD")}
    rows = []
    misses = 0
    for key in sorted(set(figures["FLAT"]) | {key for key in arcs if key[0] in ports}):
        port, kind, clock, rf = key
        flat = figures["FLAT"].get(key)
        plain = figures["PLAIN"].get(key)
        arc = arcs.get(key)
        if arc is None:
            fail(f"{mode} {corner}: {port} {kind} on {clock} {rf} is timed flat ({flat:.1f} ps), the Liberty has no arc")
            misses += 1
            continue
        if flat is None:
            fail(f"{mode} {corner}: the Liberty has {port} {kind} on {clock} {rf}, the flat run no path")
            misses += 1
            continue
        load = None
        if isinstance(arc, tuple):
            load = figures["LOAD"].get((port, rf))
            if load is None:
                fail(f"{mode} {corner}: no load for {port}")
                continue
            # STA looks the table up at the external load plus the pin's
            # own capacitance, which holds the block's wire to the pin
            model = interpolate(arc, load + capacitance.get(port, 0.0))
        else:
            model = arc
        difference = model - flat
        bad = abs(difference) > tolerance
        misses += bad
        rows.append((port, kind, clock, rf, load, model, flat, plain, difference, bad))
    note(f"\n{mode} {corner}, {view} view {os.path.basename(lib_path)} against the flat run (ps):")
    note(f"  {'port':16} {'arc':6} {'clock':5} {'edge':4} {'load':>5} {'Liberty':>9} {'flat':>9} {'no derate':>9} {'diff':>7}")
    for port, kind, clock, rf, load, model, flat, plain, difference, bad in rows:
        load_text = f"{load:5.1f}" if load is not None else "    -"
        plain_text = f"{plain:9.1f}" if plain is not None else "        -"
        note(f"  {port:16} {kind:6} {clock:5} {rf:4} {load_text} {model:9.1f} {flat:9.1f} {plain_text} {difference:7.1f}"
             + ("  MISMATCH" if bad else ""))
    plain_rows = [row for row in rows if row[7] is not None]
    plain_worst = max((abs(row[5] - row[7]) for row in plain_rows), default=0.0)
    plain_within = sum(abs(row[5] - row[7]) <= tolerance for row in plain_rows)
    note(f"{mode} {corner}: without the SDC's derates {plain_within} of {len(plain_rows)} arcs are within "
         f"{tolerance} ps of the Liberty (worst {plain_worst:.1f} ps)")
    if misses:
        worst = max((abs(row[8]) for row in rows), default=0.0)
        fail(f"{mode} {corner}: {misses} of {len(rows)} arcs differ from the flat run by more than {tolerance} ps "
             f"(worst {worst:.1f} ps)")
    else:
        note(f"{mode} {corner}: {len(rows)} arcs within {tolerance} ps of the flat run")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder with dpe/ and dpe_tile/")
    parser.add_argument("--lef", help="LEF of dpe (default: handoff/dpe/dpe.lef)")
    parser.add_argument("--gds", help="GDS of dpe (default: handoff/dpe/8_final.gds)")
    parser.add_argument("--netlist", help="netlist of dpe (default: handoff/dpe/8_final.v)")
    parser.add_argument("--spef", help="SPEF of dpe (default: handoff/dpe/8_final.spef)")
    parser.add_argument("--libs", help="folder of the dpe Liberty views (default: handoff/dpe)")
    parser.add_argument("--modes", nargs="+", default=["func"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CORNERS))
    parser.add_argument("--ports", nargs="+", help="ports to time (default: a sample of every interface)")
    parser.add_argument("--all-ports", action="store_true", help="time every port (slow)")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed difference in ps")
    parser.add_argument("--work", help="folder for the flat sessions' scripts and logs")
    parser.add_argument("--no-timing", action="store_true", help="leave out the Liberty comparison")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for one flat session")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    top = os.path.join(args.handoff, "dpe")
    tile = os.path.join(args.handoff, "dpe_tile")
    args.lef = args.lef or os.path.join(top, "dpe.lef")
    args.gds = args.gds or os.path.join(top, "8_final.gds")
    args.netlist = args.netlist or os.path.join(top, "8_final.v")
    args.spef = args.spef or os.path.join(top, "8_final.spef")
    args.libs = args.libs or top
    args.tile_views = tile
    args.tile_lef = os.path.join(tile, "dpe_tile.lef")
    args.sdc = {mode: os.path.join(top, f"dpe.{mode}.sdc") for mode in ("func", "shift")}

    needed = [args.lef, args.gds, args.netlist]
    if not args.no_timing:
        needed += [args.spef, args.tile_lef] + [args.sdc[mode] for mode in args.modes]
        needed += [os.path.join(tile, f"dpe_tile_{CORNERS[corner]}.lib") for corner in args.corners]
        needed += [os.path.join(args.libs, f"dpe_{mode}_{CORNERS[corner]}{suffix}.lib")
                   for mode in args.modes for corner in args.corners for suffix in VIEWS.values()]
    missing = [path for path in needed if not os.path.isfile(path)]
    for path in missing:
        fail(f"missing file {path}")
    if missing:
        return finish()

    ports = read_netlist_ports(args.netlist)
    note(f"netlist: {len(ports)} port bits in {args.netlist}")
    if not ports:
        fail("no ports in the netlist")
        return finish()
    lef = read_lef(args.lef)
    check_lef(lef, ports, args.lef)
    check_gds(args.gds, lef, ports)

    if args.no_timing:
        note("Liberty comparison left out (--no-timing)")
        return finish()
    timed = sorted(ports) if args.all_ports else (args.ports or SAMPLE_PORTS)
    for port in timed:
        if port not in ports:
            fail(f"port {port} to time is not in the netlist")
    timed = [port for port in timed if port in ports]
    work = args.work or tempfile.mkdtemp(prefix="views_agree_")
    os.makedirs(work, exist_ok=True)
    for mode in args.modes:
        for corner in args.corners:
            try:
                figures = run_flat(args, corner, mode, timed, work)
            except subprocess.TimeoutExpired:
                fail(f"flat timing {mode} {corner} ran past {args.timeout} s")
                continue
            if figures is None:
                continue
            for view, suffix in VIEWS.items():
                lib = os.path.join(args.libs, f"dpe_{mode}_{CORNERS[corner]}{suffix}.lib")
                pins = compare(lib, view, mode, corner, figures, set(timed), args.tolerance)
                if pins is None:
                    continue
                signal = {name: direction for name, direction in pins.items() if name not in ("VDD", "VSS")}
                for name in sorted(set(ports) ^ set(signal)):
                    fail(f"{os.path.basename(lib)}: port {name} is in only one of the Liberty and the netlist")
                for name in sorted(set(ports) & set(signal)):
                    if signal[name] != ports[name]:
                        fail(f"{os.path.basename(lib)}: {name} is {signal[name]}, the netlist port is {ports[name]}")
    return finish()


def finish():
    if problems:
        print(f"views_agree: {len(problems)} problems")
        return 1
    print("views_agree: the views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
