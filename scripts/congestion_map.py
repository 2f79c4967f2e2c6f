#!/usr/bin/env python3
"""Draw the M6 and M7 usage of a global route as a PNG heat map."""
import argparse
import struct
import sys
import zlib

# Strap shares are those of floorplan_check.rpt for the 291.6 x 182.52 um
# outline. A new grid or outline needs them passed in until they are redone.
parser = argparse.ArgumentParser()
parser.add_argument("guide_path", metavar="GUIDE")
parser.add_argument("out_path", metavar="OUT.png")
parser.add_argument("def_path", metavar="DEF", nargs="?", help="take the die area from this DEF")
parser.add_argument("--m6-share", type=float, default=0.131, help="share of M6 tracks under straps")
parser.add_argument("--m7-share", type=float, default=0.247, help="share of M7 tracks under straps")
arguments = parser.parse_args()
guide_path, out_path = arguments.guide_path, arguments.out_path
bin_size = 2.0
track_pitch = {"M6": 0.064, "M7": 0.064}
strap_share = {"M6": arguments.m6_share, "M7": arguments.m7_share}
dbu = 1000.0

# DIE
# Without a DEF the die is the extent of the guides, which reach the die
# edge because the last gcell of each row takes the remainder.
die = None
if arguments.def_path:
    try:
        with open(arguments.def_path) as layout:
            for line in layout:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    points = [float(value) for value in fields[1:] if value not in ("(", ")", ";")]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                    break
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"congestion_map: cannot read the die area of {arguments.def_path}: {error}")
    if die is None:
        sys.exit(f"congestion_map: {arguments.def_path} has no DIEAREA")

# GUIDE USAGE
# Each net counts once in every bin that its guides cover on a layer.
guides = []
extent = None
with open(guide_path) as guide_file:
    for line in guide_file:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            guides.append(None)
            continue
        if len(fields) != 5:
            continue
        box = tuple(int(value) for value in fields[:4])
        extent = box if extent is None else (min(extent[0], box[0]), min(extent[1], box[1]),
                                             max(extent[2], box[2]), max(extent[3], box[3]))
        if fields[4] in track_pitch:
            guides.append((box, fields[4]))
if die is None:
    if extent is None:
        sys.exit(f"congestion_map: no guides in {guide_path}")
    die = extent
die_x, die_y = die[0] / dbu, die[1] / dbu
die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
columns = int(die_width / bin_size) + 1
rows = int(die_height / bin_size) + 1

usage = {layer: [[0.0] * columns for _ in range(rows)] for layer in track_pitch}
covered = set()
for guide in guides:
    if guide is None:
        covered = set()
        continue
    box, layer = guide
    x1, x2 = (value / dbu - die_x for value in box[0::2])
    y1, y2 = (value / dbu - die_y for value in box[1::2])
    for row in range(max(0, int(y1 / bin_size)), min(rows, int((y2 - 0.001) / bin_size) + 1)):
        for column in range(max(0, int(x1 / bin_size)), min(columns, int((x2 - 0.001) / bin_size) + 1)):
            if (layer, row, column) not in covered:
                covered.add((layer, row, column))
                usage[layer][row][column] += 1.0

# PICTURE
# Each bin shows the worse of M6 and M7, as used tracks over the tracks that
# the straps leave: blue is empty, green half full, red full or over.
scale = 3
capacity = {layer: bin_size / track_pitch[layer] * (1 - strap_share[layer]) for layer in track_pitch}
pixels = bytearray()
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        load = max(usage[layer][row][column] / capacity[layer] for layer in usage)
        load = min(load, 1.0)
        red = int(255 * min(1.0, 2 * load))
        green = int(255 * min(1.0, 2 * (1 - load)))
        blue = int(255 * max(0.0, 1 - 4 * load))
        line += bytes((red, green, blue)) * scale
    for _ in range(scale):
        pixels += b"\x00" + line

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(out_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    picture.write(chunk(b"IEND", b""))

peak = {layer: max(max(row) for row in usage[layer]) / capacity[layer] for layer in usage}
print("peak bin usage: " + ", ".join(f"{layer} {100 * value:.0f}%" for layer, value in peak.items()))
