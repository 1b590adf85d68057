# ============================================================================
# fill_feol.py : Activ and GatPoly fill outside the cells
# ============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# ----------------------------------------------------------------------------
# Area to fill
# ----------------------------------------------------------------------------
# Inside the seal ring, clear of every placed cell by a margin that covers
# the fill rules towards the cells' Activ, GatPoly, contacts and well edges.
# Routing vias and the metal fill hold no front-end layer and are left out.
margin = um(1.5)
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
inside = seal.holes()
if inside.is_empty():
    sys.exit("no seal ring found around the design")

cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or "FILL" in name.upper() or "sealring" in name.lower():
        continue
    cells.insert(instance.bbox())
cells.merge()

no_fill = {layer: db.Region(top.begin_shapes_rec(layout.layer(layer, 23))) for layer in (1, 5)}
area = inside - cells.sized(margin)

# ----------------------------------------------------------------------------
# Patterns of the kit's own fill
# ----------------------------------------------------------------------------
# Activ squares of 3.4 um on a 5 um pitch and GatPoly bars of 5 x 1.4 um on
# 10 x 2.5 um
patterns = [
    ("sfrx_fill_activ", (1, 22), db.Box(0, 0, um(3.4), um(3.4)), db.Box(0, 0, um(5.0), um(5.0))),
    ("sfrx_fill_gatpoly", (5, 22), db.Box(0, 0, um(5.0), um(1.4)), db.Box(0, 0, um(10.0), um(2.5))),
]

# The die is filled in tiles of 400 um, with one origin, so that the
# pattern runs on across tile edges
tile = um(400)
box = top.bbox()
for name, (number, datatype), shape, step in patterns:
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(number, datatype)).insert(shape)
    region = area - no_fill[number]
    count = 0
    for x in range(box.left, box.right, tile):
        for y in range(box.bottom, box.top, tile):
            part = region & db.Region(db.Box(x, y, x + tile, y + tile))
            if part.is_empty():
                continue
            before = top.child_instances()
            top.fill_region(part, cell.cell_index(), step, db.Point(box.left, box.bottom))
            count += top.child_instances() - before
    print(f"{name}: {count} placements")

# The target may be a temporary name without the .gds extension
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(target, save)
