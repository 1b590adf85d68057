#!/usr/bin/env python3
# ============================================================================
# sram_surroundings.py : routed wire around SRAMs off the columns
# ============================================================================
"""Reports, for each SRAM that stands flush with neither core side, the routed
signal wire on Metal2 to Metal5 over the SRAM, in the corridors between its
halo and the SRAMs beside it, and in its pin channel, as a share of the
tracks each region holds on each layer.

    sram_surroundings.py --def final.def [--channel-height 133] [--report FILE]

Vertical layers (Metal2, Metal4) have 0.48 um tracks and horizontal ones
(Metal3, Metal5) 0.42 um tracks. Over an SRAM only Metal5 has tracks. The
report judges nothing; it exits with 2 when the DEF cannot be read or holds
no SRAM off the columns.
"""

import argparse
import re
import sys

SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_SIZE = (685.49, 385.37)
HALO = 5.0
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}


def fail(message):
    print(f"SRAM SURROUNDINGS ERROR: {message}")
    sys.exit(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    core = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not (units and core and die):
        fail(f"{path} has no units, rows or die area")
    scale = float(units[1])
    srams = []
    for match in re.finditer(r"^\s*- (\S+) " + SRAM + r" \+ \w+ \( (\d+) (\d+) \) (\w+)", text, re.M):
        x, y = int(match[2]) / scale, int(match[3]) / scale
        srams.append((match[1], x, y, match[4]))
    if not srams:
        fail(f"{path} places no {SRAM}")
    rows = [int(value) / scale for value in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)[0]]
    row_xs = [int(m[1]) / scale for m in re.finditer(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+)", text, re.M)]
    row_widths = [int(m[2]) * 0.48 for m in re.finditer(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+)", text, re.M)]
    row_ys = [int(value) / scale for value in re.findall(r"^ROW \S+ \S+ \d+ (\d+)", text, re.M)]
    if not row_xs or not row_ys:
        fail(f"{path} has no placement rows")
    core_box = (min(row_xs), min(row_ys), max(x + w for x, w in zip(row_xs, row_widths)), max(row_ys) + 3.78)
    nets = text[text.find("\nNETS "):]
    if nets.startswith("\nNETS ") is False:
        fail(f"{path} has no NETS section")
    segments = []
    point = r"\( (\S+) (\S+)(?: \S+)? \)"
    for match in re.finditer(r"(?:\+ ROUTED|NEW) (Metal[2-5]) (?:\d+ )?" + point + r"(?: " + point + ")?", nets):
        layer, x0, y0, x1, y1 = match[1], match[2], match[3], match[4], match[5]
        if x1 is None:
            continue
        x0, y0 = int(x0) / scale, int(y0) / scale
        x1 = x0 if x1 == "*" else int(x1) / scale
        y1 = y0 if y1 == "*" else int(y1) / scale
        segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not segments:
        fail(f"{path} holds no routed signal segment on Metal2 to Metal5")
    return srams, core_box, segments


def sram_box(x, y, orient):
    return (x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1])


def length_in(segments, layer, box):
    x0, y0, x1, y1 = box
    total = 0.0
    for name, ax, ay, bx, by in segments:
        if name != layer:
            continue
        if ay == by and y0 <= ay <= y1:
            total += max(0.0, min(bx, x1) - max(ax, x0))
        elif ax == bx and x0 <= ax <= x1:
            total += max(0.0, min(by, y1) - max(ay, y0))
    return total


def capacity(layer, box):
    direction, pitch = LAYERS[layer]
    width, height = box[2] - box[0], box[3] - box[1]
    return (width / pitch) * height if direction == "V" else (height / pitch) * width


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--channel-height", type=float, default=133.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    srams, core, segments = read_def(arguments.def_file)
    free = [s for s in srams if abs(s[1] - core[0]) > 1.0 and abs(s[1] + SRAM_SIZE[0] - core[2]) > 1.0]
    if not free:
        fail("every SRAM stands flush with a core side")

    lines = [f"# Written by scripts/sram_surroundings.py from {arguments.def_file}",
             "routed signal wire as a share of each region's tracks; die coordinates in um",
             f"{'region':<34} {'box':<34} " + " ".join(f"{layer:>7}" for layer in LAYERS)]
    for name, x, y, orient in free:
        box = sram_box(x, y, orient)
        beside = [sram_box(sx, sy, so) for other, sx, sy, so in srams
                  if other != name and sy < box[3] and sy + SRAM_SIZE[1] > box[1]]
        west = max([b[2] for b in beside if b[2] <= box[0]], default=core[0])
        east = min([b[0] for b in beside if b[0] >= box[2]], default=core[2])
        pin_y = box[3] if orient in ("MX", "FS") else box[1]
        channel = (box[0], pin_y, box[2], pin_y + arguments.channel_height) if orient in ("MX", "FS") else \
                  (box[0], pin_y - arguments.channel_height, box[2], pin_y)
        regions = [
            ("over the SRAM", box, ["Metal5"]),
            ("west corridor", (west + HALO, box[1], box[0] - HALO, box[3]), list(LAYERS)),
            ("east corridor", (box[2] + HALO, box[1], east - HALO, box[3]), list(LAYERS)),
            ("pin channel", channel, list(LAYERS)),
        ]
        short = re.sub(r"\\", "", name)
        for title, region, layers in regions:
            shares = []
            for layer in LAYERS:
                if layer in layers and region[2] > region[0] and region[3] > region[1]:
                    shares.append(f"{100 * length_in(segments, layer, region) / capacity(layer, region):6.1f}%")
                else:
                    shares.append(f"{'-':>7}")
            text = f"({region[0]:.0f}, {region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f})"
            lines.append(f"{short.split('.')[1] + ' ' + title:<34} {text:<34} " + " ".join(shares))
    for line in lines[1:]:
        print(line)
    print(f"sram_surroundings: {len(free)} SRAMs off the columns, {len(segments)} routed segments read")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
