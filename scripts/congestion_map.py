#!/usr/bin/env python3
"""Draw the M6 and M7 usage of a global route as a PNG heat map."""
import struct
import sys
import zlib

guide_path, out_path = sys.argv[1], sys.argv[2]
die_width, die_height = 311.904, 194.94
bin_size = 2.0
track_pitch = {"M6": 0.064, "M7": 0.064}
strap_share = {"M6": 0.13, "M7": 0.22}
columns = int(die_width / bin_size) + 1
rows = int(die_height / bin_size) + 1
dbu = 1000.0

# GUIDE USAGE
# Each net counts once in every bin that its guides cover on a layer.
usage = {layer: [[0.0] * columns for _ in range(rows)] for layer in track_pitch}
covered = set()
with open(guide_path) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            covered = set()
            continue
        if len(fields) != 5 or fields[4] not in usage:
            continue
        x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
        layer = fields[4]
        for row in range(int(y1 / bin_size), min(rows, int((y2 - 0.001) / bin_size) + 1)):
            for column in range(int(x1 / bin_size), min(columns, int((x2 - 0.001) / bin_size) + 1)):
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
