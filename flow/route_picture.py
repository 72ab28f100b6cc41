# Routed layout picture
#
# klayout -zz -r flow/route_picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd picture=PNG

import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Read the DEF's cells and signal wires on the kit's GDS layer numbers, without the power grid
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.map_file = os.path.join(kit, "sg13g2.map")
config.produce_labels = False
config.produce_lef_labels = False
config.produce_special_routing = False
drawing = pya.Layout(True)
drawing.read(layout, options)

# Draw each cell's LEF outline on a layer of its own
sizes = {}
for lef in lefs.split():
    with open(lef) as stream:
        name = None
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
cells = drawing.layer(235, 0)
for cell in drawing.each_cell():
    if cell.name in sizes:
        width, height = sizes[cell.name]
        cell.shapes(cells).insert(pya.DBox(0, 0, width, height))

# Show the cells dimmed under the wires of each routing layer, Metal1 to TopMetal1
view = pya.LayoutView()
for key in ("text-visible", "cell-box-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.set_config("background-color", "#000000")
view.show_layout(drawing, False)
view.clear_layers()
layers = (
    ("235/0", 0x303850),
    ("189/4", 0xFFFFFF),
    ("8/0", 0x6060FF),
    ("10/0", 0xFF5050),
    ("30/0", 0x40D040),
    ("50/0", 0xE0B020),
    ("67/0", 0xD050D0),
    ("126/0", 0x40D0D0),
)
for source, color in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 0 if source != "189/4" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Write a picture about 2,400 pixels on its long side
box = drawing.top_cell().dbbox()
longest = max(box.width(), box.height())
width = int(2400 * box.width() / longest)
height = int(2400 * box.height() / longest)
view.save_image(picture, max(width, 200), max(height, 200))
print(f"picture: {picture} ({width} x {height})")
sys.stdout.flush()
