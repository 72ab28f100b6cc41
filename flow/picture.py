# Placement picture
#
# klayout -zz -r flow/picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd picture=PNG

import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Read the DEF on the kit's GDS layer numbers
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.map_file = os.path.join(kit, "sg13g2.map")
config.produce_labels = False
config.produce_lef_labels = False
drawing = pya.Layout(True)
drawing.read(layout, options)

# Draw each cell's LEF outline on a layer of its own
# The reader leaves the cells empty, so the outlines come from the LEFs' SIZE lines.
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

# Show the cells filled and the die outline
view = pya.LayoutView()
for key in ("text-visible", "cell-box-visible", "ghost-cells-visible"):
    view.set_config(key, "false")
view.show_layout(drawing, False)
view.clear_layers()
for source, fill in (("235/0", True), ("189/4", False)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = 0x80B0FF if fill else 0xFFFFFF
    node.fill_color = 0x4080FF
    node.dither_pattern = 0 if fill else 1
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
