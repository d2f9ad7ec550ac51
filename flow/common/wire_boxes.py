"""Write the routed signal wires of a database as boxes, one 'LAYER xmin ymin xmax ymax' line each, in um.

KLayout's DEF reader joins a path whose end segment is only a few nanometres long, and the joined path
can lose a sliver at its end that the database has. The GDS step adds these boxes to the DEF's wiring,
so that the GDS holds every wire of the database.

    openroad -python flow/common/wire_boxes.py DESIGN.odb BOXES.txt
"""
import os
import sys

import odb

database, output = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

count = 0
with open(output, "w") as boxes:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                boxes.write(f"{shape.layer.getName()} {box.xMin() / dbu} {box.yMin() / dbu} "
                            f"{box.xMax() / dbu} {box.yMax() / dbu}\n")
                count += 1
print(f"{output}: {count} wire boxes")
if not count:
    print("no routed signal wire")
    sys.stdout.flush()
    os._exit(1)
sys.stdout.flush()
os._exit(0)
