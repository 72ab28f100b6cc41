# Layout stream
#
# klayout -zz -r flow/stream.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd top=NAME -rd out=GDS

import os
import re
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    sys.exit(1)


# Read the DEF with the kit's technology and layer map
# The .lyt names its LEFs relative to the DEF's folder, so every LEF is given here by its absolute path.
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
drawing = pya.Layout()
drawing.read(layout, options)
top_cell = drawing.cell(top)
if top_cell is None:
    fail(f"the DEF holds no cell {top}")

# Empty the cells that the LEFs drew, keeping the vias
for cell in drawing.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the cells' own layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    print(f"stream: reading {path}")
    drawing.read(path, merge)

# Copy the design's tree alone into the stream
stream = pya.Layout()
stream.dbu = drawing.dbu
copy = stream.create_cell(top)
copy.copy_tree(drawing.cell(top))
# The SRAM's layout holds a few bit-cell kit cells that are empty by design, as the kit's own flow allows
kit_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not kit_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[0]}")

# Check that every signal via of the DEF is in the stream
# A via whose definition the reader did not find is dropped with a warning only.
with open(layout) as source:
    text = source.read()
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "TAPER", "TAPERRULE", "STYLE"}
used = {}
if nets:
    for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]\.$]*)", nets.group(1)):
        if name not in keywords:
            used[name] = used.get(name, 0) + 1
placed = {}
for instance in copy.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name] = placed.get(name, 0) + instance.size()
placed_total = sum(placed.values())
used_total = sum(used.values())
if used_total == 0:
    fail("the DEF holds no signal vias")
missing = [name for name in used if not any(cell.startswith("VIA_" + name) for cell in placed)]
if missing:
    fail(f"{len(missing)} via types of the signal routes are missing from the stream, first {missing[0]}")
if placed_total < used_total:
    fail(f"the stream holds {placed_total} vias where the signal routes alone use {used_total}")
print(f"stream: {used_total} signal vias of {len(used)} types, {placed_total} vias in the top cell")

# Check that every port has its pin shape and label
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins.group(1), re.M)) if pins else set()
labels = set()
pin_shapes = 0
for index in stream.layer_indexes():
    info = stream.get_info(index)
    for shape in copy.shapes(index).each():
        if shape.is_text() and info.datatype == 25:
            labels.add(shape.text_string)
        elif info.datatype == 2:
            pin_shapes += 1
unlabelled = sorted(ports - labels)
if unlabelled:
    fail(f"{len(unlabelled)} ports have no label on a pin text layer, first {unlabelled[0]}")
print(f"stream: {len(ports)} ports labelled, {pin_shapes} pin shapes")

stream.write(out)
print(f"stream: wrote {out}")
sys.stdout.flush()
