#!/usr/bin/env python3
# ============================================================================
# clock_rule_vias.py : via cuts of the routed clock-rule nets
# ============================================================================
"""Count the vias of every net on a clock rule by cut layer and cut count.

The clock rules ask for double-cut vias from Via2 to Via4. A single-cut via
there on a rule net is a miss. Via1 and the cuts to the pads' TopMetal are
counted and reported only.
"""

import argparse
import collections
import pathlib
import re
import sys

RULES = ("clock_wide", "clock_top")
CHECKED = ("Via2", "Via3", "Via4")
CUT_LAYER = re.compile(r"^(Cont|Via\d|TopVia\d)$")


class ViaError(Exception):
    pass


def lef_vias(path):
    """Cut layer and cut count of each fixed via of a LEF."""
    vias = {}
    name, layer, cuts = None, None, collections.Counter()
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) >= 2 and name is None:
            name, layer, cuts = words[1], None, collections.Counter()
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            if cuts:
                cut_layer, count = cuts.most_common(1)[0]
                vias[name] = (cut_layer, count)
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif name and words[0] == "RECT" and layer and CUT_LAYER.match(layer):
            cuts[layer] += 1
    return vias


def def_statements(path, section, required=True):
    """The statements of one DEF section, each joined into one string."""
    inside = False
    statement = []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        if required:
            raise ViaError(f"no {section} section in {path}")
        return
    raise ViaError(f"{section} section of {path} has no end")


def def_vias(path):
    """Cut layer and cut count of each via that the DEF defines."""
    vias = {}
    for statement in def_statements(path, "VIAS", required=False):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = (layers.group(2), count)
            continue
        cuts = collections.Counter(layer for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)
                                   if CUT_LAYER.match(layer))
        if cuts:
            vias[name] = cuts.most_common(1)[0]
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path, action="append")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        for path in [args.def_file, *args.lef]:
            if not path.is_file():
                raise ViaError(f"no file {path}")
        vias = {}
        for lef in args.lef:
            vias.update(lef_vias(lef))
        if not vias:
            raise ViaError("no via with cuts in the LEF files")
        vias.update(def_vias(args.def_file))

        counts = collections.Counter()
        nets = collections.Counter()
        singles = collections.defaultdict(list)
        for statement in def_statements(args.def_file, "NETS"):
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
            if not rule or rule.group(1) not in RULES:
                continue
            name = statement.split()[1]
            routing = statement.split("+ ROUTED", 1)
            if len(routing) < 2:
                # A buffer whose loads were all moved away drives a net of one pin
                if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+", 1)[0])) > 1:
                    raise ViaError(f"rule net {name} has no routed wires")
                continue
            nets[rule.group(1)] += 1
            for token in re.findall(r"\)\s+([A-Za-z]\w*)", routing[1]):
                if token in ("NEW", "MASK", "RECT", "VIRTUAL") or token.startswith("Metal") or token.startswith("TopMetal"):
                    continue
                if token not in vias:
                    raise ViaError(f"via {token} on {name} is defined in neither the LEF nor the DEF")
                cut_layer, cuts = vias[token]
                counts[(rule.group(1), cut_layer, min(cuts, 2))] += 1
                if cut_layer in CHECKED and cuts < 2:
                    singles[name].append(f"{token} ({cut_layer})")
        if not nets:
            raise ViaError(f"no net on {' or '.join(RULES)} in {args.def_file}")
    except ViaError as error:
        print(f"CLOCK RULE VIAS ERROR: {error}")
        return 2

    lines = [f"Vias of the clock-rule nets in {args.def_file}", ""]
    lines.append(f"{'rule':11s} {'nets':>5s} {'cut layer':9s} {'single':>7s} {'double':>7s}")
    for rule in RULES:
        for cut_layer in ("Via1", *CHECKED, "TopVia1"):
            single, double = counts[(rule, cut_layer, 1)], counts[(rule, cut_layer, 2)]
            if single or double:
                lines.append(f"{rule:11s} {nets[rule]:5d} {cut_layer:9s} {single:7d} {double:7d}")
    lines.append("")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for name, found in sorted(singles.items())[:20]:
        print(f"MISS {name}: single-cut {', '.join(found[:4])}")
    total = sum(len(found) for found in singles.values())
    print(f"CLOCK RULE VIAS {'FAIL' if total else 'PASS'}: {total} single-cut vias from Via2 to Via4 "
          f"on {len(singles)} of {sum(nets.values())} rule nets")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
