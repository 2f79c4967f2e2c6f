#!/usr/bin/env python3
"""Draw a placed or routed DEF as a small PNG, with cells coloured by RTL unit,
or with --by-flavour by threshold-voltage flavour."""
import os
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"layout_picture: {message}")


arguments = sys.argv[1:]
by_flavour = bool(arguments) and arguments[-1] == "--by-flavour"
if by_flavour:
    arguments = arguments[:-1]
if len(arguments) not in (2, 3):
    fail("usage: layout_picture.py DEF OUT.png [WIDTH] [--by-flavour]")
def_path, out_path = arguments[0], arguments[1]
try:
    width = int(arguments[2]) if len(arguments) == 3 else 800
except ValueError:
    fail(f"width {arguments[2]!r} is not a number")
if not 100 <= width <= 4000:
    fail(f"width {width} is outside 100 to 4000 pixels")
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
cell_lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef"]

# PALETTE
# Units in pipeline order. The reset synchronizers share one colour, as
# they hold a handful of cells each.
units = [
    (("u_intake",), "u_intake", "olive", "#9a9d00"),
    (("u_half_lines",), "u_half_lines", "teal", "#00897b"),
    (("u_fine_lines",), "u_fine_lines", "gold", "#ffc400"),
    (("u_census5",), "u_census5", "light green", "#8bd36a"),
    (("u_census7",), "u_census7", "pink", "#f06fb4"),
    (("u_coarse_cost",), "u_coarse_cost", "purple", "#8e5fc9"),
    (("u_coarse_box",), "u_coarse_box", "green", "#1e9e3a"),
    (("u_coarse_rows",), "u_coarse_rows", "maroon", "#8b1a3a"),
    (("u_fine_cost",), "u_fine_cost", "orange", "#ff7f0e"),
    (("u_sgm",), "u_sgm", "blue", "#2a6fdb"),
    (("u_select",), "u_select", "cyan", "#19c3e0"),
    (("u_filter",), "u_filter", "brown", "#9c5b3c"),
    (("u_output",), "u_output", "red", "#e0302b"),
    (("u_regs",), "u_regs", "lavender", "#b9a3f0"),
    (("u_apb_bridge",), "u_apb_bridge", "navy", "#283593"),
    (("u_core_reset", "u_apb_reset_sync", "u_fr_reset_sync", "u_hr_reset_sync", "u_out_reset_sync"),
     "u_core_reset, u_*_reset_sync", "black", "#111111"),
]
other_unit = ("other units", "magenta", "#ff00ff")
top_level = ("top level and flow buffers", "grey", "#a8a8a8")
if by_flavour:
    units = [
        (("L",), "LVT cells", "blue", "#2a6fdb"),
        (("SL",), "SLVT cells", "red", "#e0302b"),
        (("R",), "RVT cells", "green", "#1e9e3a"),
    ]
    other_unit = ("other flavours", "magenta", "#ff00ff")
    top_level = ("cells without a flavour", "grey", "#a8a8a8")
flavour_of = re.compile(r"_ASAP7_75t_(L|SL|R)$")
pin_groups = [
    (r"(fr|hr)_", "pixel inputs (fr_*, hr_*)", "green", "#13a538"),
    (r"out_", "output stream (out_*)", "red", "#e0302b"),
    (r"apb_", "APB (apb_*)", "blue", "#2a6fdb"),
    (r"(clk|pclk|rst_n|presetn)$", "clocks and resets", "orange", "#ff8c00"),
    (r"scan_", "scan (scan_*)", "purple", "#8e24aa"),
]
other_pin = ("other pins", "grey", "#7a7a7a")
paper = "#ffffff"
die_ring = "#e9e9ea"
die_edge = "#303030"
core_edge = "#8c8c8c"
macro_fill = "#3a3f47"
macro_edge = "#f2f2f2"


def rgb(hex_colour):
    return tuple(int(hex_colour[index:index + 2], 16) for index in (1, 3, 5))


# LEF
masters = {}
sites = {}


def read_lef(path):
    name = kind = None
    size = None
    try:
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) == 2 and name is None:
                    name, kind, size, category = fields[1], fields[0], None, ""
                elif name and fields[0] == "CLASS" and not category:
                    category = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    size = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    if size and kind == "MACRO":
                        masters[name] = (size, category)
                    elif size:
                        sites[name] = size
                    name = None
    except (OSError, ValueError) as error:
        fail(f"cannot read LEF {path}: {error}")


for lef_name in cell_lefs:
    read_lef(os.path.join(lef_dir, lef_name))

# DEF
# Only DIEAREA, ROW, COMPONENTS and PINS are read. Statements in the two
# sections can span lines, so they are gathered up to their semicolon.
if not os.path.isfile(def_path):
    fail(f"DEF {def_path} not found")
dbu = None
die = None
rows = []
components = []
pins = []
section = None
statement = []
number = 0
try:
    with open(def_path, errors="replace") as layout:
        for number, line in enumerate(layout, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if section:
                if head == "END" and len(fields) > 1 and fields[1] == section:
                    section = None
                    continue
                statement += fields
                if statement[-1].endswith(";"):
                    (components if section == "COMPONENTS" else pins).append(statement)
                    statement = []
                continue
            if head == "UNITS":
                dbu = float(fields[3])
            elif head == "DIEAREA":
                points = [float(value) for value in fields[1:] if value not in ("(", ")", ";")]
                if len(points) < 4 or len(points) % 2:
                    raise ValueError
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif head == "ROW":
                rows.append((fields[2], float(fields[3]), float(fields[4]),
                             int(fields[7]), int(fields[9]), float(fields[11]), float(fields[12])))
            elif head in ("COMPONENTS", "PINS"):
                section = head
except (OSError, UnicodeError) as error:
    fail(f"cannot read DEF {def_path}: {error}")
except (ValueError, IndexError):
    fail(f"cannot parse DEF {def_path} at line {number}")
if dbu is None or die is None or die[2] <= die[0] or die[3] <= die[1]:
    fail(f"{def_path} has no UNITS or DIEAREA, so it is not a DEF")
if section:
    fail(f"{def_path} ends inside its {section} section")
if not components:
    fail(f"{def_path} has no COMPONENTS")

for master in {fields[2] for fields in components if len(fields) > 2} - set(masters):
    candidate = os.path.join(lef_dir, master + ".lef")
    if os.path.isfile(candidate):
        read_lef(candidate)


def location(fields):
    for index, field in enumerate(fields):
        if field in ("PLACED", "FIXED", "COVER") and fields[index + 1] == "(":
            return float(fields[index + 2]), float(fields[index + 3]), fields[index + 5].rstrip(";")
    return None


# CLASSIFICATION
unit_of = {}
for index, (prefixes, *_) in enumerate(units):
    for prefix in prefixes:
        unit_of[prefix] = index
other_index = len(units)
top_index = len(units) + 1
leading = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)[./]")
skipped_classes = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")

macros = []
cells = []
missing = set()
try:
    for fields in components:
        name, master = fields[1], fields[2]
        place = location(fields)
        if place is None:
            continue
        if master not in masters:
            missing.add(master)
            continue
        (size_x, size_y), category = masters[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (x / dbu, y / dbu, x / dbu + size_x, y / dbu + size_y)
        if category.startswith("BLOCK"):
            macros.append((name, box))
            continue
        if category.startswith(skipped_classes):
            continue
        match = flavour_of.search(master) if by_flavour else leading.match(name)
        group = top_index if match is None else unit_of.get(match.group(1), other_index)
        cells.append((group, box))
except (ValueError, IndexError):
    fail(f"cannot parse a component of {def_path}")
if missing:
    print(f"layout_picture: no LEF for {len(missing)} masters, e.g. {sorted(missing)[0]}", file=sys.stderr)
if not macros:
    fail(f"no placed macro in {def_path}")
if not cells:
    fail(f"no placed standard cell in {def_path}")

placed_pins = []
for fields in pins:
    text = " ".join(fields)
    if "USE POWER" in text or "USE GROUND" in text:
        continue
    place = location(fields)
    if place:
        placed_pins.append((fields[1], place[0] / dbu, place[1] / dbu))

core = None
for site, x, y, count_x, count_y, step_x, step_y in rows:
    site_x, site_y = sites.get(site, (step_x / dbu, 0.27))
    box = (x / dbu, y / dbu, x / dbu + max(count_x * step_x / dbu, site_x),
           y / dbu + max(count_y * step_y / dbu, site_y))
    core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                     max(core[2], box[2]), max(core[3], box[3]))

# RASTER
# Cells are much smaller than a pixel, so every pixel sums the cell area of
# each unit and takes the colour of the largest, faded by how full it is.
die = tuple(value / dbu for value in die)
margin = max(10, width // 50)
scale = (width - 2 * margin) / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale)) + 2 * margin
groups = len(units) + 2
coverage = [[0.0] * (width * height) for _ in range(groups)]


def to_pixels(box):
    return ((box[0] - die[0]) * scale + margin, (die[3] - box[3]) * scale + margin,
            (box[2] - die[0]) * scale + margin, (die[3] - box[1]) * scale + margin)


for group, box in cells:
    left, top, right, bottom = to_pixels(box)
    layer = coverage[group]
    for row in range(max(0, int(top)), min(height, int(bottom) + 1)):
        span_y = min(bottom, row + 1) - max(top, row)
        if span_y <= 0:
            continue
        for column in range(max(0, int(left)), min(width, int(right) + 1)):
            span_x = min(right, column + 1) - max(left, column)
            if span_x > 0:
                layer[row * width + column] += span_x * span_y

# Indexed colours, four shades a group
fixed = [paper, die_ring, die_edge, core_edge, macro_fill, macro_edge]
fixed += [colour for *_, colour in pin_groups] + [other_pin[2]]
group_colours = [colour for *_, colour in units] + [other_unit[2], top_level[2]]
shades = (0.4, 0.65, 0.85, 1.0)
palette = [rgb(colour) for colour in fixed]
base = len(palette)
for colour in group_colours:
    target = rgb(colour)
    for alpha in shades:
        palette.append(tuple(int(round(255 * (1 - alpha) + value * alpha)) for value in target))

PAPER, RING, DIE_EDGE, CORE_EDGE, MACRO_FILL, MACRO_EDGE, PIN_BASE = range(7)
image = bytearray([PAPER]) * (width * height)


def fill(box, index):
    left, top, right, bottom = (int(round(value)) for value in box)
    for row in range(max(0, top), min(height, bottom)):
        start, end = row * width + max(0, left), row * width + min(width, right)
        if end > start:
            image[start:end] = bytes([index]) * (end - start)


def outline(box, index):
    left, top, right, bottom = (int(round(value)) for value in box)
    fill((left, top, right, top + 1), index)
    fill((left, bottom - 1, right, bottom), index)
    fill((left, top, left + 1, bottom), index)
    fill((right - 1, top, right, bottom), index)


die_box = to_pixels(die)
fill(die_box, RING)
if core:
    fill(to_pixels(core), PAPER)

for pixel in range(width * height):
    best, best_area = -1, 0.0
    for group in range(groups):
        area = coverage[group][pixel]
        if area > best_area:
            best, best_area = group, area
    if best >= 0:
        total = sum(coverage[group][pixel] for group in range(groups))
        shade = min(3, int(total * 4))
        image[pixel] = base + 4 * best + shade

if core:
    outline(to_pixels(core), CORE_EDGE)
outline(die_box, DIE_EDGE)
for name, box in macros:
    fill(to_pixels(box), MACRO_FILL)
    outline(to_pixels(box), MACRO_EDGE)

# PINS
# A pin is a short mark across its nearest die edge, mostly outside the die
# so that it cannot be taken for a cell.
outside = margin - 3
inside = max(3, margin // 4)
half = max(1.0, width / 800)
pin_counts = [0] * (len(pin_groups) + 1)
for name, x, y in placed_pins:
    group = next((number for number, (pattern, *_) in enumerate(pin_groups) if re.match(pattern, name)),
                 len(pin_groups))
    pin_counts[group] += 1
    index = PIN_BASE + group
    column = (x - die[0]) * scale + margin
    row = (die[3] - y) * scale + margin
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distance, key=distance.get)
    if side == "west":
        fill((die_box[0] - outside, row - half, die_box[0] + inside, row + half), index)
    elif side == "east":
        fill((die_box[2] - inside, row - half, die_box[2] + outside, row + half), index)
    elif side == "north":
        fill((column - half, die_box[1] - outside, column + half, die_box[1] + inside), index)
    else:
        fill((column - half, die_box[3] - inside, column + half, die_box[3] + outside), index)

# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


scanlines = b"".join(b"\x00" + bytes(image[row * width:(row + 1) * width]) for row in range(height))
try:
    with open(out_path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        picture.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        picture.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
        picture.write(chunk(b"IEND", b""))
except OSError as error:
    fail(f"cannot write {out_path}: {error}")

# LEGEND
counts = [0] * groups
for group, _ in cells:
    counts[group] += 1
print(f"{out_path}: {width} x {height} px, {len(macros)} macros, {len(cells)} cells, {len(placed_pins)} pins")
print()
print(f"| {'Flavour' if by_flavour else 'Unit'} | Colour | Hex | Cells |")
print("|---|---|---|---|")
for index, (prefixes, label, name, colour) in enumerate(units):
    print(f"| {label} | {name} | `{colour}` | {counts[index]} |")
if counts[other_index]:
    print(f"| {other_unit[0]} | {other_unit[1]} | `{other_unit[2]}` | {counts[other_index]} |")
print(f"| {top_level[0]} | {top_level[1]} | `{top_level[2]}` | {counts[top_index]} |")
print(f"| SRAM macros | dark slate, light outline | `{macro_fill}` | {len(macros)} |")
print()
print("| Pins | Colour | Hex | Pins |")
print("|---|---|---|---|")
for group, (pattern, label, name, colour) in enumerate(pin_groups):
    print(f"| {label} | {name} | `{colour}` | {pin_counts[group]} |")
if pin_counts[-1]:
    print(f"| {other_pin[0]} | {other_pin[1]} | `{other_pin[2]}` | {pin_counts[-1]} |")
