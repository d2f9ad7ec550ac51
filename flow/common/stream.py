"""GDS of a level: the DEF's wiring merged with the cell and macro layouts."""

import os
import sys

import pya

platform_dir = os.path.abspath(platform_dir)  # noqa: F821 (set with -rd)
macro_lefs = globals().get("macro_lefs", "").split()
macro_gds = globals().get("macro_gds", "").split()
wire_boxes = globals().get("wire_boxes", "")

# The platform's layer map, with the LEF files named by their full paths. The
# .lyt gives them relative to the DEF's folder, and a DEF streamed from any
# other folder then loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform_dir, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
] + [os.path.abspath(path) for path in macro_lefs]

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design_name)  # noqa: F821

# The database's own wire boxes over the DEF's paths, where a joined path
# lost a sliver
if wire_boxes:
    layer_index = {layout.get_info(index).name: index for index in layout.layer_indexes()
                   if layout.get_info(index).datatype == 0}
    added = 0
    with open(wire_boxes) as boxes:
        for line in boxes:
            name, *corners = line.split()
            if name not in layer_index:
                sys.exit(f"{wire_boxes}: layer {name} is not in the layout")
            top.shapes(layer_index[name]).insert(pya.DBox(*map(float, corners)))
            added += 1
    if not added:
        sys.exit(f"{wire_boxes} holds no wire")
    print(f"{added} wire boxes from {wire_boxes}")

# Cell and macro outlines from the LEF give way to the real layouts. A macro's
# GDS repeats the kit cells that it uses, and those copies overwrite the same
# cells instead of adding their shapes a second time.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("L", "R"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{name}_220121a.gds"))
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in macro_gds:
    layout.read(path, macro_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(layout.cell(design_name))  # noqa: F821

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")
vias = [cell.name for cell in result.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    sys.exit("no via cells in the layout")

result.write(gds_file)  # noqa: F821
print(f"{gds_file}: {len(list(result.each_cell()))} cells, {len(vias)} vias")  # noqa: F821
