# ============================================================================
# check_keepout_gds.py : final layout empty below TopMetal2 in the keep-out
# ============================================================================

# Only TopMetal2 and the die outlines may cross the keep-out. prBoundary and
# EdgeSeal.boundary are outlines of the whole die that the density rules
# read, not mask layers, so they always cover it. Every other layer of the
# kit's table counts, the layers above TopMetal2 too, and so does a layer
# that the table does not know.

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"KEEPOUT GDS ERROR: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="definition", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Keep-out from the DEF
# ----------------------------------------------------------------------------
# The floorplan's keep-out is the TopMetal1 routing blockage that lies
# inside a placement blockage
try:
    with open(arguments.definition) as handle:
        definition = handle.read()
except OSError as error:
    fail(f"cannot read {arguments.definition}: {error}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", definition, re.S | re.M)
if units is None or blockages is None:
    fail(f"{arguments.definition} has no units or no BLOCKAGES section")
rect = r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
placement = set(re.findall(r"- PLACEMENT[^;]*?" + rect, blockages.group(1)))
routing = set(re.findall(r"- LAYER TopMetal1[^;]*?" + rect, blockages.group(1)))


def within(box, cover):
    left, bottom, right, top_edge = [int(value) for value in box]
    return int(cover[0]) <= left and int(cover[1]) <= bottom and int(cover[2]) >= right and int(cover[3]) >= top_edge


keepouts = [box for box in routing if any(within(box, cover) for cover in placement)]
if len(keepouts) != 1:
    fail(f"{len(keepouts)} TopMetal1 blockages lie inside a placement blockage in {arguments.definition}, expected one")
keepout_um = [int(value) / int(units.group(1)) for value in keepouts[0]]

# ----------------------------------------------------------------------------
# Layer names from the kit's layer table
# ----------------------------------------------------------------------------
table = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
try:
    with open(table) as handle:
        properties = handle.read()
except OSError as error:
    fail(f"cannot read the kit's layer table: {error}")
names = {}
for name, number, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)[^<]*</source>", properties):
    names[(int(number), int(datatype))] = name.strip()
if not names:
    fail(f"{table} names no layer")


def allowed(name):
    return name.startswith(("TopMetal2.", "prBoundary.")) or name == "EdgeSeal.boundary"


# ----------------------------------------------------------------------------
# Shapes inside
# ----------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
box = db.DBox(*keepout_um).to_itype(layout.dbu)
if not box.inside(top.bbox()):
    fail(f"the keep-out {box} lies outside the layout {top.bbox()}")
inside = db.Region(box)

misses = []
layers = 0
shapes = 0
ignored = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "unnamed")
    layers += 1
    found = 0
    covered = db.Box()
    owners = {}
    iterator = top.begin_shapes_rec_overlapping(index, box)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            point = iterator.trans() * shape.text_pos
            hit = db.Box(point, point) if box.enlarged(-1, -1).contains(point) else None
        else:
            polygon = shape.polygon
            part = (db.Region(polygon.transformed(iterator.trans())) & inside) if polygon is not None else db.Region()
            hit = None if part.is_empty() else part.bbox()
        if hit is not None:
            found += 1
            covered += hit
            owner = iterator.cell().name
            owners[owner] = owners.get(owner, 0) + 1
        iterator.next()
    if found == 0:
        continue
    label = f"{info.layer}/{info.datatype} {name}"
    if allowed(name):
        ignored[label] = found
        continue
    shapes += found
    area = covered.to_dtype(layout.dbu)
    cells = ", ".join(f"{owner} {count}" for owner, count in sorted(owners.items(), key=lambda item: -item[1])[:3])
    misses.append(f"MISS keep-out: {label}: {found} shapes inside, within ({area.left:.3f}, {area.bottom:.3f}) to"
                  f" ({area.right:.3f}, {area.top:.3f}) um, from {cells}")

for line in misses:
    print(line)
print(f"keepout_gds: keep-out ({keepout_um[0]:.3f}, {keepout_um[1]:.3f}) to ({keepout_um[2]:.3f}, {keepout_um[3]:.3f}) um,"
      f" {layers} layers read, {shapes} shapes inside on {len(misses)} layers that must stay empty,"
      f" {sum(ignored.values())} shapes ignored on {', '.join(sorted(ignored)) or 'no layer'}")
if layers == 0:
    fail(f"{arguments.gds} holds no layer")
if misses:
    print(f"KEEPOUT GDS FAIL: {len(misses)} layers hold shapes in the keep-out")
    sys.exit(1)
print("KEEPOUT GDS PASS")
