#!/usr/bin/env python3
# ============================================================================
# compare_rcx_rules.py : coupling coefficients of two OpenRCX rule files
# ============================================================================
"""Prints, for each routing layer over substrate, the same-layer coupling
capacitance per micron that two OpenRCX rule files give a minimum-width wire
at each spacing, beside the sidewall capacitance of the kit's magic
extraction deck, sidecap / (spacing + offset), for one of its variants.

    compare_rcx_rules.py --signoff RULES --magic-rules RULES --magic-tech TECH [--variant nominal|high]

The sign-off rules are the flow scripts' pattern rules, which sign-off's
extraction reads; the magic rules are the kit's OpenRCX files derived from
the magic deck. A spacing at which the magic rules give no coupling is
printed but left out of the ratio's range. The report changes nothing and judges nothing. It exits
with 2 when a file is missing or a table or layer cannot be read.
"""

import argparse
import re
import sys

LAYERS = {2: "metal2", 3: "metal3", 4: "metal4", 5: "metal5"}
VARIANT_HEADER = {"nominal": "variants ()", "high": "variants (hrhc),(lrhc)"}


def fail(message):
    print(f"RCX RULES ERROR: {message}")
    sys.exit(2)


def over_substrate(path):
    """{layer: [(spacing, coupling fF/um)]} from each 'Metal N OVER 0' table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tables = {}
    index = 0
    while index < len(lines):
        match = re.fullmatch(r"Metal (\d+) OVER 0", lines[index].strip())
        index += 1
        if not match or int(match.group(1)) not in LAYERS:
            continue
        header = re.fullmatch(r"DIST count (\d+) width (\S+)", lines[index].strip())
        if not header:
            fail(f"{path}: no DIST line after Metal {match.group(1)} OVER 0")
        rows = []
        for line in lines[index + 1:index + 1 + int(header.group(1))]:
            words = line.split()
            if len(words) != 4:
                fail(f"{path}: cannot read '{line}'")
            # spacing in um, coupling in pF per um
            rows.append((float(words[0]), float(words[1]) * 1e3))
        tables[int(match.group(1))] = rows
    missing = sorted(set(LAYERS) - set(tables))
    if missing:
        fail(f"{path}: no OVER 0 table for Metal{missing}")
    return tables


def magic_sidewall(path, variant):
    """{layer: (sidecap aF/um, offset um)} from the variant's section."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = [i for i, line in enumerate(lines) if line.strip() == VARIANT_HEADER[variant]]
    if not start:
        fail(f"{path}: no section '{VARIANT_HEADER[variant]}'")
    sidewalls = {}
    for line in lines[start[0] + 1:]:
        if line.strip().startswith("variants"):
            break
        words = line.split()
        if len(words) == 5 and words[0] == "defaultsidewall":
            for number, name in LAYERS.items():
                if words[2] == name:
                    sidewalls[number] = (float(words[3]), float(words[4]))
    missing = sorted(set(LAYERS) - set(sidewalls))
    if missing:
        fail(f"{path}: no defaultsidewall for Metal{missing} in '{VARIANT_HEADER[variant]}'")
    return sidewalls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--magic-rules", required=True)
    parser.add_argument("--magic-tech", required=True)
    parser.add_argument("--variant", choices=sorted(VARIANT_HEADER), default="nominal")
    arguments = parser.parse_args()

    signoff = over_substrate(arguments.signoff)
    magic = over_substrate(arguments.magic_rules)
    sidewall = magic_sidewall(arguments.magic_tech, arguments.variant)

    print(f"coupling to one neighbour, fF/um; magic deck variant {arguments.variant}")
    print(f"{'layer':<7} {'spacing':>8} {'sign-off':>9} {'magic rules':>12} {'magic deck':>11} {'rules/deck':>11}")
    for layer in sorted(LAYERS):
        cap, offset = sidewall[layer]
        ratios = []
        for (spacing, coupling_a), (spacing_b, coupling_b) in zip(signoff[layer], magic[layer]):
            if abs(spacing - spacing_b) > 1e-6:
                fail(f"Metal{layer}: spacing {spacing} against {spacing_b}")
            deck = cap / (spacing + offset) * 1e-3
            ratio = coupling_b / deck
            if coupling_b > 0:
                ratios.append(ratio)
            print(f"Metal{layer:<2} {spacing:8.3f} {coupling_a:9.4f} {coupling_b:12.4f} {deck:11.4f} {ratio:11.2f}")
        if not ratios:
            fail(f"Metal{layer}: the magic rules give no coupling at any spacing")
        coupled = sum(1 for _, coupling in signoff[layer] if coupling > 0)
        print(f"rcx_rules Metal{layer}: magic rules over magic deck {min(ratios):.2f} to {max(ratios):.2f} "
              f"at the {len(ratios)} spacings with coupling; sign-off's rules couple at {coupled} of {len(signoff[layer])}")


if __name__ == "__main__":
    main()
