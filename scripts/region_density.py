#!/usr/bin/env python3
"""Placed cell area of each macro-free region of a layout against the placement density.

usage: region_density.py PLACED_DEF FLOW_CONFIG
"""
import glob
import re
import sys

def_path, config_path = sys.argv[1:3]

settings = {}
with open(config_path) as handle:
    for line in handle:
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
density = float(settings["PLACE_DENSITY"])
output_width = float(settings.get("OUTPUT_WIDTH", "0"))
core = [float(value) for value in settings["CORE_AREA"].split()]

# CELL SIZES
sizes = {}
for lef in glob.glob("/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef") + \
        glob.glob("/opt/orfs/flow/platforms/asap7/lef/fakeram*.lef"):
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
macros = []
cells = []
for name, master, x, y, orient in re.findall(
        r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    x, y = int(x) / dbu, int(y) / dbu
    if master.startswith("fakeram"):
        macros.append((x, y, x + width, y + height))
    elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        cells.append((x + width / 2, y + height / 2, width * height))
if not macros or not cells:
    sys.exit(f"region_density: no macros or no cells in {def_path}")

# REGIONS
# Each row is cut at its macros' edges; the band lies between the rows. The
# north row's free part is split at the output stage's width from the east
# core edge.
core_lx, core_ly, core_ux, core_uy = core
middle = (core_ly + core_uy) / 2
south = [box for box in macros if box[1] < middle]
north = [box for box in macros if box[1] >= middle]
south_top = max(box[3] for box in south)
north_bottom = min(box[1] for box in north)


def free_spans(boxes):
    edges = sorted((box[0], box[2]) for box in boxes)
    spans = []
    x = core_lx
    for low, high in edges:
        if low - x > 1.0:
            spans.append((x, low))
        x = max(x, high)
    if core_ux - x > 1.0:
        spans.append((x, core_ux))
    return spans


regions = []
for low, high in free_spans(south):
    regions.append((f"south {low:6.1f}-{high:6.1f}", low, core_ly, high, south_top))
regions.append(("centre band", core_lx, south_top, core_ux, north_bottom))
for low, high in free_spans(north):
    if output_width and high >= core_ux - 0.01 and high - low > output_width:
        regions.append((f"north {low:6.1f}-{core_ux - output_width:6.1f}", low, north_bottom, core_ux - output_width, core_uy))
        regions.append((f"output {core_ux - output_width:5.1f}-{core_ux:6.1f}", core_ux - output_width, north_bottom, core_ux, core_uy))
    else:
        regions.append((f"north {low:6.1f}-{high:6.1f}", low, north_bottom, high, core_uy))

print(f"{'region':22s} {'area um2':>9s} {'cells um2':>9s} {'density':>8s}  (placement density {density:.2f})")
placed = 0.0
for name, lx, ly, ux, uy in regions:
    area = (ux - lx) * (uy - ly)
    taken = sum(cell_area for cx, cy, cell_area in cells if lx <= cx < ux and ly <= cy < uy)
    placed += taken
    flag = "  over" if taken / area > density else ""
    print(f"{name:22s} {area:9.0f} {taken:9.0f} {taken / area:8.2f}{flag}")
total = sum(cell_area for _, _, cell_area in cells)
print(f"{'all regions':22s} {'':9s} {placed:9.0f} of {total:.0f} um2 of cells")
