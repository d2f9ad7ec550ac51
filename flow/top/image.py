"""Picture of the placed top: tiles, vertical channel blockages and the top's cells by unit."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
lef_paths = os.environ["TOP_LEFS"].split()

# LEF paths count from the DEF's folder, so they are made absolute
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_paths]
lefdef.read_lef_with_def = False
lefdef.produce_inst_names = True
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE (236/0)"
# Macro sizes from the LEFs, since KLayout keeps LEF macros as empty cells
sizes = {}
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))

placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# Units in the order of the data flow, each with its own colour
units = [
    ("u_act_skid", "#1f77b4"), ("u_wgt_skid", "#17becf"), ("u_broadcast", "#2ca02c"),
    ("u_weight_seq", "#98df8a"), ("u_stall_ctrl", "#d62728"), ("u_drain", "#9467bd"),
    ("u_apb_regs", "#ff7f0e"), ("TAP", "#e0e0e0"), ("PHY_EDGE", "#e0e0e0"), ("", "#505050"),
]
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("dpe")
layer_numbers = [1, 2, 3] + [10 + index for index in range(len(units))]
die_layer, tile_layer, channel_layer, *unit_layers = [picture_layout.layer(number, 0) for number in layer_numbers]

canvas.shapes(die_layer).insert(top.bbox())
# Components carry their DEF name as a property, and vias carry none
for instance in top.each_inst():
    names = list(instance.properties().values())
    if not names:
        continue
    box = (instance.dcplx_trans * sizes[instance.cell.name]).to_itype(placed.dbu)
    if instance.cell.name == "dpe_tile":
        canvas.shapes(tile_layer).insert(box)
        continue
    name = str(names[0])
    for index, (prefix, _) in enumerate(units):
        if name.startswith(prefix):
            canvas.shapes(unit_layers[index]).insert(box)
            break
blockages = placed.find_layer(db.LayerInfo(236, 0))
if blockages is not None:
    for shape in top.shapes(blockages).each():
        canvas.shapes(channel_layer).insert(shape.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.clear_layers()
styles = [(1, "#000000", 1), (2, "#c8c8c8", 0), (3, "#f0c080", 0)]
styles += [(number, colour, 0) for number, (_, colour) in zip(layer_numbers[3:], units)]
for number, colour, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 930)
