#!/usr/bin/env python3
# ============================================================================
# two_wires_clock_rule.py : wire pairs under the clock routing rule
# ============================================================================

# Writes a DEF of 100 um pairs on each clock layer: two minimum-width wires
# at minimum spacing, and on Metal3 to Metal5 a victim on each clock rule
# (top: 0.20 um wide, the second track free; wide: 0.40 um, the third track
# free) with a minimum-width neighbour at the rule's spacing. Metal2 keeps
# the default rule in both. Victims carry their rule as a DEF non-default
# rule, so every extractor sees the width that routing would draw.

import re
import sys

MINIMUM_WIDTH   = 0.20
MINIMUM_SPACING = 0.21
LENGTH          = 100.0
PITCH           = 20.0
SCALE           = 1000

DIRECTION = {"Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical", "Metal5": "horizontal"}

# rule: layer -> width, spacing (um), as the flow's clock rules give them
RULES = {
    "clock_top": {"Metal2": (0.20, 0.21), "Metal3": (0.20, 0.62), "Metal4": (0.20, 0.74), "Metal5": (0.20, 0.62)},
    "clock_wide": {"Metal2": (0.20, 0.21), "Metal3": (0.40, 0.94), "Metal4": (0.40, 1.12), "Metal5": (0.40, 0.94)},
}

if len(sys.argv) != 3:
    sys.exit("usage: two_wires_clock_rule.py TECH_LEF DEF")
tech_lef, output = sys.argv[1:]


def dbu(value):
    return int(round(value * SCALE))


# Pair geometry
# Horizontal pairs stack up the west column, vertical pairs run across the
# east row, each pair PITCH from the next and 30 um clear of the other group.
pairs = []
column = {"horizontal": 0, "vertical": 0}
for layer, direction in DIRECTION.items():
    cases = [("minimum", MINIMUM_WIDTH, MINIMUM_SPACING, None)]
    if layer != "Metal2":
        cases += [(rule, *RULES[rule][layer], rule) for rule in RULES]
    for case, victim_width, gap, rule in cases:
        slot = column[direction]
        column[direction] += 1
        victim_centre = (20.0 if direction == "horizontal" else 140.0) + PITCH * slot
        neighbour_centre = victim_centre + victim_width / 2 + gap + MINIMUM_WIDTH / 2
        name = f"{layer.lower()}_{case}"
        pairs.append((f"{name}_victim", layer, direction, victim_centre, victim_width, rule))
        pairs.append((f"{name}_neighbour", layer, direction, neighbour_centre, MINIMUM_WIDTH, None))

width_x = 140.0 + PITCH * column["vertical"] + 20.0
width_y = 20.0 + PITCH * column["horizontal"] + 20.0

# Pins and nets
pins, nets = [], []
for name, layer, direction, centre, width, rule in pairs:
    half = dbu(width / 2)
    ends = []
    for end, along in (("in", 10.1), ("out", LENGTH + 9.9)):
        if direction == "horizontal":
            shape, place = f"( -100 -{half} ) ( 100 {half} )", f"( {dbu(along)} {dbu(centre)} )"
        else:
            shape, place = f"( -{half} -100 ) ( {half} 100 )", f"( {dbu(centre)} {dbu(along)} )"
        pins.append(f"- {name}_{end} + NET {name} + DIRECTION {'INPUT' if end == 'in' else 'OUTPUT'} "
                    f"+ USE SIGNAL\n  + LAYER {layer} {shape} + PLACED {place} N ;")
        ends.append(f"( PIN {name}_{end} )")
    if direction == "horizontal":
        route = f"( {dbu(10.0)} {dbu(centre)} 0 ) ( {dbu(10.0 + LENGTH)} * 0 )"
    else:
        route = f"( {dbu(centre)} {dbu(10.0)} 0 ) ( * {dbu(10.0 + LENGTH)} 0 )"
    nondefault = f" + NONDEFAULTRULE {rule}" if rule else ""
    nets.append(f"- {name} {' '.join(ends)}{nondefault} + USE SIGNAL\n  + ROUTED {layer} {route} ;")

# Rule layers
# The DEF reader wants a rule to name every routing layer, so the layers
# the clock does not use keep the LEF's own width and spacing.
lef_layers = {}
for layer, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", open(tech_lef).read(), re.S | re.M):
    if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
        continue
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    spacing = re.search(r"^\s*(?:SPACING|WIDTH 0\.00)\s+([\d.]+)", body, re.M)
    if not width or not spacing:
        sys.exit(f"{tech_lef}: no width or spacing for {layer}")
    lef_layers[layer] = (float(width.group(1)), float(spacing.group(1)))
missing = set(DIRECTION) - set(lef_layers)
if missing:
    sys.exit(f"{tech_lef}: no routing layer {sorted(missing)}")
rule_text = []
for rule, layers in RULES.items():
    rule_text.append(f"- {rule}")
    for layer, (lef_width, lef_spacing) in lef_layers.items():
        width, spacing = layers.get(layer, (lef_width, lef_spacing))
        rule_text.append(f"  + LAYER {layer} WIDTH {dbu(width)} SPACING {dbu(spacing)}")
    rule_text.append("  ;")
rule_text = "\n".join(rule_text)

text = f"""# Written by tests/cases/two_wires_clock_rule.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN two_wires_clock_rule ;
UNITS DISTANCE MICRONS {SCALE} ;
DIEAREA ( 0 0 ) ( {dbu(width_x)} {dbu(width_y)} ) ;

NONDEFAULTRULES {len(RULES)} ;
{rule_text}
END NONDEFAULTRULES

PINS {len(pins)} ;
{chr(10).join(pins)}
END PINS

NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS

END DESIGN
"""
with open(output, "w") as stream:
    stream.write(text)
