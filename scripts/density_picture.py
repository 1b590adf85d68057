#!/usr/bin/env python3
# ============================================================================
# density_picture.py : standard-cell density map of a layout
# ============================================================================
# Usage: $PYTHON_EXE scripts/density_picture.py --def final.def --png density.png --run R10 --bin 20

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import LEF_FILES, add_layer, add_text, classify, core_box, new_layout, read_def, read_lef, save

# light yellow to dark red, one colour per tenth of the bin area
RAMP = [0xfff5c0, 0xffe38a, 0xffc95a, 0xffa83a, 0xfb8028, 0xef5a1e, 0xd93a18, 0xb82214, 0x8e1010, 0x5c0808]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", dest="png_file", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--size", type=int, default=900)
    arguments = parser.parse_args()

    macros = read_lef(LEF_FILES)
    design = read_def(arguments.def_file)
    cells, blocks, pads = classify(design, macros)

    # cell area per bin over the core
    core = core_box(design)
    step = round(arguments.bin * 1000)
    columns = -(-core.width() // step)
    rows = -(-core.height() // step)
    area = [[0.0] * columns for _ in range(rows)]
    for _, _, box in cells:
        for row in range((box.bottom - core.bottom) // step, (box.top - 1 - core.bottom) // step + 1):
            for column in range((box.left - core.left) // step, (box.right - 1 - core.left) // step + 1):
                if 0 <= row < rows and 0 <= column < columns:
                    bin_box = db.Box(core.left + column * step, core.bottom + row * step,
                                     core.left + (column + 1) * step, core.bottom + (row + 1) * step)
                    area[row][column] += (box & bin_box).area()

    die = design["die"]
    legend_width = round(die.width() * 0.42)
    picture = db.Box(die.left, die.bottom, die.right + legend_width, die.top)
    height_px = arguments.size
    width_px = round(height_px * picture.width() / picture.height())
    layout, top, styles = new_layout()
    micron = 1000

    ramp_layers = [add_layer(styles, layout, 10 + level, colour, 0) for level, colour in enumerate(RAMP)]
    pad_layer = add_layer(styles, layout, 1, 0xe8dcc0, 0, 0xb09870)
    block_layer = add_layer(styles, layout, 40, 0x000000, 1, 0x202020, 2)
    keepout_layer = add_layer(styles, layout, 41, 0xc00000, 5, 0xc00000, 2)
    outline_layer = add_layer(styles, layout, 42, 0x000000, 1, 0x000000, 1)
    text_layer = add_layer(styles, layout, 43, 0x000000, 0)

    # heat map, empty bins left white
    histogram = [0] * len(RAMP)
    peak = 0.0
    for row in range(rows):
        for column in range(columns):
            bin_box = db.Box(core.left + column * step, core.bottom + row * step,
                             min(core.left + (column + 1) * step, core.right),
                             min(core.bottom + (row + 1) * step, core.top))
            density = area[row][column] / bin_box.area()
            if density <= 0:
                continue
            level = min(int(density * len(RAMP)), len(RAMP) - 1)
            histogram[level] += 1
            peak = max(peak, density)
            top.shapes(ramp_layers[level]).insert(bin_box)

    # SRAMs, pads, keep-out, outlines
    for _, box in blocks:
        top.shapes(block_layer).insert(box)
    for _, _, box in pads:
        top.shapes(pad_layer).insert(box)
    for box in design["blockages"]:
        top.shapes(keepout_layer).insert(box)
    top.shapes(outline_layer).insert(die)
    top.shapes(outline_layer).insert(core)

    # legend
    shapes = top.shapes(text_layer)
    left = die.right + 60 * micron
    line = die.top - 120 * micron
    add_text(shapes, "sfrx_chip", left, line, 70 * micron)
    line -= 110 * micron
    add_text(shapes, f"cell density, run {arguments.run}" if arguments.run else "cell density", left, line,
             50 * micron)
    line -= 90 * micron
    add_text(shapes, f"standard cells per {arguments.bin:g} um bin", left, line, 32 * micron)
    line -= 150 * micron
    for level in reversed(range(len(RAMP))):
        top.shapes(ramp_layers[level]).insert(db.Box(left, line, left + 60 * micron, line + 60 * micron))
        add_text(shapes, f"{level * 10} to {(level + 1) * 10}%", left + 90 * micron, line + 10 * micron, 34 * micron)
        add_text(shapes, f"{histogram[level]} bins", left + 520 * micron, line + 10 * micron, 34 * micron)
        line -= 90 * micron
    for layer, text in ((block_layer, "SRAM"), (keepout_layer, "keep-out"), (pad_layer, "pads")):
        top.shapes(layer).insert(db.Box(left, line, left + 60 * micron, line + 60 * micron))
        add_text(shapes, text, left + 90 * micron, line + 10 * micron, 34 * micron)
        line -= 90 * micron
    line -= 40 * micron
    add_text(shapes, f"peak bin {peak:.0%}", left, line, 34 * micron)
    add_text(shapes, "fill and decap not counted", left, line - 55 * micron, 30 * micron)

    save(layout, styles, picture, arguments.png_file, width_px, height_px)

    occupied = sum(histogram)
    print(f"bins {columns} x {rows} of {arguments.bin:g} um, occupied {occupied}, peak {peak:.3f}")
    for level in range(len(RAMP)):
        print(f"  {level * 10:3d} to {(level + 1) * 10:3d}%  {histogram[level]:6d} bins")
    print(f"wrote {arguments.png_file} ({width_px} x {height_px})")


if __name__ == "__main__":
    main()
