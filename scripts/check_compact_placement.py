#!/usr/bin/env python3
# usage: check_compact_placement.py PLACED_DEF FLOW_CONFIG LIMITS_TOML
import glob
import re
import sys
import tomllib

LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
COMPONENT = re.compile(r"\s*- (\S+) (\S+)(?: \+ \w+(?: \w+)?)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0")
failures = 0


def report(passed, text):
    global failures
    print(f"ok   {text}" if passed else f"FAIL {text}")
    failures += not passed


def stop(text):
    print(f"FAIL {text}")
    print("compact placement check: could not run")
    sys.exit(1)


if len(sys.argv) != 4:
    sys.exit("usage: check_compact_placement.py PLACED_DEF FLOW_CONFIG LIMITS_TOML")
def_file, config_file, limits_file = sys.argv[1:]

# FLOW SETTINGS
settings = {}
with open(config_file) as handle:
    for line in handle:
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
for name in ("CORE_AREA", "UTILISATION_MIN", "UTILISATION_MAX", "CENTRE_BAND_MIN", "MACRO_CHANNEL"):
    if name not in settings:
        stop(f"no {name} in {config_file}")
core_wanted = [float(value) for value in settings["CORE_AREA"].split()]
util_low = float(settings["UTILISATION_MIN"])
util_high = float(settings["UTILISATION_MAX"])
band_min = float(settings["CENTRE_BAND_MIN"])
channel = float(settings["MACRO_CHANNEL"])

# LOCKED GOALS
with open(limits_file, "rb") as handle:
    goals = {goal.get("figure"): goal for goal in tomllib.load(handle).get("goal", [])}
for figure in ("die_area_um2", "die_aspect"):
    if "min" not in goals.get(figure, {}) or "max" not in goals.get(figure, {}):
        stop(f"no {figure} goal with min and max in {limits_file}")

# CELL SIZES
sizes = {}
sites = {}
for lef in sorted(glob.glob(f"{LEF_DIR}/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{LEF_DIR}/fakeram*.lef")):
    kind = name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[:2]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
                name = None

# DEF
units = None
die = None
rows = []
components = []
declared = None
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match or match.group(1) not in sites:
                stop(f"unread row: {line.strip()}")
            rows.append(match.groups())
        elif line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            break
        elif declared is not None and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                stop(f"unplaced or unread component: {line.strip()}")
            components.append(match.groups())
if units is None or die is None or len(die) != 4 or not rows:
    stop(f"no units, die area or rows in {def_file}")
if declared != len(components):
    stop(f"{len(components)} components read, {declared} declared")
die_lx, die_ly, die_ux, die_uy = (value / units for value in die)

# OUTLINE
width = die_ux - die_lx
height = die_uy - die_ly
for figure, value, text in (("die_area_um2", width * height, f"die area {width * height:.1f} um2"),
                            ("die_aspect", width / height, f"die {width:.3f} x {height:.3f} um, {width / height:.4f}:1")):
    low, high = goals[figure]["min"], goals[figure]["max"]
    report(low <= value <= high, f"{text}, goal {low} to {high}")

# CORE
# The rows hold whole sites, so they may end short of CORE_AREA by less than
# a site (4,907 sites end 2 nm inside 265.52 um).
core_lx = min(int(row[1]) for row in rows) / units
core_ly = min(int(row[2]) for row in rows) / units
core_ux = max(int(row[1]) + int(row[3]) * int(row[4]) for row in rows) / units
core_uy = max(int(row[2]) / units + sites[row[0]][1] for row in rows)
core = [core_lx, core_ly, core_ux, core_uy]
site_width, site_height = sites[rows[0][0]]
steps = [site_width, site_height, site_width, site_height]
report(all(abs(found - wanted) < step for found, wanted, step in zip(core, core_wanted, steps)),
       f"core {' '.join(f'{value:.3f}' for value in core)} from the rows, CORE_AREA {settings['CORE_AREA']}")

# UTILISATION
# Filler, decap and tap cells are not counted, so a routed layout reads as
# its placement did.
cell_area = 0.0
macro_area = 0.0
macros = []
for name, master, x, y, orient in components:
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master not in sizes:
        stop(f"no LEF size for {master} ({name})")
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master.startswith("fakeram"):
        macro_area += cell_width * cell_height
        lx, ly = int(x) / units, int(y) / units
        macros.append((name, orient, lx, ly, lx + cell_width, ly + cell_height))
    else:
        cell_area += cell_width * cell_height
core_area = (core_ux - core_lx) * (core_uy - core_ly)
utilisation = 100.0 * (cell_area + macro_area) / core_area
report(util_low <= utilisation <= util_high,
       f"utilisation {utilisation:.1f} % (cells {cell_area:.0f} and macros {macro_area:.0f} um2 over {core_area:.0f} um2), "
       f"limits {util_low:g} to {util_high:g} %")

# MACROS
# Macro origins land on a 48 nm grid, so a macro placed against a core edge
# can stand up to 47 nm beyond it.
if not macros:
    stop(f"no macro in {def_file}")
tolerance = 0.001
snap = 0.048
wrong = [f"{name} stands {orient}, not R0 or MY" for name, orient, *_ in macros if orient not in ("N", "FN")]
for name, orient, lx, ly, ux, uy in macros:
    if lx < core_lx - snap or ly < core_ly - snap or ux > core_ux + snap or uy > core_uy + snap:
        wrong.append(f"{name} ({lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}) lies outside the core")
for text in wrong:
    report(False, text)
if not wrong:
    report(True, f"{len(macros)} macros stand R0 or MY inside the core")

mid_y = (core_ly + core_uy) / 2
south = [macro for macro in macros if macro[3] < mid_y]
north = [macro for macro in macros if macro[3] >= mid_y]
south_top = max((macro[5] for macro in south), default=core_ly)
north_bottom = min((macro[3] for macro in north), default=core_uy)
band = north_bottom - south_top
report(band >= band_min - tolerance, f"centre band {band:.3f} um between the macro rows, at least {band_min:g}")

# CHANNELS
# Stacked macros share their x, so a row is walked by the east edge reached
# so far. A gap up to the stack gap counts as closed.
stack_gap = 0.54
for row_name, members in (("south", south), ("north", north)):
    reached = None
    narrow = []
    for name, orient, lx, ly, ux, uy in sorted(members, key=lambda macro: macro[2]):
        if reached is not None and stack_gap + tolerance < lx - reached[1] < channel - tolerance:
            narrow.append(f"{lx - reached[1]:.3f} um between {reached[0]} and {name} in the {row_name} row, "
                          f"neither closed nor a {channel:g} um channel")
        if reached is None or ux > reached[1]:
            reached = (name, ux)
    for text in narrow:
        report(False, text)
    if not narrow:
        report(True, f"{len(members)} macros of the {row_name} row closed up or a channel apart")

print("compact placement check: passed" if not failures else f"compact placement check: {failures} failures")
sys.exit(1 if failures else 0)
