# Layout extent of a hand-off GDS
#
# klayout -zz -r flow/handoff_extent.py -rd gds=GDS -rd top=NAME

import sys

import pya


def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    fail(f"{gds} has no cell {top}")
box = cell.dbbox()
if box.empty():
    fail(f"{top} in {gds} is empty")
print(f"extent: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
sys.stdout.flush()
