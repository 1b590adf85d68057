#!/usr/bin/env python3
# ============================================================================
# extract_two_wires.py : coupling of parallel wire pairs, three extractions
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from compare_rcx_rules import VARIANT_HEADER, magic_sidewall, over_substrate  # noqa: E402

# Pairs must be farther apart than magic's sidewall halo (8 um in the kit's
# deck) and the longest spacing of the OpenRCX tables (2.52 um)
ISOLATION = 10.0

UNIT_SUFFIX = {"a": 1e-3, "f": 1.0, "p": 1e3, "n": 1e6}


def fail(message):
    print(f"TWO WIRES ERROR: {message}")
    sys.exit(2)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def run_tool(command, log, cwd):
    try:
        result = subprocess.run(command, cwd=cwd, stdin=subprocess.DEVNULL, capture_output=True,
                                text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def layer_width(lef, layer):
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", read_text(lef), re.S | re.M)
    width = block and re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    if not width:
        fail(f"{lef}: no WIDTH for {layer}")
    return float(width.group(1))


def wires(definition, lef):
    """{net: (layer, x0, x1, y0, y1)} in um from each net's single ROUTED segment."""
    text = read_text(definition)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        fail(f"{definition}: no UNITS or NETS section")
    scale = int(units.group(1))
    point = r"\(\s*(-?\d+)\s+(-?\d+|\*)(?:\s+(\d+))?\s*\)"
    shapes = {}
    for name, body in re.findall(r"^- (\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
        route = re.search(rf"\+ ROUTED (\S+) {point} {point}\s*$", body)
        if not route or " NEW " in body:
            fail(f"{definition}: net {name} is not one straight ROUTED segment")
        layer, x0, y0, extension0, x1, y1, extension1 = route.groups()
        if y1 != "*":
            fail(f"{definition}: net {name} is not horizontal")
        width = layer_width(lef, layer)
        left, right = sorted((int(x0), int(x1)))
        start = int(extension0) / scale if extension0 else width / 2
        end = int(extension1) / scale if extension1 else width / 2
        centre = int(y0) / scale
        shapes[name] = (layer, left / scale - start, right / scale + end, centre - width / 2, centre + width / 2)
    if not shapes:
        fail(f"{definition}: no routed nets")
    return shapes


def pairs(shapes):
    """[(lower, upper, layer, spacing, length)] from nets named PAIR_lower and PAIR_upper."""
    groups = {}
    for name in shapes:
        groups.setdefault(name.rsplit("_", 1)[0], []).append(name)
    result = []
    for group, names in sorted(groups.items()):
        if len(names) != 2:
            fail(f"pair {group} has {len(names)} nets")
        lower, upper = sorted(names, key=lambda name: shapes[name][3])
        layer, left_a, right_a, bottom_a, top_a = shapes[lower]
        layer_b, left_b, right_b, bottom_b, top_b = shapes[upper]
        if layer != layer_b:
            fail(f"pair {group} mixes {layer} and {layer_b}")
        spacing = round(bottom_b - top_a, 4)
        length = round(min(right_a, right_b) - max(left_a, left_b), 4)
        if spacing <= 0 or length <= 0:
            fail(f"pair {group} overlaps or does not run in parallel")
        result.append((lower, upper, layer, spacing, length))

    def apart(first, second):
        _, left_a, right_a, bottom_a, top_a = shapes[first]
        _, left_b, right_b, bottom_b, top_b = shapes[second]
        return max(left_b - right_a, left_a - right_b, bottom_b - top_a, bottom_a - top_b)

    for index, first in enumerate(result):
        for second in result[index + 1:]:
            gap = min(apart(a, b) for a in first[:2] for b in second[:2])
            if gap < ISOLATION:
                fail(f"pairs of {first[0]} and {second[0]} are {gap:.2f} um apart")
    return result


# ----------------------------------------------------------------------------
# OpenRCX
# ----------------------------------------------------------------------------
def openrcx(openroad, lef, definition, rules, folder):
    folder.mkdir(parents=True, exist_ok=True)
    spef = folder / "two_wires.spef"
    spef.unlink(missing_ok=True)
    script = folder / "extract.tcl"
    script.write_text(f"read_lef {lef}\n"
                      f"read_def {definition}\n"
                      f"extract_parasitics -ext_model_file {rules}\n"
                      f"write_spef {spef}\n")
    run_tool(openroad.split() + [str(script)], folder / "openroad.log", folder)
    if not spef.exists():
        fail(f"openroad wrote no {spef}")
    return read_spef(spef)


def read_spef(path):
    """({net: ground fF}, {(net, net): coupling fF}) with every coupling seen from both nets."""
    text = read_text(path)
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(FF|PF)\s*$", text, re.M)
    if not unit:
        fail(f"{path}: no *C_UNIT")
    scale = float(unit.group(1)) * (1e3 if unit.group(2) == "PF" else 1.0)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*D_NET")[0], re.M))
    blocks = re.findall(r"^\*D_NET\s+(\S+)\s+\S+\s*$(.*?)^\*END\s*$", text, re.S | re.M)
    if not blocks:
        fail(f"{path}: no *D_NET")
    owner = {}
    for net, body in blocks:
        net = names.get(net, net)
        for node in re.findall(r"^\*[PI]\s+(\S+)", body, re.M):
            owner[names.get(node, node)] = net

    def net_of(node):
        node = names.get(node, node)
        return owner.get(node, node.split(":")[0])

    ground, coupling = {}, {}
    for net, body in blocks:
        net = names.get(net, net)
        section = re.search(r"^\*CAP\s*$(.*?)^\*(RES|END)\s*$", body + "\n*END\n", re.S | re.M)
        if not section:
            fail(f"{path}: net {net} has no *CAP section")
        ground[net] = 0.0
        for line in section.group(1).strip().splitlines():
            words = line.split()
            try:
                value = float(words[-1]) * scale
            except (ValueError, IndexError):
                fail(f"{path}: cannot read '{line}'")
            if len(words) == 3:
                ground[net] += value
            elif len(words) == 4:
                other = next((net_of(node) for node in words[1:3] if net_of(node) != net), None)
                if other is None:
                    fail(f"{path}: '{line}' couples {net} to itself")
                coupling[(net, other)] = coupling.get((net, other), 0.0) + value
            else:
                fail(f"{path}: cannot read '{line}'")
    return ground, coupling


# ----------------------------------------------------------------------------
# Magic
# ----------------------------------------------------------------------------
def magic(command, magicrc, style, shapes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    spice = folder / "two_wires.spice"
    spice.unlink(missing_ok=True)
    lines = ["drc off", "load two_wires -silent"]
    for name, (layer, left, right, bottom, top) in shapes.items():
        lines += [f"box {left:.3f}um {bottom:.3f}um {right:.3f}um {top:.3f}um",
                  f"paint {layer.lower()}",
                  f"label {name} c {layer.lower()}"]
    lines += ["save two_wires",
              f"extract style {style}",
              "extract all",
              "ext2spice format ngspice",
              "ext2spice cthresh 0",
              f"ext2spice -o {spice.name}",
              "quit -noprompt"]
    script = folder / "extract.tcl"
    script.write_text("\n".join(lines) + "\n")
    log = run_tool(command.split() + ["-dnull", "-noconsole", "-rcfile", magicrc, str(script)],
                   folder / "magic.log", folder)

    # An unknown style leaves the previous one in place with only a message
    if f'Extraction style is now "{style}"' not in log:
        fail(f"magic did not take extraction style {style}, see {folder / 'magic.log'}")
    if not spice.exists():
        fail(f"magic wrote no {spice}")
    ground = {name: 0.0 for name in shapes}
    coupling = {}
    for line in read_text(spice).splitlines():
        if not line.startswith("C"):
            continue
        words = line.split()
        value = len(words) == 4 and re.fullmatch(r"([\d.eE+-]+)([afpn]?)", words[3])
        if not value:
            fail(f"{spice}: cannot read '{line}'")
        farads = float(value.group(1)) * UNIT_SUFFIX.get(value.group(2), 1e15)
        first, second = words[1:3]
        if first in shapes and second in shapes:
            coupling[(first, second)] = coupling.get((first, second), 0.0) + farads
            coupling[(second, first)] = coupling.get((second, first), 0.0) + farads
        elif first in shapes or second in shapes:
            ground[first if first in shapes else second] += farads
        else:
            fail(f"{spice}: '{line}' joins no net of the case")
    return ground, coupling


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def ratio(numerator, denominator):
    return f"{numerator / denominator:.2f}" if denominator else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--signoff-rules", required=True)
    parser.add_argument("--magic-rules", required=True)
    parser.add_argument("--magicrc", required=True)
    parser.add_argument("--magic-tech", required=True, help="extract section read for the sidewall formula")
    parser.add_argument("--magic-style", default="ngspice()")
    parser.add_argument("--variant", choices=sorted(VARIANT_HEADER), default="nominal")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 1")
    parser.add_argument("--magic", default="magic")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build).resolve()
    definition = str(pathlib.Path(arguments.definition).resolve())
    shapes = wires(definition, arguments.tech_lef)
    cases = pairs(shapes)

    signoff = openrcx(arguments.openroad, arguments.tech_lef, definition, arguments.signoff_rules, build / "signoff_rules")
    magic_rules = openrcx(arguments.openroad, arguments.tech_lef, definition, arguments.magic_rules, build / "magic_rules")
    deck = magic(arguments.magic, arguments.magicrc, arguments.magic_style, shapes, build / "magic")
    extractions = (signoff, magic_rules, deck)

    for label, (ground, coupling) in zip(("sign-off rules", "magic rules", "magic"), extractions):
        for lower, upper, *_ in cases:
            for net in (lower, upper):
                if net not in ground:
                    fail(f"{label}: no capacitance for {net}")
            # OpenRCX writes no coupling where the table gives none
            if abs(coupling.get((lower, upper), 0.0) - coupling.get((upper, lower), 0.0)) > 1e-6:
                fail(f"{label}: {lower} and {upper} disagree on their coupling")
        if label == "magic" and any((lower, upper) not in coupling for lower, upper, *_ in cases):
            fail("magic gives no coupling inside its sidewall halo")

    sidewall = magic_sidewall(arguments.magic_tech, arguments.variant)
    tables = (over_substrate(arguments.signoff_rules), over_substrate(arguments.magic_rules))

    rows, grounds, entries, summaries = [], [], [], []
    for lower, upper, layer, spacing, length in cases:
        number = re.fullmatch(r"Metal(\d)", layer)
        number = number and int(number.group(1))
        if number not in sidewall:
            fail(f"no sidewall parameters for {layer}")
        sidecap, offset = sidewall[number]
        formula = sidecap / (spacing + offset) * length * 1e-3
        coupled = [coupling.get((lower, upper), 0.0) for _, coupling in extractions]
        a, b, c = coupled
        rows.append(f"{layer:<7} {spacing:7.3f} {length:7.1f} {a:9.3f} {b:9.3f} {c:9.3f} {formula:9.3f} "
                    f"{ratio(b, c):>8} {ratio(b, formula):>8} {ratio(a, c):>8}")
        ground = [(found[lower] + found[upper]) / 2 for found, _ in extractions]
        grounds.append(f"{layer:<7} {spacing:7.3f} {length:7.1f} " + " ".join(f"{value:9.3f}" for value in ground))
        per_micron = []
        for table in tables:
            row = [value for distance, value in table[number] if abs(distance - spacing) < 1e-6]
            if not row:
                fail(f"no {layer} table row at {spacing} um")
            per_micron.append(row[0])
        entries.append(f"{layer:<7} {spacing:7.3f} {length:7.1f} " +
                       " ".join(f"{value * length:9.3f}" for value in per_micron))
        summaries.append(f"two_wires {layer} {spacing:.3f} um: magic rules {ratio(b, c)} x magic, "
                         f"{ratio(b, formula)} x deck formula; sign-off rules {ratio(a, c)} x magic")

    heading = f"{'layer':<7} {'spacing':>7} {'length':>7}"
    report = [
        f"# Written by scripts/extract_two_wires.py from {arguments.definition}: OpenRCX with "
        f"{pathlib.Path(arguments.signoff_rules).name} (a) and {pathlib.Path(arguments.magic_rules).name} (b), "
        f"magic style {arguments.magic_style} (c), and the {arguments.variant} sidewall formula of "
        f"{pathlib.Path(arguments.magic_tech).name}",
        "coupling between the two wires of each pair, fF; spacing edge to edge and length in um",
        f"{heading} {'(a)':>9} {'(b)':>9} {'(c)':>9} {'formula':>9} {'(b)/(c)':>8} {'(b)/form':>8} {'(a)/(c)':>8}",
        *rows,
        "ground capacitance of one wire, fF",
        f"{heading} {'(a)':>9} {'(b)':>9} {'(c)':>9}",
        *grounds,
        "OVER 0 table coupling times length, fF",
        f"{heading} {'(a)':>9} {'(b)':>9}",
        *entries,
        *summaries,
    ]
    text = "\n".join(report) + "\n"
    print(text, end="")
    pathlib.Path(arguments.report).write_text(text)


if __name__ == "__main__":
    main()
