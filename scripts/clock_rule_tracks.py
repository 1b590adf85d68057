#!/usr/bin/env python3
# ============================================================================
# clock_rule_tracks.py : routing tracks taken by the clock rules
# ============================================================================
"""Tracks that the clock-rule nets take beyond default wires, by region.

A rule wire on Metal3 to Metal5 takes 5 (clock_wide) or 3 (clock_top)
tracks where a default wire takes one. The extra track length of every
rule segment is summed per layer over the whole core, a box around the
core_clk tap and each SRAM pin channel (the gap between two SRAMs of one
column whose pins face each other), and given as a share of the region's
track length on that layer.
"""

import argparse
import collections
import pathlib
import re
import sys

TRACKS = {"clock_wide": 5, "clock_top": 3}
LAYERS = {"Metal3": ("horizontal", 0.42), "Metal4": ("vertical", 0.48), "Metal5": ("horizontal", 0.42)}
SRAM_SIZE = (685.49, 385.37)
TAP_HALF = 100.0


class TrackError(Exception):
    pass


def sections(path):
    """COMPONENTS and NETS statements of a DEF, with its units."""
    units, components, nets = None, [], []
    current, statement = None, []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and current is None:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    (components if current == "COMPONENTS" else nets).append(" ".join(statement))
                    statement = []
    if units is None or not components or not nets:
        raise TrackError(f"{path} lacks its units, components or nets")
    return units, components, nets


def regions(units, components):
    """The tap box and the pin channels, in um."""
    boxes = {}
    srams = []
    for statement in components:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        if name == "core_clk_tap":
            boxes["tap"] = (x - TAP_HALF, y - TAP_HALF, x + TAP_HALF, y + TAP_HALF)
        elif master.startswith("RM_IHPSG13"):
            srams.append((x, y, orient))
    if "tap" not in boxes:
        raise TrackError("no core_clk_tap component")
    if not srams:
        raise TrackError("no SRAM component")
    columns = collections.defaultdict(list)
    for x, y, orient in srams:
        columns[round(x, 1)].append((y, orient))
    for x, rows in columns.items():
        rows.sort()
        for (low_y, low_orient), (high_y, high_orient) in zip(rows, rows[1:]):
            if low_orient in ("FS", "MX") and high_orient in ("N", "R0"):
                boxes[f"pin channel x {x:.0f} y {low_y + SRAM_SIZE[1]:.0f}"] = (
                    x, low_y + SRAM_SIZE[1], x + SRAM_SIZE[0], high_y)
    return boxes


def overlap(segment, box):
    (x0, y0, x1, y1), (bx0, by0, bx1, by1) = segment, box
    if x0 == x1:
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0)) if bx0 <= x0 <= bx1 else 0.0
    return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0)) if by0 <= y0 <= by1 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        if not args.def_file.is_file():
            raise TrackError(f"no file {args.def_file}")
        units, components, nets = sections(args.def_file)
        boxes = regions(units, components)
        extra = collections.defaultdict(float)
        counted = 0
        for statement in nets:
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
            if not rule or rule.group(1) not in TRACKS or "+ ROUTED" not in statement:
                continue
            counted += 1
            for path in re.split(r"\bNEW\b|\+ ROUTED", statement.split("+ ROUTED", 1)[1]):
                words = path.split()
                if not words or words[0] not in LAYERS:
                    continue
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path)
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / units
                    y = previous[1] if y == "*" else int(y) / units
                    if previous:
                        segment = (previous[0], previous[1], x, y)
                        length = abs(x - previous[0]) + abs(y - previous[1])
                        cost = length * (TRACKS[rule.group(1)] - 1)
                        extra[("core", words[0])] += cost
                        for name, box in boxes.items():
                            share = overlap(segment, box)
                            extra[(name, words[0])] += share * (TRACKS[rule.group(1)] - 1)
                    previous = (x, y)
        if not counted:
            raise TrackError(f"no routed net on {' or '.join(TRACKS)}")
    except TrackError as error:
        print(f"CLOCK RULE TRACKS ERROR: {error}")
        return 2

    lines = [f"Extra track length of the clock-rule nets in {args.def_file}, um, and share of the region's tracks", ""]
    lines.append(f"{'region':34s} {'layer':7s} {'extra um':>10s} {'share':>7s}")
    for name, box in [("core", None), *boxes.items()]:
        for layer, (direction, pitch) in LAYERS.items():
            value = extra[(name, layer)]
            if box is None:
                lines.append(f"{name:34s} {layer:7s} {value:10.0f} {'-':>7s}")
                continue
            width, height = box[2] - box[0], box[3] - box[1]
            capacity = (width * height / pitch)
            lines.append(f"{name:34s} {layer:7s} {value:10.0f} {100 * value / capacity:6.1f}%")
    lines.append("")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"CLOCK RULE TRACKS: {counted} rule nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
