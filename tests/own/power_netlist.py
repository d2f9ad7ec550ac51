#!/usr/bin/env python3
"""Copy of a final netlist that Verilator can simulate with the kit's RVT models."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;")
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PHYSICAL = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(\);\s*$")
VT = re.compile(r"_ASAP7_75t_(L|SL)\b")
BIT = re.compile(r"^\\(\w+)\[(\d+)\]$")


def fail(message):
    print(f"power_netlist: FAIL: {message}")
    sys.exit(1)


def read_modules(path):
    """Lines of each module, in order."""
    modules = []
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                modules.append((match.group(1), []))
            if modules:
                modules[-1][1].append(line)
    if not modules:
        fail(f"no module in {path}")
    return modules


def clean_module(lines):
    """Vt names mapped to RVT, physical cells dropped, and nets renamed where an instance has their name."""
    kept = []
    instances = set()
    wires = set()
    ports = set()
    dropped = 0
    for line in lines:
        if PHYSICAL.match(line):
            dropped += 1
            continue
        line = VT.sub("_ASAP7_75t_R", line)
        match = WIRE.match(line)
        if match:
            wires.add(match.group(1))
        match = PORT.match(line)
        if match:
            ports.add(match.group(4))
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.add(match.group(3))
        kept.append(line)

    # A net and an instance of one name are illegal Verilog, though OpenSTA
    # takes them. The net gets a new name here, because activity is matched
    # by instance and pin and never by net.
    clashes = instances & wires
    if instances & ports:
        fail(f"ports with the name of an instance: {sorted(instances & ports)[:5]}")
    if any(name.startswith("\\") for name in clashes):
        fail(f"escaped names used for both a net and an instance: {sorted(clashes)[:5]}")
    taken = {name + "_net" for name in clashes} & (wires | ports | instances)
    if taken:
        fail(f"cannot rename nets to names already in use: {sorted(taken)[:5]}")
    if clashes:
        pattern = re.compile(r"(?<![\w$\\.])(" + "|".join(map(re.escape, sorted(clashes))) + r")(?![\w$])")
        renamed = []
        for line in kept:
            match = INSTANCE.match(line)
            if match and match.group(3) in clashes:
                head = line[: match.start(4)]
                line = head + pattern.sub(r"\1_net", line[match.start(4):])
            else:
                line = pattern.sub(r"\1_net", line)
            renamed.append(line)
        kept = renamed
    return kept, dropped, len(clashes)


def wrapper(name, inner, lines):
    """Module NAME with bus ports around INNER, whose ports may be split into escaped bits (\\act_data[0])."""
    ports = {}
    order = []
    for line in lines:
        match = PORT.match(line)
        if not match:
            continue
        direction, msb, lsb, port = match.groups()
        bit = BIT.match(port)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            entry = ports.setdefault(base, {"direction": direction, "bits": set(), "range": None})
            if entry["direction"] != direction or entry["range"] is not None:
                fail(f"{port} does not match the other bits of {base}")
            entry["bits"].add(index)
            order.append((f"\\{base}[{index}] ", f"{base}[{index}]"))
        elif port.startswith("\\"):
            fail(f"escaped port {port} is not a bit of a bus")
        else:
            if port in ports:
                fail(f"port {port} declared twice")
            ports[port] = {"direction": direction, "bits": set(), "range": None if msb is None else (msb, lsb)}
            order.append((port, port))
    if not order:
        fail(f"module {inner} has no ports")

    declarations = []
    for port, entry in ports.items():
        if entry["bits"]:
            width = max(entry["bits"]) + 1
            if entry["bits"] != set(range(width)):
                fail(f"bits of {port} are not 0 to {width - 1}")
            declarations.append(f"  {entry['direction']} [{width - 1}:0] {port};")
        elif entry["range"]:
            declarations.append(f"  {entry['direction']} [{entry['range'][0]}:{entry['range'][1]}] {port};")
        else:
            declarations.append(f"  {entry['direction']} {port};")
    connections = ",\n".join(f"    .{port}({signal})" for port, signal in order)
    text = f"module {name} ({', '.join(ports)});\n" + "\n".join(declarations) + "\n\n"
    text += f"  {inner} u_netlist (\n{connections}\n  );\nendmodule\n"
    joined = sum(1 for port, _ in order if port.startswith("\\"))
    return text, len(ports), joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="module that must be in the netlist")
    parser.add_argument("--wrap", metavar="FILE", help="rename the module to MODULE_netlist and write a MODULE with bus ports")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    names = [name for name, _ in modules]
    if arguments.module not in names:
        fail(f"{arguments.netlist} does not define {arguments.module}, only {names}")

    inner = arguments.module + "_netlist"
    with open(arguments.output, "w") as output:
        for name, lines in modules:
            kept, dropped, clashes = clean_module(lines)
            if arguments.wrap and name == arguments.module:
                kept[0] = MODULE.sub(f"module {inner} (", kept[0], count=1)
                text, ports, joined = wrapper(arguments.module, inner, kept)
                with open(arguments.wrap, "w") as wrap:
                    wrap.write(text)
                print(f"power_netlist: {arguments.module} wraps {inner}, {ports} ports, {joined} bits joined into buses")
            output.writelines(kept)
            print(f"power_netlist: {name}: {dropped} physical cells dropped, {clashes} nets renamed")


if __name__ == "__main__":
    main()
