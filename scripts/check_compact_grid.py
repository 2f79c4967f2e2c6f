#!/usr/bin/env python3
# usage: check_compact_grid.py DEF FLOW_CONFIG
import os
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M6|M7)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)\s*;?\s*$")
TRACKS = re.compile(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)")
EDGE_DISTANCE = 4.0
failures = 0


def report(passed, text):
    global failures
    print(f"ok   {text}" if passed else f"FAIL {text}")
    failures += not passed


def stop(text):
    print(f"FAIL {text}")
    print("compact grid check: could not run")
    sys.exit(1)


if len(sys.argv) != 3:
    sys.exit("usage: check_compact_grid.py DEF FLOW_CONFIG")
def_file, config_file = sys.argv[1:]

# FLOW SETTINGS
# The stack LEF is found as the flow finds it, from TECH_LEF and KIT_DIR.
settings = {"PROJECT_ROOT": os.path.dirname(os.path.dirname(os.path.abspath(__file__)))}
with open(config_file) as handle:
    for line in handle:
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and match.group(1) != "PROJECT_ROOT":
            settings[match.group(1)] = match.group(2)
for name in ("CORE_AREA", "STRAP_SHARE_M6_MAX", "STRAP_SHARE_M7_MAX", "CORE_M7_STRAPS", "TECH_LEF"):
    if name not in settings:
        stop(f"no {name} in {config_file}")
stack_lef = settings["TECH_LEF"]
while "$(" in stack_lef:
    expanded = re.sub(r"\$\((\w+)\)", lambda match: settings.get(match.group(1), "$?"), stack_lef)
    if "$?" in expanded or expanded == stack_lef:
        stop(f"cannot expand TECH_LEF {settings['TECH_LEF']}")
    stack_lef = expanded
if not os.path.exists(stack_lef):
    stop(f"no stack LEF {stack_lef}")
straps_wanted = int(settings["CORE_M7_STRAPS"])

# LAYER RULES
rules = {}
layer = None
with open(stack_lef) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            rules[layer] = {"spacing": []}
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["DIRECTION"]:
            rules[layer]["direction"] = words[1]
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
            rules[layer]["width"] = float(words[1])
        elif layer and re.match(r"\s*WIDTH\s+[\d.]+\s+[\d.]+", line):
            rules[layer]["spacing"].append((float(words[1]), float(words[2])))
for layer in ("M6", "M7"):
    if not {"width", "direction"} <= set(rules.get(layer, {})) or not rules[layer]["spacing"]:
        stop(f"no width, direction or spacing table for {layer} in {stack_lef}")


def spacing(layer, width):
    return max((entry for entry in rules[layer]["spacing"] if entry[0] <= width), default=rules[layer]["spacing"][0])[1]


# DEF
units = None
die = None
tracks = {}
straps = []
net = None
section = None
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("TRACKS "):
            match = TRACKS.match(line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks[layer, axis] = [int(start) + index * int(step) for index in range(int(count))]
        elif line.startswith("SPECIALNETS"):
            section = "SPECIALNETS"
        elif line.startswith("END SPECIALNETS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = STRIPE.search(line)
            if match:
                layer, width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                straps.append((net, layer, int(width), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
if units is None or die is None or len(die) != 4:
    stop(f"no units or die area in {def_file}")
if section is None:
    stop(f"no SPECIALNETS in {def_file}")
core = [round(float(value) * units) for value in settings["CORE_AREA"].split()]

# STRAP TRACK SHARE
# A track is taken when a minimum-width signal wire on it would come closer
# to a strap than the spacing that the strap's width asks for. Tracks and
# straps count inside the core, as the floorplan report counts them.
for layer in ("M6", "M7"):
    vertical = rules[layer]["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    low, high = (core[0], core[2]) if vertical else (core[1], core[3])
    along_low, along_high = (core[1], core[3]) if vertical else (core[0], core[2])
    positions = [track for track in tracks.get((layer, axis), []) if low <= track <= high]
    bands = []
    for net, strap_layer, width, lx, ly, ux, uy in straps:
        start, end = (ly, uy) if vertical else (lx, ux)
        if strap_layer != layer or end <= along_low or start >= along_high:
            continue
        centre = lx if vertical else ly
        reach = width / 2 + spacing(layer, width / units) * units + rules[layer]["width"] * units / 2
        bands.append((centre - reach, centre + reach))
    if not positions or not bands:
        report(False, f"no {layer} tracks or straps inside the core")
        continue
    bands.sort()
    taken = 0
    for position in positions:
        taken += any(band_low < position < band_high for band_low, band_high in bands)
    share = 100.0 * taken / len(positions)
    limit = float(settings[f"STRAP_SHARE_{layer}_MAX"])
    report(share <= limit, f"{layer} straps take {taken} of {len(positions)} tracks in the core ({share:.1f} %, at most {limit:g} %)")

# M7 STRAPS
# A strap may come in pieces, which must join from the south to the north
# die edge.
core_lx, core_ux = core[0] / units, core[2] / units
for rail in ("VDD", "VSS"):
    pieces = {}
    for net, layer, width, lx, ly, ux, uy in straps:
        if net == rail and layer == "M7":
            pieces.setdefault(lx, []).append((ly, uy))
    if not pieces:
        report(False, f"no M7 strap of {rail}")
        continue
    short = []
    for x, spans in pieces.items():
        reached = die[1]
        for start, end in sorted(spans):
            if start > reached:
                break
            reached = max(reached, end)
        if reached < die[3] or min(spans)[0] > die[1]:
            short.append(x / units)
    report(len(pieces) == straps_wanted, f"{rail} has {len(pieces)} M7 straps, CORE_M7_STRAPS {straps_wanted}")
    report(not short, f"{rail} M7 straps run from the south to the north die edge"
           + (f", except at x {', '.join(f'{x:.3f}' for x in sorted(short))}" if short else ""))
    west = min(pieces) / units - core_lx
    east = core_ux - max(pieces) / units
    report(west <= EDGE_DISTANCE and east <= EDGE_DISTANCE,
           f"{rail} outer M7 straps stand {west:.3f} um inside the west and {east:.3f} um inside the east core edge "
           f"(centres, at most {EDGE_DISTANCE:g})")

print("compact grid check: passed" if not failures else f"compact grid check: {failures} failures")
sys.exit(1 if failures else 0)
