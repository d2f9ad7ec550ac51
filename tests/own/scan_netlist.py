"""Netlist copy for the scan shift simulation, and the bus wrapper of the top."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--wrap", metavar="WRAPPER", help="rename module dpe and wrap its single-bit ports in buses")
args = parser.parse_args()

text = open(args.netlist).read()

# Renamed instances
# OpenROAD can name a buffer after the net it drives (clock tree pads do),
# which Verilog forbids, so such instances get a suffix.
declared = set(re.findall(r"^ *(?:wire|input|output|inout) +(?:\[\d+:\d+\] +)?(\\\S+|\w+) *;", text, re.M))
renamed = 0


def rename(match):
    global renamed
    name = match.group(2)
    if name not in declared:
        return match.group(0)
    renamed += 1
    return f"{match.group(1)}{name}_cell{match.group(3)}"


text = re.sub(r"^( +\w+ +)(\\\S+|\w+)( +\()", rename, text, flags=re.M)
print(f"{args.netlist}: {renamed} instances renamed")

# Bus wrapper
if args.wrap:
    ports = {}
    for direction, escaped, name, index in re.findall(
            r"^ *(input|output) +(\\?)([A-Za-z_]\w*)(?:\[(\d+)\])? *;", text, re.M):
        if escaped and not index:
            sys.exit(f"escaped scalar port {name}")
        ports.setdefault(name, (direction, set()))[1].add(int(index) if escaped else None)
    if all(None in bits for _, bits in ports.values()):
        open(args.wrap, "w").close()
    else:
        declarations, connections = [], []
        for name, (direction, bits) in ports.items():
            if bits == {None}:
                declarations.append(f"  {direction} {name};")
                connections.append(f"    .{name}({name})")
                continue
            if None in bits or bits != set(range(len(bits))):
                sys.exit(f"port {name} has the bits {sorted(bits, key=str)}")
            declarations.append(f"  {direction} [{len(bits) - 1}:0] {name};")
            connections += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in sorted(bits)]
        text, count = re.subn(r"^module dpe \(", "module dpe_bits (", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("no module dpe")
        with open(args.wrap, "w") as wrapper:
            wrapper.write(f"module dpe ({', '.join(ports)});\n" + "\n".join(declarations) + "\n\n")
            wrapper.write("  dpe_bits netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
        print(f"{args.netlist}: {len(ports)} ports wrapped in {args.wrap}")

open(args.netlist, "w").write(text)
