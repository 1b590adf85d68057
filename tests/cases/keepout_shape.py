# ============================================================================
# keepout_shape.py : final layout with a Metal3 rectangle in the keep-out
# ============================================================================

# Input of the keep-out layout check's self-test: keepout_shape.py SOURCE_GDS
# DEF BAD_GDS copies the layout with a 10 x 2 um Metal3 rectangle at the
# centre of the keep-out, found as the DEF's TopMetal1 routing blockage.

import re
import sys

import klayout.db as db

source, definition_file, target = sys.argv[1:4]

with open(definition_file) as handle:
    definition = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
blockage = re.search(r"^BLOCKAGES \d+ ;.*?- LAYER TopMetal1[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                     definition, re.S | re.M)
if blockage is None:
    sys.exit(f"{definition_file} has no TopMetal1 blockage")
left, bottom, right, top_edge = [int(value) / units for value in blockage.groups()]
x = (left + right) / 2
y = (bottom + top_edge) / 2

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.DBox(x - 5.0, y - 1.0, x + 5.0, y + 1.0))
layout.write(target)
print(f"{top.name}: Metal3 rectangle at ({x - 5.0:.3f}, {y - 1.0:.3f}) to ({x + 5.0:.3f}, {y + 1.0:.3f}) um")
