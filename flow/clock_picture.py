# Clock tree picture
#
# klayout -zz -r flow/clock_picture.py -rd layout=DEF -rd lefs="A.lef B.lef" -rd picture=PNG

import os
import re
import sys
import time

import pya

start = time.time()


def say(message):
    print(f"clock picture: {message}")
    sys.stdout.flush()


def fail(message):
    print(f"FAIL: clock picture: {message}")
    sys.stdout.flush()
    sys.exit(1)


# Check the inputs
for path in [layout] + lefs.split():
    if not os.path.isfile(path):
        fail(f"input {path} is missing")

# Read the cell sizes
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

# Read the die, the placed cells and every net's statement
die = None
scale = 1000.0
components = {}
statements = {}
section = None
pending = []
with open(layout) as stream:
    for line in stream:
        text = line.strip()
        if section is None:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                die = pya.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        pending.append(text)
        if not text.endswith(";"):
            continue
        statement = " ".join(pending)
        pending = []
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                components[words[1]] = (words[2], float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3))
        else:
            statements[words[1]] = statement
if die is None:
    fail(f"{layout} has no DIEAREA")
unknown = sorted({master for master, *_ in components.values() if master not in sizes})
if unknown:
    fail(f"no LEF gives the size of {', '.join(unknown[:5])}")
say(f"{len(components)} cells and {len(statements)} nets read from {layout}")

# Find each net's pins and use
pins = {}
drives = {}
marked = set()
for name, statement in statements.items():
    head = statement.split(" + ")[0]
    pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    if re.search(r"\+ USE CLOCK\b", statement):
        marked.add(name)
    for instance, pin in pins[name]:
        if instance == "PIN":
            continue
        if pin in ("X", "GCLK"):
            drives[instance] = name


def is_buffer(instance):
    return components.get(instance, ("",))[0].startswith("sg13g2_buf_")


def is_gate(instance):
    return components.get(instance, ("",))[0].startswith("sg13g2_slgcp_")


# Trace the tree from the clock ports through buffers and clock gates
# A DEF that leaves out USE CLOCK still gets its whole tree this way. Gates are passed from CLK only, never
# from their enable.
clock_ports = ("core_clk", "ring_clk")
traced = set()
front = [name for name in pins if any(instance == "PIN" and pin in clock_ports for instance, pin in pins[name])]
while front:
    net = front.pop()
    if net in traced:
        continue
    traced.add(net)
    for instance, pin in pins[net]:
        if instance == "PIN" or instance not in drives:
            continue
        if (is_buffer(instance) and pin == "A") or (is_gate(instance) and pin == "CLK"):
            front.append(drives[instance])
clock_nets = marked | traced
if not clock_nets:
    fail(f"{layout} has no clock net: none is marked USE CLOCK and no port {' or '.join(clock_ports)} exists")
say(f"{len(clock_nets)} clock nets ({len(marked)} marked USE CLOCK, {len(traced)} traced from the clock ports)")

# Collect the clock nets' routed wires
wires = []
for net in clock_nets:
    branch = any(is_buffer(instance) or is_gate(instance) or pin in clock_ports for instance, pin in pins[net] if instance != "PIN" and drives.get(instance) != net)
    words = statements[net].split()
    routing = False
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+" or word == "NEW" and routing:
            routing = True
            points = []
            index += 2
        elif word in ("+", ";"):
            routing = False
            index += 1
        elif routing and word == "RECT":
            index += 7
        elif routing and word == "(":
            close = words.index(")", index)
            last = points[-1] if points else (0.0, 0.0)
            x = last[0] if words[index + 1] == "*" else float(words[index + 1]) / scale
            y = last[1] if words[index + 2] == "*" else float(words[index + 2]) / scale
            if points and words[index - 1] != "VIRTUAL":
                wires.append((branch, last, (x, y)))
            points.append((x, y))
            index = close + 1
        else:
            index += 1
say(f"{len(wires)} wire segments read")

# Find the clock buffers and gates
buffers = []
gates = []
for instance, (master, x, y, orientation) in components.items():
    if drives.get(instance) not in clock_nets:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if is_gate(instance):
        gates.append(pya.DBox(x, y, x + width, y + height))
    elif is_buffer(instance):
        buffers.append(pya.DBox(x, y, x + width, y + height))
say(f"{len(buffers)} clock buffers and {len(gates)} clock gates")

# Frame the tree with a margin, within the die
tree = pya.DBox()
for branch, first, second in wires:
    tree += pya.DPoint(*first)
    tree += pya.DPoint(*second)
for box in buffers + gates:
    tree += box
margin = 0.01 * max(die.width(), die.height())
region = tree.enlarged(margin, margin) & die if not tree.empty() else die.dup()
overview = region.width() * region.height() < 0.5 * die.width() * die.height()
if not overview:
    region = die.dup()

# Fold a long region into side-by-side columns or stacked rows of about the picture's aspect
# A tall region (the top's east column) reads north to south down each column, left to right, and a wide
# one (the partition's strip) west to east along each row, top to bottom.
aspect = 1.6
picture_width = 1600
tall = region.height() > region.width()
if tall:
    pieces = max(1, round((aspect * region.height() / region.width()) ** 0.5))
    piece = pya.DBox(0, 0, region.width(), region.height() / pieces)
else:
    pieces = max(1, round((region.width() / region.height() / aspect) ** 0.5))
    piece = pya.DBox(0, 0, region.width() / pieces, region.height())
gap = 0.08 * min(piece.width(), piece.height())
if tall:
    panel = pya.DBox(0, 0, pieces * piece.width() + (pieces - 1) * gap, piece.height())
else:
    panel = pya.DBox(0, 0, piece.width(), pieces * piece.height() + (pieces - 1) * gap)
um_per_pixel = panel.width() / picture_width

drawing = pya.Layout()
drawing.dbu = 0.001
flat = drawing.create_cell("flat")
layers = {
    "cells": drawing.layer(1, 0),
    "macros": drawing.layer(2, 0),
    "die": drawing.layer(3, 0),
    "region": drawing.layer(4, 0),
    "branches": drawing.layer(10, 0),
    "buffers": drawing.layer(11, 0),
    "gates": drawing.layer(12, 0),
    "leaves": drawing.layer(13, 0),
}

# Draw the die, the cells without fill, and the macros
flat.shapes(layers["die"]).insert(die)
for instance, (master, x, y, orientation) in components.items():
    if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    flat.shapes(layers["cells" if master.startswith("sg13g2_") else "macros"]).insert(box)

# Draw the branch nets, which drive buffers, gates or partitions, wide and the nets to the registers thin
for branch, first, second in wires:
    width = (3.0 if branch else 0.5) * um_per_pixel
    path = pya.DPath([pya.DPoint(*first), pya.DPoint(*second)], width, width / 2, width / 2)
    flat.shapes(layers["branches" if branch else "leaves"]).insert(path)

# Mark the buffers and gates, at least a few pixels across
for boxes, layer, pixels in ((buffers, "buffers", 5), (gates, "gates", 8)):
    size = pixels * um_per_pixel
    for box in boxes:
        grow_x = max(0, size - box.width()) / 2
        grow_y = max(0, size - box.height()) / 2
        flat.shapes(layers[layer]).insert(box.enlarged(grow_x, grow_y))

# Place the pieces of the region
picture_cell = drawing.create_cell("picture")
for number in range(pieces):
    if tall:
        window = pya.DBox(region.left, region.top - (number + 1) * piece.height(), region.right, region.top - number * piece.height())
        shift = pya.DTrans(number * (piece.width() + gap) - window.left, -window.bottom)
    else:
        window = pya.DBox(region.left + number * piece.width(), region.bottom, region.left + (number + 1) * piece.width(), region.top)
        shift = pya.DTrans(-window.left, (pieces - 1 - number) * (piece.height() + gap) - window.bottom)
    part = drawing.clip(flat.cell_index(), window.to_itype(drawing.dbu))
    picture_cell.insert(pya.DCellInstArray(part, shift))

# Show the whole die above a region that leaves much of it out, with the region framed
if overview:
    shrink = panel.width() / die.width()
    placement = pya.DCplxTrans(shrink, 0, False, -shrink * die.left, panel.top + 2 * gap - shrink * die.bottom)
    picture_cell.insert(pya.DCellInstArray(flat.cell_index(), placement))
    picture_cell.shapes(layers["region"]).insert(placement * region)
    say(f"die shown above the tree's region {region.width():.0f} by {region.height():.0f} um")
say(f"region folded into {pieces} {'columns' if tall else 'rows'}, {um_per_pixel:.2f} um a pixel")

# Show the cells faintly under the tree
view = pya.LayoutView()
for key in ("text-visible", "cell-box-visible", "ghost-cells-visible", "grid-visible"):
    view.set_config(key, "false")
view.set_config("background-color", "#000000")
view.show_layout(drawing, False)
view.active_cellview().cell = picture_cell
view.clear_layers()
styles = (
    ("1/0", 0x2A3040, 0x2A3040, 0, 1),
    ("2/0", 0xB0B0B0, 0x000000, 1, 2),
    ("3/0", 0x909090, 0x000000, 1, 1),
    ("4/0", 0xFFFFFF, 0x000000, 1, 1),
    ("13/0", 0x9A6A00, 0x9A6A00, 0, 1),
    ("10/0", 0xFFB000, 0xFFB000, 0, 1),
    ("11/0", 0x30D0FF, 0x30D0FF, 0, 1),
    ("12/0", 0xFF3080, 0xFF3080, 0, 1),
)
for source, frame, fill, dither, line in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Write the picture
box = picture_cell.dbbox()
width = picture_width
height = max(200, int(picture_width * box.height() / box.width()))
view.save_image(picture, width, height)
say(f"{picture} written ({width} x {height}) in {time.time() - start:.0f} s")
