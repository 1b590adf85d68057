# ============================================================================
# pad_via_array.py : a TopVia2 array over a VDD pad's own cuts
# ============================================================================
# Copies a GDS and draws, in its top cell, a TopVia2 array of 0.9 um cuts
# at a 1.96 um pitch over the TopMetal2 plate of the first sg13g2_IOPadVdd,
# where the pad has cuts of its own: the array of a pad strap that lands on
# the plate. The kit's TV2.a and TV2.b must then fail around that pad.
#
#   $PYTHON_EXE tests/cases/pad_via_array.py IN.gds TOP OUT.gds

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
pad = next((inst for inst in top.each_inst() if inst.cell.name == "sg13g2_IOPadVdd"), None)
if pad is None:
    sys.exit(f"{source} holds no sg13g2_IOPadVdd")
dbu = layout.dbu
# The plate over the vdd rail, in the pad's own coordinates (its LEF pin)
plate = db.DBox(7.5, 141.5, 72.5, 156.5).transformed(pad.dcplx_trans)
centre = plate.center()
cut = db.Region()
for column in range(8):
    for row in range(6):
        x = centre.x - 7.84 + column * 1.96 + 0.23
        y = centre.y - 5.88 + row * 1.96 + 0.23
        cut.insert(db.DBox(x - 0.45, y - 0.45, x + 0.45, y + 0.45).to_itype(dbu))
top.shapes(layout.layer(133, 0)).insert(cut)
layout.write(target)
print(f"{cut.count()} TopVia2 cuts over the plate of the pad at {pad.dbbox()} written to {target}")
