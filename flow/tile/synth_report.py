"""Cell count of the synthesised tile against the planned size."""

import collections
import re
import sys

netlist, stat, estimate, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

cells = collections.Counter()
instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S+\s*\(")
with open(netlist) as text:
    for line in text:
        found = instance.match(line)
        if found:
            cells[found.group(1)] += 1

area = None
with open(stat) as text:
    for line in text:
        found = re.search(r"Chip area for (?:module|top module) '\\?\S+': ([\d.]+)", line)
        if found:
            area = float(found.group(1))

total = sum(cells.values())
flavour = collections.Counter()
for name, count in cells.items():
    flavour[name.rsplit("_", 1)[1]] += count
flops = sum(count for name, count in cells.items() if name.startswith("DFF"))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
ties = sum(count for name, count in cells.items() if name.startswith("TIE"))


def share(count):
    return f"{100.0 * count / total:.1f}%" if total else "-"


rows = [
    ("cells", f"{total}", f"{100.0 * total / estimate:.0f}% of the {estimate} planned"),
    ("flops (DFFHQNx1)", f"{flops}", share(flops)),
    ("clock gates (ICGx1)", f"{gates}", ""),
    ("tie cells", f"{ties}", ""),
    ("LVT", f"{flavour['L']}", share(flavour["L"])),
    ("RVT", f"{flavour['R']}", share(flavour["R"])),
    ("SLVT", f"{flavour['SL']}", share(flavour["SL"]) + " (cap 35%)"),
    ("cell area", f"{area:.1f} um2" if area is not None else "-", ""),
]
width = max(len(row[0]) for row in rows)
with open(output, "w") as report:
    report.write("Synthesised dpe_tile against the estimate\n\n")
    for name, value, note in rows:
        report.write(f"{name:<{width}}  {value:>12}  {note}\n")
    report.write("\nCells by type\n\n")
    for name, count in sorted(cells.items(), key=lambda item: -item[1]):
        report.write(f"{name:<28} {count:>8}\n")
print(open(output).read().split("\nCells by type")[0])
if total == 0:
    sys.exit("no cells in the netlist")
