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
from compare_rcx_rules import LAYERS, VARIANT_HEADER, magic_sidewall, over_substrate  # noqa: E402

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


def nondefault_widths(text, scale):
    """{(rule, layer): width um} from the NONDEFAULTRULES section."""
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    widths = {}
    for rule, body in re.findall(r"^- (\S+)(.*?);\s*$", section.group(1) if section else "", re.S | re.M):
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body):
            widths[(rule, layer)] = int(width) / scale
    return widths


def wires(definition, lef):
    """{net: (layer, x0, x1, y0, y1)} in um from each net's single ROUTED segment."""
    text = read_text(definition)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        fail(f"{definition}: no UNITS or NETS section")
    scale = int(units.group(1))
    rules = nondefault_widths(text, scale)
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(\d+))?\s*\)"
    shapes = {}
    for name, body in re.findall(r"^- (\S+)(.*?);\s*$", nets.group(1), re.S | re.M):
        route = re.search(rf"\+ ROUTED (\S+) {point} {point}\s*$", body)
        if not route or " NEW " in body:
            fail(f"{definition}: net {name} is not one straight ROUTED segment")
        layer, x0, y0, extension0, x1, y1, extension1 = route.groups()
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        if rule and (rule.group(1), layer) not in rules:
            fail(f"{definition}: rule {rule.group(1)} of net {name} has no {layer} width")
        width = rules[(rule.group(1), layer)] if rule else layer_width(lef, layer)
        start = int(extension0) / scale if extension0 else width / 2
        end = int(extension1) / scale if extension1 else width / 2
        if "*" in (x0, y0) or (x1 == "*") == (y1 == "*"):
            fail(f"{definition}: net {name} is neither horizontal nor vertical")
        if y1 == "*":
            left, right = sorted((int(x0), int(x1)))
            centre = int(y0) / scale
            shapes[name] = (layer, left / scale - start, right / scale + end, centre - width / 2, centre + width / 2)
        else:
            bottom, top = sorted((int(y0), int(y1)))
            centre = int(x0) / scale
            shapes[name] = (layer, centre - width / 2, centre + width / 2, bottom / scale - start, top / scale + end)
    if not shapes:
        fail(f"{definition}: no routed nets")
    return shapes


def pairs(shapes):
    """[(group, victim, neighbour, layer, spacing, length)] from nets named GROUP_SUFFIX.

    The victim is the net named GROUP_victim, else the lower or left wire."""
    groups = {}
    for name in shapes:
        groups.setdefault(name.rsplit("_", 1)[0], []).append(name)
    result = []
    for group, names in sorted(groups.items()):
        if len(names) != 2:
            fail(f"pair {group} has {len(names)} nets")
        layer, left_a, right_a, bottom_a, top_a = shapes[names[0]]
        layer_b, left_b, right_b, bottom_b, top_b = shapes[names[1]]
        if layer != layer_b:
            fail(f"pair {group} mixes {layer} and {layer_b}")
        horizontal = right_a - left_a > top_a - bottom_a
        if horizontal != (right_b - left_b > top_b - bottom_b):
            fail(f"pair {group} is not parallel")
        if horizontal:
            first, second = sorted(names, key=lambda name: shapes[name][3])
            spacing = shapes[second][3] - shapes[first][4]
            length = min(right_a, right_b) - max(left_a, left_b)
        else:
            first, second = sorted(names, key=lambda name: shapes[name][1])
            spacing = shapes[second][1] - shapes[first][2]
            length = min(top_a, top_b) - max(bottom_a, bottom_b)
        spacing, length = round(spacing, 4), round(length, 4)
        if spacing <= 0 or length <= 0:
            fail(f"pair {group} overlaps or does not run in parallel")
        victim = f"{group}_victim" if f"{group}_victim" in names else first
        neighbour = second if victim == first else first
        result.append((group, victim, neighbour, layer, spacing, length))

    def apart(first, second):
        _, left_a, right_a, bottom_a, top_a = shapes[first]
        _, left_b, right_b, bottom_b, top_b = shapes[second]
        return max(left_b - right_a, left_a - right_b, bottom_b - top_a, bottom_a - top_b)

    for index, first in enumerate(result):
        for second in result[index + 1:]:
            gap = min(apart(a, b) for a in first[1:3] for b in second[1:3])
            if gap < ISOLATION:
                fail(f"pairs {first[0]} and {second[0]} are {gap:.2f} um apart")
    return result


def wire_width(shape):
    _, left, right, bottom, top = shape
    return round(min(right - left, top - bottom), 4)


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
    """({net: ground fF}, {(net, net): coupling fF}, {net: ohm}) with every coupling seen from both nets."""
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

    ground, coupling, resistance = {}, {}, {}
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

        # Resistors of a straight wire must form one chain from pin to pin
        section = re.search(r"^\*RES\s*$(.*?)\Z", body, re.S | re.M)
        if not section:
            fail(f"{path}: net {net} has no *RES section")
        ends = {}
        resistance[net] = 0.0
        for line in section.group(1).strip().splitlines():
            words = line.split()
            try:
                resistance[net] += float(words[3])
            except (ValueError, IndexError):
                fail(f"{path}: cannot read '{line}'")
            for node in words[1:3]:
                ends[node] = ends.get(node, 0) + 1
        if not ends or max(ends.values()) > 2 or sum(1 for count in ends.values() if count == 1) != 2:
            fail(f"{path}: the resistors of net {net} are not one chain")
    return ground, coupling, resistance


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

    # Lumped node resistance, which magic keeps in its .ext file only
    extracted = read_text(folder / "two_wires.ext")
    scale = re.search(r"^scale\s+(\d+)\s+\S+\s+\S+\s*$", extracted, re.M)
    if not scale:
        fail(f"{folder / 'two_wires.ext'}: no scale line")
    resistance = {}
    for name, value in re.findall(r'^node\s+"([^"]+)"\s+(\d+)\s', extracted, re.M):
        if name in shapes:
            resistance[name] = int(value) * int(scale.group(1)) * 1e-3
    missing = sorted(set(shapes) - set(resistance))
    if missing:
        fail(f"{folder / 'two_wires.ext'}: no node for {missing}")
    return ground, coupling, resistance


# ----------------------------------------------------------------------------
# Deck formula
# ----------------------------------------------------------------------------
VARIANT_TOKEN = {"nominal": "()", "high": "(hrhc)"}


def sheet_resistance(path, variant):
    """{layer: ohm per square} from the resist lines of the variant's sections."""
    sheets = {}
    selected = False
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["variants"]:
            selected = VARIANT_TOKEN[variant] in "".join(words[1:]).split(",")
            continue
        match = selected and len(words) == 3 and words[0] == "resist" and \
            re.fullmatch(r"\(allm(\d)\)/metal\1", words[1])
        if match:
            sheets[int(match.group(1))] = float(words[2]) * 1e-3
    missing = sorted(set(LAYERS) - set(sheets))
    if missing:
        fail(f"{path}: no resist line for Metal{missing} in variant {VARIANT_TOKEN[variant]}")
    return sheets


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def ratio(numerator, denominator):
    return f"{numerator / denominator:.2f}" if denominator else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definitions", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--signoff-rules", required=True)
    parser.add_argument("--magic-rules", required=True)
    parser.add_argument("--magicrc", required=True)
    parser.add_argument("--magic-tech", required=True, help="extract section read for the deck formula")
    parser.add_argument("--magic-style", default="ngspice()")
    parser.add_argument("--variant", choices=sorted(VARIANT_HEADER), default="nominal")
    parser.add_argument("--openroad", default="openroad -no_init -exit -threads 1")
    parser.add_argument("--magic", default="magic")
    parser.add_argument("--target", default="two-wire-extraction", help="make target named in the report")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for path in (*arguments.definitions, arguments.tech_lef, arguments.signoff_rules, arguments.magic_rules,
                 arguments.magicrc, arguments.magic_tech):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")

    sidewall = magic_sidewall(arguments.magic_tech, arguments.variant)
    sheets = sheet_resistance(arguments.magic_tech, arguments.variant)
    tables = (over_substrate(arguments.signoff_rules), over_substrate(arguments.magic_rules))

    build = pathlib.Path(arguments.build).resolve()
    couplings, totals, resistances, entries, lengths = [], [], [], [], set()
    for given in arguments.definitions:
        definition = str(pathlib.Path(given).resolve())
        shapes = wires(definition, arguments.tech_lef)
        cases = pairs(shapes)
        folder = build / pathlib.Path(definition).stem
        signoff = openrcx(arguments.openroad, arguments.tech_lef, definition, arguments.signoff_rules,
                          folder / "signoff_rules")
        magic_rules = openrcx(arguments.openroad, arguments.tech_lef, definition, arguments.magic_rules,
                              folder / "magic_rules")
        deck = magic(arguments.magic, arguments.magicrc, arguments.magic_style, shapes, folder / "magic")
        extractions = (signoff, magic_rules, deck)

        for label, (ground, coupling, resistance) in zip(("sign-off rules", "magic rules", "magic"), extractions):
            for _, victim, neighbour, *_ in cases:
                for net in (victim, neighbour):
                    if net not in ground or net not in resistance:
                        fail(f"{label}: no capacitance or resistance for {net}")
                # OpenRCX writes no coupling where the table gives none
                if abs(coupling.get((victim, neighbour), 0.0) - coupling.get((neighbour, victim), 0.0)) > 1e-6:
                    fail(f"{label}: {victim} and {neighbour} disagree on their coupling")
            if label == "magic" and any((victim, neighbour) not in coupling for _, victim, neighbour, *_ in cases):
                fail("magic gives no coupling inside its sidewall halo")

        for group, victim, neighbour, layer, spacing, length in cases:
            number = re.fullmatch(r"Metal(\d)", layer)
            number = number and int(number.group(1))
            if number not in sidewall:
                fail(f"no sidewall parameters for {layer}")
            lengths.add(length)
            victim_width, neighbour_width = wire_width(shapes[victim]), wire_width(shapes[neighbour])
            case = f"{group:<22} {layer:<7} {victim_width:6.2f} {neighbour_width:6.2f} {spacing:7.3f}"

            sidecap, offset = sidewall[number]
            formula = sidecap / (spacing + offset) * length * 1e-3
            a, b, c = (coupling.get((victim, neighbour), 0.0) for _, coupling, _ in extractions)
            couplings.append(f"{case} {a:8.3f} {b:8.3f} {c:8.3f} {formula:8.3f} "
                             f"{ratio(b, c):>8} {ratio(b, formula):>8} {ratio(a, c):>8}")

            total = [ground[victim] + coupling.get((victim, neighbour), 0.0) for ground, coupling, _ in extractions]
            totals.append(f"{case} " + " ".join(f"{value:8.3f}" for value in total))

            sheet = sheets[number] * length / victim_width
            ohms = [resistance[victim] for _, _, resistance in extractions]
            resistances.append(f"{case} " + " ".join(f"{value:8.2f}" for value in ohms) + f" {sheet:8.2f}")

            # Table rows exist for the minimum width only
            minimum = layer_width(arguments.tech_lef, layer)
            if abs(victim_width - minimum) > 1e-6 or abs(neighbour_width - minimum) > 1e-6:
                continue
            products = []
            for table in tables:
                row = [value for distance, value in table[number] if abs(distance - spacing) < 1e-6]
                products.append(f"{row[0] * length:8.3f}" if row else f"{'-':>8}")
            entries.append(f"{case} " + " ".join(products))

    names = []
    for path in arguments.definitions:
        writer = re.match(r"# Written by (\S+)", read_text(path))
        names.append(pathlib.Path(path).name + (f" (written by {writer.group(1)})" if writer else ""))
    names = ", ".join(names)
    heading = f"{'pair':<22} {'layer':<7} {'victim':>6} {'other':>6} {'spacing':>7}"
    report = [
        f"# Written by make {arguments.target} (scripts/extract_two_wires.py) from {names}",
        f"# (a) OpenRCX on {pathlib.Path(arguments.signoff_rules).name}, "
        f"(b) OpenRCX on {pathlib.Path(arguments.magic_rules).name}, (c) magic style {arguments.magic_style}, "
        f"formula: {arguments.variant} sidewall and sheet resistance of {pathlib.Path(arguments.magic_tech).name}",
        f"# widths and edge-to-edge spacing in um, parallel length {', '.join(f'{value:g}' for value in sorted(lengths))} um",
        "coupling between the victim and its neighbour, fF",
        f"{heading} {'(a)':>8} {'(b)':>8} {'(c)':>8} {'formula':>8} {'(b)/(c)':>8} {'(b)/form':>8} {'(a)/(c)':>8}",
        *couplings,
        "total capacitance of the victim, ground and coupling, fF",
        f"{heading} {'(a)':>8} {'(b)':>8} {'(c)':>8}",
        *totals,
        "resistance of the victim end to end, ohm",
        f"{heading} {'(a)':>8} {'(b)':>8} {'(c)':>8} {'formula':>8}",
        *resistances,
        "OVER 0 table coupling times length for minimum-width pairs, fF",
        f"{heading} {'(a)':>8} {'(b)':>8}",
        *entries,
    ]
    text = "\n".join(report) + "\n"
    print(text, end="")
    pathlib.Path(arguments.report).write_text(text)


if __name__ == "__main__":
    main()
