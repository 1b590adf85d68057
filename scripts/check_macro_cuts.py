# ============================================================================
# check_macro_cuts.py : the kit's decks on the layout around its own cells
# ============================================================================
# Sign-off reads the kit's pads and SRAMs as black boxes, so a shape of ours
# that breaks a rule only against a shape inside one of them, such as a via
# array over a pad's own vias, passes it. This check cuts a window around
# each such cell out of the GDS and runs the kit's main deck and its maximal
# deck on the cut.
#
#   $PYTHON_EXE scripts/check_macro_cuts.py GDS TOP OUT_DIR [--cells REGEX]
#
# A window is the cell's outline grown by MARGIN um. The cut keeps the
# matched cells and every cell that touches a window whole, and clips the
# top cell's own shapes (wires, fill) to the windows. Markers that lie within
# EDGE um of a window's edge come from the clipping: they are listed apart
# and not counted.
#
# The kit's cells make markers of their own: the bond pad against its I/O
# cell, and the SRAM's inner layout under the maximal deck. A second cut
# holds only the matched cells and the kit's cells beside them (I/O fillers,
# corners, bond pads, seal ring), and a marker that touches one of that cut
# with the same rule is listed apart and not counted.
#
# With --reuse, a deck's report is taken again where the cut that it judged
# equals the cut of this run record for record, dates aside (the SHA-256 is
# kept beside the report); every other deck runs. Every other marker fails the check. A deck that does not run or
# writes no report, and a report that cannot be read, fail it as well.

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

MARGIN = 10.0
EDGE = 2.0
DEFAULT_CELLS = r"^(sg13g2_IOPad.*|RM_IHPSG13_.*)$"
# The kit's cells that stand in its second cut beside the matched ones: the
# I/O fillers and corners of the pad ring, the bond pads and the seal ring
# that the kit's generator draws (Pad.kR, for one, looks at it)
KIT_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler[0-9]|sg13g2_Corner|bondpad|sealring$)")


def fail(message):
    print(f"MACRO CUTS ERROR: {message}")
    sys.exit(2)


def deck_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    folder = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    decks = {
        "main": os.path.join(folder, "ihp-sg13g2.drc"),
        "maximal": os.path.join(folder, "rule_decks", "sg13g2_maximal.drc"),
    }
    for name, path in decks.items():
        if not os.path.isfile(path):
            fail(f"no {name} deck {path}")
    return decks


def load(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    return layout, top


def keep(layout, top, windows, area, wanted, clip, target):
    """Keeps the top's instances that wanted() names, and its own shapes
    clipped to the windows or none, and writes the cut; returns counts."""
    touching = set()
    for box in windows:
        for inst in top.each_touching_inst(box):
            touching.add((inst.cell_index, inst.cplx_trans.to_s()))
    kept = 0
    for inst in list(top.each_inst()):
        touches = (inst.cell_index, inst.cplx_trans.to_s()) in touching
        if wanted(inst.cell.name, touches):
            kept += 1
        else:
            inst.delete()
    shapes = 0
    for index in layout.layer_indexes():
        flat = db.Region(top.shapes(index)) & area if clip else db.Region()
        top.shapes(index).clear()
        if not flat.is_empty():
            top.shapes(index).insert(flat)
            shapes += flat.count()
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    return kept, shapes


def cut(gds, top_name, pattern, out_gds, kit_gds):
    layout, top = load(gds, top_name)
    grow = int(round(MARGIN / layout.dbu))
    windows = []
    names = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if pattern.match(name):
            windows.append(inst.bbox().enlarged(grow, grow))
            names[name] = names.get(name, 0) + 1
    if not windows:
        fail(f"no cell of {top_name} matches {pattern.pattern}")
    area = db.Region()
    for box in windows:
        area.insert(box)
    area.merge()
    kept, shapes = keep(layout, top, windows, area, lambda name, touches: bool(pattern.match(name)) or touches,
                        True, out_gds)
    layout, top = load(gds, top_name)
    kit_cells, _ = keep(layout, top, windows, area,
                        lambda name, touches: bool(pattern.match(name) or (touches and KIT_CELLS.match(name))),
                        False, kit_gds)
    return windows, area, names, kept, shapes, kit_cells


def sha256(path):
    """SHA-256 of a GDS file's records with the dates of its library and
    cells (BGNLIB, BGNSTR) left out, so that a cut written again reads equal."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            fail(f"{path}: a GDS record of {length} bytes at {position}")
        kind = data[position + 2]
        digest.update(data[position:position + 4])
        if kind not in (0x01, 0x05):
            digest.update(data[position + 4:position + length])
        position += length
    if position != len(data):
        fail(f"{path}: {len(data) - position} bytes after the last GDS record")
    return digest.hexdigest()


def run_deck(deck, gds, top_name, report, log, threads):
    for stale in (report, report + ".sha256"):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top_name}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle


def placements(root, top_name):
    """Transformations from each report cell (name:variant) to the top."""
    cells = root.find("cells")
    if cells is None:
        fail("a report has no cells section")
    refs = {}
    for cell in cells.findall("cell"):
        name = cell.findtext("name")
        variant = (cell.findtext("variant") or "").strip()
        key = f"{name}:{variant}" if variant else name
        refs[key] = []
        references = cell.find("references")
        for ref in (references if references is not None else []):
            refs[key].append((ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans"))))
    resolved = {top_name: [db.DCplxTrans()]}

    def resolve(key, depth=0):
        if key in resolved:
            return resolved[key]
        if not refs.get(key) or depth > 20:
            fail(f"a report cell {key} that does not reach {top_name}")
        found = []
        for parent, trans in refs[key]:
            found += [upper * trans for upper in resolve(parent, depth + 1)]
        resolved[key] = found
        return found

    return resolve


def markers(report, top_name, dbu):
    """Each marker as (rule, box in database units, in the top's coordinates)."""
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    resolve = placements(root, top_name)
    found = []
    number = r"(-?[0-9.]+(?:e-?[0-9]+)?)"
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or top_name).strip()
        values = item.find("values")
        if not rule or values is None:
            fail(f"{report}: an item without rule or values")
        points = []
        for value in values.findall("value"):
            points += [(float(x), float(y)) for x, y in re.findall(number + "," + number, value.text or "")]
        if not points:
            fail(f"{report}: a {rule} marker with no place: {ElementTree.tostring(values)[:200]}")
        local = db.DBox(min(x for x, _ in points), min(y for _, y in points),
                        max(x for x, _ in points), max(y for _, y in points))
        for trans in resolve(cell):
            found.append((rule, (trans * local).to_itype(dbu)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--cells", default=DEFAULT_CELLS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--decks", default="main,maximal")
    parser.add_argument("--reuse", action="store_true")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    decks = deck_paths()
    names = args.decks.split(",")
    for name in names:
        if name not in decks:
            fail(f"no deck named {name}")

    cut_gds = os.path.join(args.out, "cut.gds")
    kit_gds = os.path.join(args.out, "kit.gds")
    windows, area, counts, kept, shapes, kit_cells = cut(args.gds, args.top, re.compile(args.cells),
                                                         cut_gds, kit_gds)
    dbu = 0.001
    inner = area.sized(-int(round(EDGE / dbu)))
    lines = [f"{len(windows)} windows ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}), "
             f"{area.area() * dbu * dbu / 1e6:.3f} mm2: {kept} whole cells and {shapes} clipped shapes of the "
             f"top cell, cut from {args.gds}; the kit's cells alone: {kit_cells} cells with the bond pads"]

    # Each deck on both cuts, the two cuts side by side
    failed = 0
    for name in names:
        start = time.time()
        jobs = []
        reused = []
        for label, gds in (("cut", cut_gds), ("kit", kit_gds)):
            report = os.path.join(args.out, f"{name}_{label}.lyrdb")
            log = os.path.join(args.out, f"{name}_{label}.log")
            digest = sha256(gds)
            kept = report + ".sha256"
            if args.reuse and os.path.isfile(report) and os.path.isfile(kept) and open(kept).read().strip() == digest:
                jobs.append((label, report, log, None, None, None))
                reused.append(label)
                continue
            jobs.append((label, report, log, digest) + run_deck(decks[name], gds, args.top, report, log,
                                                                max(1, args.threads // 2)))
        for label, report, log, digest, process, handle in jobs:
            if process is None:
                continue
            process.wait()
            handle.close()
            if process.returncode != 0:
                fail(f"the {name} deck stopped with exit code {process.returncode} on the {label} cut, see {log}")
            if not os.path.isfile(report):
                fail(f"the {name} deck wrote no report on the {label} cut, see {log}")
            with open(report + ".sha256", "w") as handle:
                handle.write(digest + "\n")
        seconds = time.time() - start
        kit = {}
        for rule, box in markers(jobs[1][1], args.top, dbu):
            kit.setdefault(rule, db.Region()).insert(box.enlarged(5, 5))
        counted, edge, own_kit = {}, {}, {}
        for rule, box in markers(jobs[0][1], args.top, dbu):
            probe = db.Region(box.enlarged(5, 5))
            if rule in kit and not kit[rule].interacting(probe).is_empty():
                own_kit.setdefault(rule, []).append(box)
            elif inner.interacting(probe).is_empty():
                edge.setdefault(rule, []).append(box)
            else:
                counted.setdefault(rule, []).append(box)
        total = sum(len(boxes) for boxes in counted.values())
        failed += total
        lines.append(f"{name} deck ({os.path.relpath(decks[name], os.environ['PDK_ROOT'])}), {seconds:.0f} s"
                     f"{', reports of the ' + ' and '.join(reused) + ' cut taken again' if reused else ''}: "
                     f"{total} markers")
        for rule, boxes in sorted(counted.items()):
            places = "; ".join(f"({b.center().x * dbu:.3f}, {b.center().y * dbu:.3f})" for b in boxes[:4])
            lines.append(f"MISS {name} {rule}: {len(boxes)} at {places}{' and more' if len(boxes) > 4 else ''}")
        for label, group in (("on a window's edge, not counted", edge),
                             ("also on the kit's cells alone, not counted", own_kit)):
            for rule, boxes in sorted(group.items()):
                lines.append(f"  {name} {rule}: {len(boxes)} {label}")

    report_text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "macro_cuts.rpt"), "w") as handle:
        handle.write(report_text)
    print(report_text, end="")
    if failed:
        print(f"MACRO CUTS FAIL: {failed} markers")
        sys.exit(1)
    print("MACRO CUTS PASS")


if __name__ == "__main__":
    main()
