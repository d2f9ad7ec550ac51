"""Swap every plain flop of the tile for its scan twin."""

import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from flow import BUILD_DIR, DESIGN_NAME, Session  # noqa: E402

session = Session()
session.tcl("read_platform_lefs")
session.tcl(f"read_verilog {BUILD_DIR}/1_synth.v")
session.tcl(f"link_design {DESIGN_NAME}")
block = session.block()
db = block.getDb()

flop = db.findMaster(session.setting("flop_cell"))
scan_flop = db.findMaster(session.setting("scan_flop_cell"))
scan_enable = block.findBTerm("scan_en").getNet()

# SDFHx1 holds SE ? SI : D and drives only QN, like DFFHQNx1, so D, CLK and
# QN keep their nets. Until the chains are stitched after global placement,
# SI sits on the scan_en net: its value is defined in both modes, and the
# placer sees no extra net.
swapped = 0
for inst in [inst for inst in block.getInsts() if inst.getMaster() == flop]:
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet()
            for iterm in inst.getITerms() if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    replacement = odb.dbInst_create(block, scan_flop, name)
    for pin, net in nets.items():
        replacement.findITerm(pin).connect(net)
    replacement.findITerm("SE").connect(scan_enable)
    replacement.findITerm("SI").connect(scan_enable)
    swapped += 1

# Anything else that stores state would stay off the chains
plain_storage = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
left = sorted({inst.getMaster().getName() for inst in block.getInsts()
               if plain_storage.match(inst.getMaster().getName())})
if left:
    raise RuntimeError(f"flops without a scan twin: {', '.join(left)}")
if swapped == 0:
    raise RuntimeError(f"no {flop.getName()} found")

# Flops whose output reaches nothing are dead logic in the RTL
dead = sorted(inst.getName() for inst in block.getInsts()
              if inst.getMaster() == scan_flop
              and (inst.findITerm("QN").getNet() is None
                   or len(inst.findITerm("QN").getNet().getITerms()) + len(inst.findITerm("QN").getNet().getBTerms()) < 2))

with open(f"{BUILD_DIR}/reports/2_1_scan.txt", "w") as report:
    report.write(f"{swapped} {flop.getName()} swapped for {scan_flop.getName()}\n")
    report.write(f"{len(dead)} flops drive nothing\n")
    for name in dead:
        report.write(f"  {name}\n")
print(f"Scan: {swapped} flops swapped for {scan_flop.getName()}, {len(dead)} drive nothing")

session.save("2_1_scan")
