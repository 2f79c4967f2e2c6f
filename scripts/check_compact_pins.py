#!/usr/bin/env python3
# usage: check_compact_pins.py DEF REFERENCE_DEF
import glob
import re
import sys

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
COMPONENT = re.compile(r"\s*- (\S+) (fakeram\S+)(?: \+ \w+(?: \w+)?)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
TRACKS = re.compile(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)")
# DEF orientations as maps of a shape's offset (x, y)
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
failures = 0


def report(passed, text):
    global failures
    print(f"ok   {text}" if passed else f"FAIL {text}")
    failures += not passed


def stop(text):
    print(f"FAIL {text}")
    print("compact pin check: could not run")
    sys.exit(1)


def side_of(box, die):
    lx, ly, ux, uy = box
    for side, touches in (("west", lx == die[0]), ("east", ux == die[2]), ("north", uy == die[3]), ("south", ly == die[1])):
        if touches:
            return side
    return None


def read_def(path):
    units = None
    die = None
    tracks = {}
    pins = {}
    macros = []
    block = None
    section = None

    def finish(block):
        text = " ".join(block)
        name = text.split()[1]
        if "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text):
            return
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not direction or not layer or not place or place.group(3) not in TURNS:
            stop(f"pin {name} of {path} has no direction, shape or placement")
        x, y = int(place.group(1)), int(place.group(2))
        corners = [TURNS[place.group(3)](int(layer.group(2 + 2 * index)), int(layer.group(3 + 2 * index))) for index in (0, 1)]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins[name] = {"direction": direction.group(1), "layer": layer.group(1), "x": x, "y": y, "box": box}

    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("TRACKS "):
                match = TRACKS.match(line)
                if match:
                    tracks[match.group(5), match.group(1)] = int(match.group(4))
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("PINS "):
                section = "PINS"
            elif line.startswith("END PINS"):
                if block:
                    finish(block)
                break
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    macros.append(match.groups())
            elif section == "PINS":
                if line.lstrip().startswith("- "):
                    if block:
                        finish(block)
                    block = []
                if block is not None:
                    block.append(line.strip())
    if units is None or die is None or len(die) != 4 or not pins:
        stop(f"no units, die area or signal pins in {path}")
    return units, die, tracks, pins, macros


if len(sys.argv) != 3:
    sys.exit("usage: check_compact_pins.py DEF REFERENCE_DEF")
units, die, tracks, pins, macros = read_def(sys.argv[1])
ref_units, ref_die, _, reference, _ = read_def(sys.argv[2])
if units != ref_units:
    stop(f"DEF units {units} and {ref_units} differ")

# NAMES AND DIRECTIONS
missing = sorted(set(reference) - set(pins))
extra = sorted(set(pins) - set(reference))
turned = sorted(name for name in set(pins) & set(reference) if pins[name]["direction"] != reference[name]["direction"])
report(not missing and not extra and not turned,
       f"{len(pins)} signal pins against {len(reference)} in the reference, {len(missing)} missing, {len(extra)} added, "
       f"{len(turned)} of another direction" + (f" (first {(missing + extra + turned)[0]})" if missing or extra or turned else ""))
common = sorted(set(pins) & set(reference))

# SIDES AND BOUNDARY
for name, pin in pins.items():
    pin["side"] = side_of(pin["box"], die)
for name, pin in reference.items():
    pin["side"] = side_of(pin["box"], ref_die)
off = sorted(name for name in pins if pins[name]["side"] is None)
report(not off, "every pin touches the die boundary" if not off else f"{len(off)} pins off the die boundary (first {off[0]})")
moved = sorted(name for name in common if pins[name]["side"] != reference[name]["side"])
report(not moved, "every pin on the same side as in the reference" if not moved else
       f"{len(moved)} pins on another side (first {moved[0]}, {pins[moved[0]]['side']} against {reference[moved[0]]['side']})")

# WEST AND EAST EDGES
for side in ("west", "east"):
    names = [name for name in common if reference[name]["side"] == side and pins[name]["side"] == side]
    height = [name for name in names if pins[name]["y"] != reference[name]["y"]]
    layer = [name for name in names if pins[name]["layer"] != reference[name]["layer"]]
    report(not height, f"{len(names)} {side} pins at the reference's heights" if not height else
           f"{len(height)} {side} pins off the reference's heights (first {height[0]} at "
           f"{pins[height[0]]['y'] / units:.3f} against {reference[height[0]]['y'] / units:.3f} um)")
    report(not layer, f"{side} pins on the reference's layers" if not layer else
           f"{len(layer)} {side} pins on other layers (first {layer[0]})")
    order = sorted(names, key=lambda name: pins[name]["y"])
    ref_order = sorted(names, key=lambda name: reference[name]["y"])
    report(order == ref_order, f"{side} pins in the reference's order" if order == ref_order else
           f"{side} pins out of the reference's order (first {next(a for a, b in zip(order, ref_order) if a != b)})")

# NORTH EDGE
names = [name for name in common if reference[name]["side"] == "north" and pins[name]["side"] == "north"]
layer = [name for name in names if pins[name]["layer"] != reference[name]["layer"]]
report(not layer, f"{len(names)} north pins on the reference's layers" if not layer else
       f"{len(layer)} north pins on other layers (first {layer[0]})")
order = sorted(names, key=lambda name: pins[name]["x"])
ref_order = sorted(names, key=lambda name: reference[name]["x"])
report(order == ref_order, "north pins in the reference's order" if order == ref_order else
       f"north pins out of the reference's order (first {next(a for a, b in zip(order, ref_order) if a != b)})")

sizes = {}
for lef in glob.glob(f"{LEF_DIR}/fakeram*.lef"):
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (round(float(words[1]) * units), round(float(words[3]) * units))
                master = None
north_end = None
for name, master, x, y, orient in macros:
    if master not in sizes:
        stop(f"no LEF size for {master} ({name})")
    width, height = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
    if int(y) + height / 2 > (die[1] + die[3]) / 2:
        north_end = max(north_end or 0, int(x) + width)
if north_end is None:
    stop(f"no north-row macro in {sys.argv[1]}")
over = [name for name in names if pins[name]["box"][0] < north_end]
report(not over, f"north pins east of the last north-row macro ({north_end / units:.3f} um)" if not over else
       f"{len(over)} north pins west of the last north-row macro's east edge {north_end / units:.3f} um (first {over[0]})")

# PIN SPACING
# Pins on one layer and edge keep two of that layer's tracks between centres.
for side in ("west", "east", "north", "south"):
    axis, key = ("Y", "y") if side in ("west", "east") else ("X", "x")
    for layer in sorted({pin["layer"] for pin in pins.values() if pin["side"] == side}):
        group = sorted((pin[key], name) for name, pin in pins.items() if pin["side"] == side and pin["layer"] == layer)
        if (layer, axis) not in tracks:
            report(False, f"no {layer} tracks along {axis} for the {side} pins")
            continue
        least = 2 * tracks[layer, axis]
        close = [(a[1], b[1], b[0] - a[0]) for a, b in zip(group, group[1:]) if b[0] - a[0] < least]
        report(not close, f"{len(group)} {side} pins on {layer} at least {least / units:.3f} um apart" if not close else
               f"{len(close)} {side} pin pairs on {layer} closer than {least / units:.3f} um "
               f"(first {close[0][0]} and {close[0][1]}, {close[0][2] / units:.3f} um)")

print("compact pin check: passed" if not failures else f"compact pin check: {failures} failures")
sys.exit(1 if failures else 0)
