"""Scan chains of the tile, stitched in placement order."""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from flow import BUILD_DIR, Session  # noqa: E402

session = Session()
block = session.load("3_1_gplace")
dbu = session.dbu()
row_height = float(session.setting("row_height"))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"no port {name}")
    return bterm


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == io_type and iterm.getNet() is not None
            and iterm.getNet().getSigType() == "SIGNAL"]


def remove_dead_cone(net):
    """Removes a net that drives nothing, and the cells behind it that drive nothing else."""
    pending = [net.getName()]
    while pending:
        net = block.findNet(pending.pop())
        if net is None:
            continue
        iterms = list(net.getITerms())
        if net.getBTerms() or any(iterm.getIoType() != "OUTPUT" for iterm in iterms):
            continue
        for iterm in iterms:
            inst = iterm.getInst()
            if len(signal_iterms(inst, "OUTPUT")) != 1:
                continue
            pending += [input_term.getNet().getName() for input_term in signal_iterms(inst, "INPUT")]
            odb.dbInst_destroy(inst)
        if not net.getITerms():
            odb.dbNet_destroy(net)


def snake(flops, northward, band):
    """Rows of flops, band high, alternately west to east and east to west."""
    ordered = sorted(flops, key=lambda inst: centre(inst)[1], reverse=not northward)
    rows, current, level = [], [], None
    for inst in ordered:
        y = centre(inst)[1]
        if level is not None and abs(y - level) > band:
            rows.append(current)
            current, level = [], None
        if level is None:
            level = y
        current.append(inst)
    if current:
        rows.append(current)
    path = []
    for index, row in enumerate(rows):
        path += sorted(row, key=lambda inst: centre(inst)[0], reverse=index % 2 == 1)
    return path


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
scan_inputs = sorted((port(bterm.getName()) for bterm in block.getBTerms()
                      if re.match(r"^scan_in\[\d+\]$", bterm.getName())), key=lambda b: b.getName())
chain_count = len(scan_inputs)
if not scan_flops or chain_count == 0:
    raise RuntimeError("no scan flops or no scan_in ports")

# Chains by location
# The tile is cut into as many vertical stripes as there are chains, with
# equal flop counts. A chain starts at its scan_in pin on the south edge, runs
# north through the west half of its stripe and comes back south through the
# east half to its scan_out pin.
by_x = sorted(scan_flops, key=lambda inst: centre(inst)[0])
chains = []
for index in range(chain_count):
    stripe = by_x[index * len(by_x) // chain_count:(index + 1) * len(by_x) // chain_count]
    half = len(stripe) // 2
    chains.append(snake(stripe[:half], True, 2 * row_height)
                  + snake(stripe[half:], False, 2 * row_height))

# Stitching
# SDFHx1 has only QN, so each flop passes the inverse of what it holds and a
# chain of odd length delivers scan_in inverted at scan_out.
report = []
for index, chain in enumerate(chains):
    scan_in = port(f"scan_in[{index}]")
    scan_out = port(f"scan_out[{index}]")
    source = scan_in.getNet()
    if source is None:
        source = odb.dbNet_create(block, f"scan_in_{index}")
        scan_in.connect(source)
    length = 0.0
    previous = None
    for inst in chain:
        inst.findITerm("SI").connect(source)
        output = inst.findITerm("QN")
        source = output.getNet()
        if source is None:
            source = odb.dbNet_create(block, f"{inst.getName()}_scan")
            output.connect(source)
        if previous is not None:
            (x0, y0), (x1, y1) = centre(previous), centre(inst)
            length += abs(x1 - x0) + abs(y1 - y0)
        previous = inst

    # The RTL ties scan_out low, through a tie cell and often a buffer
    tied = scan_out.getNet()
    scan_out.disconnect()
    if tied is not None:
        remove_dead_cone(tied)
    scan_out.connect(source)
    inverted = "inverted" if len(chain) % 2 else "not inverted"
    report.append(f"chain {index}: {len(chain)} flops, {length:.0f} um flop to flop,"
                  f" {chain[0].getName()} to {chain[-1].getName()}, scan_out {inverted}")

# Nothing may stay on the scan_en net through SI
scan_enable = port("scan_en").getNet()
left = [iterm.getInst().getName() for iterm in scan_enable.getITerms()
        if iterm.getMTerm().getName() == "SI"]
if left:
    raise RuntimeError(f"{len(left)} scan flops left off the chains, first {left[0]}")

with open(f"{BUILD_DIR}/reports/3_2_scan_chains.txt", "w") as text:
    text.write("\n".join(report) + "\n")
print("\n".join(report))

session.save("3_2_scan")
