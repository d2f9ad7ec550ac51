"""Share of each threshold flavour among the ASAP7 cells of a netlist or database."""

import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def list_database(path):
    """Masters of a database, counted inside OpenROAD's Python."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        counts[(master.getName(), master.getType())] += 1
    for (name, kind), count in sorted(counts.items()):
        print(f"MASTER {name} {kind} {count}")


def read_database(path):
    # The database is read by this same script run inside OpenROAD, which
    # prints one line per master.
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", "-python",
               os.path.abspath(__file__), "--list", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except FileNotFoundError:
        sys.exit("vt_share: FAIL: openroad not found")
    except subprocess.TimeoutExpired:
        sys.exit(f"vt_share: FAIL: openroad timed out on {path}")
    if result.returncode != 0:
        sys.exit(f"vt_share: FAIL: openroad exit status {result.returncode}\n{result.stderr[-2000:]}")
    masters = []
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            fields = line.split()
            if len(fields) != 4 or not fields[3].isdigit():
                sys.exit(f"vt_share: FAIL: unparsed line from openroad: {line}")
            masters.append((fields[1], fields[2], int(fields[3])))
    if not masters:
        sys.exit(f"vt_share: FAIL: no instances read from {path}\n{result.stderr[-2000:]}")
    return masters


def read_netlist(path):
    # A written netlist is read statement by statement. Every statement that
    # is not a declaration or an assign must be a cell instance.
    masters = collections.Counter()
    declaration = re.compile(r"^(module|input|output|inout|wire|assign)\b")
    instance = re.compile(r"^(\\?\S+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    for statement in source.split(";"):
        statement = re.sub(r"\bendmodule\b", "", statement).strip()
        if not statement or declaration.match(statement):
            continue
        found = instance.match(statement)
        if not found:
            sys.exit(f"vt_share: FAIL: unparsed statement in {path}: {statement[:120]}")
        masters[found.group(1)] += 1
    return [(name, "BLOCK" if not CELL.match(name) and not PHYSICAL.match(name) else "CORE", count)
            for name, count in masters.items()]


def flavours(path):
    masters = read_database(path) if path.endswith(".odb") else read_netlist(path)
    counts = collections.Counter()
    macros = collections.Counter()
    for name, kind, count in masters:
        found = CELL.match(name)
        if PHYSICAL.match(name):
            counts["physical"] += count
        elif found:
            counts[found.group(1)] += count
        elif kind == "BLOCK":
            macros[name] += count
        else:
            sys.exit(f"vt_share: FAIL: {name} is neither an ASAP7 cell nor a macro")
    return counts, macros


parser = argparse.ArgumentParser()
parser.add_argument("design", help="netlist (.v) or database (.odb)")
parser.add_argument("--macro", action="append", default=[], metavar="NAME=PATH",
                    help="count the cells inside each instance of macro NAME from PATH")
parser.add_argument("--list", action="store_true", help=argparse.SUPPRESS)
arguments = parser.parse_args()

if arguments.list:
    list_database(arguments.design)
    sys.exit(0)

for path in [arguments.design] + [entry.partition("=")[2] for entry in arguments.macro]:
    if not os.path.isfile(path):
        sys.exit(f"vt_share: FAIL: missing {path}")

counts, macros = flavours(arguments.design)
scopes = [("own cells", counts)]

# Macros named on the command line add their cells once per instance
folded = collections.Counter(counts)
for entry in arguments.macro:
    name, _, path = entry.partition("=")
    if name not in macros:
        sys.exit(f"vt_share: FAIL: no instance of macro {name} in {arguments.design}")
    inner, nested = flavours(path)
    if nested:
        sys.exit(f"vt_share: FAIL: {path} holds macros itself ({', '.join(nested)})")
    for flavour, count in inner.items():
        folded[flavour] += count * macros[name]
    del macros[name]
if arguments.macro:
    scopes.append(("with macros", folded))

print(f"{arguments.design}")
failed = False
for scope, table in scopes:
    cells = table["L"] + table["R"] + table["SL"]
    if cells == 0:
        sys.exit(f"vt_share: FAIL: no ASAP7 cells counted ({scope})")
    print(f"  {scope}: {cells} cells, {table['physical']} taps and fillers left out")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"    {label:<5} {table[flavour]:>8}  {100.0 * table[flavour] / cells:5.1f}%")
    slvt = 100.0 * table["SL"] / cells
    if slvt > LIMIT_PCT:
        print(f"  {scope}: SLVT {slvt:.1f}% is above {LIMIT_PCT:.0f}%")
        failed = True
for name, count in sorted(macros.items()):
    print(f"  note: {count} instances of macro {name} not counted (use --macro {name}=PATH)")

print("vt_share: FAIL" if failed else "vt_share: pass")
sys.exit(1 if failed else 0)
