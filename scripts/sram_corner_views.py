#!/usr/bin/env python3
# usage: sram_corner_views.py KIT_LIB_DIR SLOW_DIR FAST_DIR TYPICAL_LIB...
import gzip
import os
import re
import sys

PROGRAM = "sram_corner_views"


class ViewError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"\\]+')


class Group:
    def __init__(self, kind, args, parent):
        self.kind = kind
        self.args = args  # (text, start, end)
        self.parent = parent
        self.attributes = {}  # name: (text, start, end)
        self.complex = {}  # name: [[(text, start, end), ...], ...]
        self.groups = []

    def name(self):
        return self.args[0][0].strip('"') if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, attribute):
        entry = self.attributes.get(attribute)
        return entry[0].strip('"') if entry else None


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def parse_liberty(text, origin, partial=False):
    clean = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(clean)]
    root = Group("file", [], None)
    stack = [root]
    count = len(tokens)

    def skip_newlines(index):
        while index < count and tokens[index][0] == "\n":
            index += 1
        return index

    def fail(index, message):
        offset = tokens[min(index, count - 1)][1] if count else 0
        raise ViewError(f"{origin}:{line_of(text, offset)}: {message}")

    index = 0
    while True:
        index = skip_newlines(index)
        if index >= count:
            break
        word, start, _ = tokens[index]
        if word == "}":
            if len(stack) == 1:
                fail(index, "unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if word in "{();:,":
            fail(index, f"unexpected '{word}'")
        index = skip_newlines(index + 1)
        if index >= count:
            fail(index, f"file ends after '{word}'")
        if tokens[index][0] == ":":
            index += 1
            parts = []
            while index < count and tokens[index][0] not in (";", "\n", "}"):
                parts.append(tokens[index])
                index += 1
            if not parts:
                fail(index, f"attribute {word} has no value")
            if index < count and tokens[index][0] == ";":
                index += 1
            value = (" ".join(part[0] for part in parts), parts[0][1], parts[-1][2])
            stack[-1].attributes[word] = value
            continue
        if tokens[index][0] != "(":
            fail(index, f"'{word}' is neither an attribute nor a group")
        index += 1
        args = []
        while index < count and tokens[index][0] != ")":
            if tokens[index][0] in ("{", "}", ";"):
                fail(index, f"unclosed '(' after {word}")
            if tokens[index][0] not in (",", "\n"):
                args.append(tokens[index])
            index += 1
        if index >= count:
            fail(index, f"unclosed '(' after {word}")
        index = skip_newlines(index + 1)
        if index < count and tokens[index][0] == "{":
            group = Group(word, args, stack[-1])
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            if index < count and tokens[index][0] == ";":
                index += 1
            stack[-1].complex.setdefault(word, []).append(args)
    if len(stack) > 1 and not partial:
        raise ViewError(f"{origin}: {len(stack) - 1} groups not closed at the end of the file")
    return root


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot be read ({error})")


def time_unit_ps(library, origin):
    unit = library.value("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(ps|ns)", unit or "")
    if not match:
        raise ViewError(f"{origin}: time_unit {unit!r} not understood")
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


def table_values(table, origin, text):
    entries = table.complex.get("values")
    if not entries or len(entries) != 1:
        raise ViewError(f"{origin}: {table.kind} without exactly one values attribute")
    rows = []
    for string, start, _ in entries[0]:
        try:
            rows.append([float(field) for field in string.strip('"').split(",")])
        except ValueError:
            where = f"{origin}:{line_of(text, start)}" if text else origin
            raise ViewError(f"{where}: values row {string} cannot be parsed")
    if not rows:
        raise ViewError(f"{origin}: {table.kind} has an empty values attribute")
    sizes = []
    for axis in ("index_1", "index_2"):
        index = table.complex.get(axis)
        if index:
            sizes.append(len(index[0][0][0].strip('"').split(",")))
    if len(sizes) == 2 and (len(rows) != sizes[0] or any(len(row) != sizes[1] for row in rows)):
        raise ViewError(f"{origin}: {table.kind} values are not {sizes[0]} x {sizes[1]}")
    if len(sizes) == 1 and (len(rows) != 1 or len(rows[0]) != sizes[0]):
        raise ViewError(f"{origin}: {table.kind} values do not match index_1")
    return rows


# KIT LIBRARIES
FAMILIES = {
    "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
}
SUFFIX = {"LVT": "_ASAP7_75t_L", "SRAM": "_ASAP7_75t_SRAM"}
CORNERS = ("TT", "SS", "FF")
DELAYS = ("cell_rise", "cell_fall")
SLEWS = ("rise_transition", "fall_transition")
CONSTRAINTS = ("rise_constraint", "fall_constraint")

# Each stand-in is one arc of a kit cell. Constraint stand-ins use their
# governing table only (the larger at TT), because the other one is a few ps
# or negative and its ratio says nothing.
STAND_INS = [
    ("launch", "SEQ", "LVT", "DFFHQNx1", "QN", "CLK", "rising_edge", DELAYS),
    ("launch slew", "SEQ", "LVT", "DFFHQNx1", "QN", "CLK", "rising_edge", SLEWS),
    ("flop setup", "SEQ", "LVT", "DFFHQNx1", "D", "CLK", "setup_rising", CONSTRAINTS),
    ("flop hold", "SEQ", "LVT", "DFFHQNx1", "D", "CLK", "hold_rising", CONSTRAINTS),
    ("decode", "SIMPLE", "LVT", "NAND2x1", "Y", "A", "combinational", DELAYS),
    ("driver", "INVBUF", "LVT", "BUFx4", "Y", "A", "combinational", DELAYS),
    ("driver slew", "INVBUF", "LVT", "BUFx4", "Y", "A", "combinational", SLEWS),
    ("array", "INVBUF", "SRAM", "BUFx4", "Y", "A", "combinational", DELAYS),
]

# RATIO RULES
# A delay or slew takes the largest ratio at SS and the smallest at FF, so
# the slow view serves setup and the fast view serves hold without optimism.
# Constraints and min_period take the largest at both corners, so that they
# never shrink more than the least-moving of their stand-ins.
# The access time also takes an SRAM-Vt buffer, because the bitline is
# discharged by the bitcell's SRAM-Vt devices and these slow more than LVT
# logic at SS.
FIGURES = {
    "delay": (("launch", "decode", "array", "driver"), max, min),
    "transition": (("launch slew", "driver slew"), max, min),
    "setup": (("flop setup", "decode", "driver"), max, max),
    "hold": (("flop hold",), max, max),
    "min_period": (("launch", "decode", "array", "driver"), max, max),
}
CORNER_OF_VIEW = {"slow": "SS", "fast": "FF"}


def kit_cell(text, cell, origin):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise ViewError(f"{origin}: cell {cell} not found")
    depth = 1
    position = match.end()
    while depth and position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    if depth:
        raise ViewError(f"{origin}: cell {cell} is not closed")
    return parse_liberty(text[match.start():position], f"{origin} ({cell})").groups[0]


def kit_header(text, origin):
    first_cell = re.search(r"\n\s*cell\s*\(", text)
    header = parse_liberty(text[:first_cell.start() if first_cell else len(text)], origin, partial=True)
    libraries = header.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{origin}: no library group")
    library = libraries[0]
    conditions = library.find("operating_conditions")
    if len(conditions) != 1:
        raise ViewError(f"{origin}: expected one operating_conditions group, found {len(conditions)}")
    corner = {"name": conditions[0].name()}
    for attribute in ("nom_process", "nom_temperature", "nom_voltage"):
        corner[attribute] = library.value(attribute)
    for attribute in ("process", "temperature", "voltage"):
        corner[attribute] = conditions[0].value(attribute)
    missing = [key for key, value in corner.items() if value is None]
    if missing:
        raise ViewError(f"{origin}: header lacks {', '.join(missing)}")
    return corner, time_unit_ps(library, origin)


def first_point(cell, pin_name, related, timing_type, table_kind, origin):
    pins = [pin for pin in cell.find("pin") if pin.name() == pin_name]
    if not pins:
        raise ViewError(f"{origin}: pin {pin_name} not found")
    for timing in pins[0].find("timing"):
        if timing.value("related_pin") != related or timing.value("timing_type") != timing_type:
            continue
        if timing.value("when") is not None:
            continue
        tables = timing.find(table_kind)
        if tables:
            return table_values(tables[0], f"{origin} ({cell.name()})", None)[0][0]
    raise ViewError(f"{origin}: no {timing_type} {table_kind} from {related} to {pin_name}")


def measure_kit(kit_dir):
    texts = {}
    corners = {corner: [] for corner in CORNERS}
    units = {}
    for family, vt in sorted({(entry[1], entry[2]) for entry in STAND_INS}):
        for corner in CORNERS:
            path = os.path.join(kit_dir, FAMILIES[family].format(vt=vt, corner=corner))
            texts[family, vt, corner] = (path, read_text(path))
            header, units[family, vt, corner] = kit_header(texts[family, vt, corner][1], path)
            corners[corner].append((path, header))

    conditions = {}
    for corner, headers in corners.items():
        reference_path, reference = headers[0]
        for path, header in headers[1:]:
            if header != reference:
                raise ViewError(f"{path}: conditions {header} differ from {reference_path}")
        conditions[corner] = reference

    arcs = []
    for stand_in, family, vt, cell_base, pin_name, related, timing_type, tables in STAND_INS:
        cell_name = cell_base + SUFFIX[vt]
        points = {}
        for corner in CORNERS:
            path, text = texts[family, vt, corner]
            cell = kit_cell(text, cell_name, path)
            scale = units[family, vt, corner]
            for table in tables:
                points[table, corner] = first_point(cell, pin_name, related, timing_type, table, path) * scale
        if tables == CONSTRAINTS:
            tables = (max(tables, key=lambda table: points[table, "TT"]),)
            if points[tables[0], "TT"] <= 0:
                raise ViewError(f"{cell_name} {timing_type} has no positive table at TT")
        for table in tables:
            arcs.append({
                "stand_in": stand_in,
                "cell": cell_name,
                "arc": f"{related}->{pin_name}" if tables[0] in DELAYS + SLEWS else f"{pin_name} {timing_type}",
                "table": table,
                "values": {corner: points[table, corner] for corner in CORNERS},
            })
    return arcs, conditions


def choose_ratios(arcs):
    ratios = {}
    for figure, (stand_ins, slow_pick, fast_pick) in FIGURES.items():
        candidates = [arc for arc in arcs if arc["stand_in"] in stand_ins]
        for view, pick in (("slow", slow_pick), ("fast", fast_pick)):
            corner = CORNER_OF_VIEW[view]
            chosen = pick(candidates, key=lambda arc: arc["values"][corner] / arc["values"]["TT"])
            ratio = round(chosen["values"][corner] / chosen["values"]["TT"], 3)
            ratios[figure, view] = (ratio, f"{chosen['cell']} {chosen['table']}")
    return ratios


# SRAM VIEWS
TABLE_FIGURE = {
    "cell_rise": "delay",
    "cell_fall": "delay",
    "rise_transition": "transition",
    "fall_transition": "transition",
}
EXPECTED_TABLES = [("rd_out", "rising_edge", table) for table in DELAYS + SLEWS] + [
    (pin, check, table)
    for pin in ("we_in", "ce_in", "addr_in", "wd_in")
    for check in ("setup_rising", "hold_rising")
    for table in CONSTRAINTS
]


def figure_of(timing_type, table_kind):
    if timing_type in ("rising_edge", "falling_edge", "combinational") and table_kind in TABLE_FIGURE:
        return TABLE_FIGURE[table_kind]
    if table_kind in CONSTRAINTS and timing_type and timing_type.startswith(("setup_", "hold_")):
        return timing_type.split("_")[0]
    return None


def scaled(value, figure, ratio, where):
    if figure in ("delay", "transition"):
        if value < 0:
            raise ViewError(f"{where}: negative {figure} {value}, no rule to scale it")
        return value * ratio
    # A negative constraint is never made more negative: it is scaled only by
    # a ratio below one, which moves it towards zero.
    if value < 0:
        return value * min(ratio, 1.0)
    return value * ratio


def to_float(text, where):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{where}: {text!r} is not a number")


def number(value):
    return f"{value:.5f}"


def walk_tables(group, origin, text):
    for child in group.groups:
        if "values" in child.complex:
            if group.kind != "timing":
                line = line_of(text, child.args[0][1]) if child.args else "?"
                raise ViewError(f"{origin}:{line}: no rule for {child.kind} outside a timing group")
            yield group, child
        elif group.kind == "timing" and (child.kind in TABLE_FIGURE or child.kind in CONSTRAINTS):
            yield group, child
        else:
            yield from walk_tables(child, origin, text)


def owner_pin(group):
    while group is not None and group.kind not in ("pin", "bus"):
        group = group.parent
    return group.name() if group is not None else "?"


def build_view(path, text, view, ratios, corner, typical_corner, script):
    root = parse_liberty(text, path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group")
    library = libraries[0]
    unit = time_unit_ps(library, path)
    for attribute in ("nom_voltage", "nom_temperature"):
        value = library.value(attribute)
        kit_value = typical_corner[attribute]
        if value is None or abs(to_float(value, path) - to_float(kit_value, "kit TT")) > 1e-6:
            raise ViewError(f"{path}: {attribute} {value} is not the kit's TT {kit_value}")

    edits = []
    found = set()
    figures = {}
    for timing, table in walk_tables(library, path, text):
        timing_type = timing.value("timing_type")
        figure = figure_of(timing_type, table.kind)
        pin = owner_pin(timing)
        where = f"{path}:{line_of(text, table.args[0][1] if table.args else 0)}"
        if figure is None:
            raise ViewError(f"{where}: no rule for {table.kind} under timing_type {timing_type}")
        ratio = ratios[figure, view][0]
        rows = table_values(table, path, text)
        new_rows = [[scaled(value, figure, ratio, where) for value in row] for row in rows]
        for (_, start, end), row in zip(table.complex["values"][0], new_rows):
            edits.append((start, end, '"' + ", ".join(number(value) for value in row) + '"'))
        found.add((pin, timing_type, table.kind))
        figures[pin, timing_type, table.kind] = (rows[0][0] * unit, new_rows[0][0] * unit)

    missing = [entry for entry in EXPECTED_TABLES if entry not in found]
    if missing:
        raise ViewError(f"{path}: expected tables missing: " + ", ".join(" ".join(entry) for entry in missing))

    for pin in library.find("cell")[0].find("pin"):
        entry = pin.attributes.get("min_period")
        if entry:
            before = to_float(entry[0], f"{path}:{line_of(text, entry[1])}")
            after = before * ratios["min_period", view][0]
            edits.append((entry[1], entry[2], number(after)))
            figures[pin.name(), "min_period", ""] = (before * unit, after * unit)

    # Conditions
    for attribute in ("nom_process", "nom_temperature", "nom_voltage"):
        entry = library.attributes.get(attribute)
        if not entry:
            raise ViewError(f"{path}: header lacks {attribute}")
        edits.append((entry[1], entry[2], corner[attribute]))
    conditions = library.find("operating_conditions")
    if len(conditions) != 1 or not conditions[0].args:
        raise ViewError(f"{path}: expected one named operating_conditions group")
    old_name = conditions[0].name()
    edits.append((conditions[0].args[0][1], conditions[0].args[0][2], corner["name"]))
    for attribute in ("process", "temperature", "voltage"):
        entry = conditions[0].attributes.get(attribute)
        if not entry:
            raise ViewError(f"{path}: operating_conditions lacks {attribute}")
        edits.append((entry[1], entry[2], corner[attribute]))
    default = library.attributes.get("default_operating_conditions")
    if default:
        if default[0].strip('"') != old_name:
            raise ViewError(f"{path}: default_operating_conditions names {default[0]}, not {old_name}")
        edits.append((default[1], default[2], corner["name"]))

    edits.sort()
    for (_, end, _), (start, _, _) in zip(edits, edits[1:]):
        if start < end:
            raise ViewError(f"{path}: overlapping edits near line {line_of(text, start)}")
    pieces = []
    position = 0
    for start, end, replacement in edits:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])

    summary = ", ".join(f"{figure} x{ratios[figure, view][0]:.3f}" for figure in FIGURES)
    banner = (f"/* Generated by {script} from {path} for {corner['name']} "
              f"({corner['voltage']} V, {corner['temperature']} C): {summary} */\n")
    return banner + "".join(pieces), figures


def main(argv):
    if len(argv) < 5:
        raise ViewError("usage: sram_corner_views.py KIT_LIB_DIR SLOW_DIR FAST_DIR TYPICAL_LIB...")
    kit_dir, slow_dir, fast_dir = argv[1:4]
    sources = argv[4:]
    script = os.path.relpath(os.path.abspath(argv[0]))

    # KIT RATIOS
    arcs, conditions = measure_kit(kit_dir)
    print(f"{PROGRAM}: kit arcs at the smallest table point (ps)")
    print(f"  {'stand-in':<12} {'cell':<23} {'arc':<18} {'table':<16} {'TT':>7} {'SS':>7} {'FF':>7} {'SS/TT':>6} {'FF/TT':>6}")
    for arc in arcs:
        values = arc["values"]
        print(f"  {arc['stand_in']:<12} {arc['cell']:<23} {arc['arc']:<18} {arc['table']:<16} "
              f"{values['TT']:7.2f} {values['SS']:7.2f} {values['FF']:7.2f} "
              f"{values['SS'] / values['TT']:6.3f} {values['FF'] / values['TT']:6.3f}")
    ratios = choose_ratios(arcs)
    print(f"{PROGRAM}: ratios applied")
    print(f"  {'figure':<11} {'slow':>6}  {'set by':<36} {'fast':>6}  set by")
    for figure in FIGURES:
        slow, slow_source = ratios[figure, "slow"]
        fast, fast_source = ratios[figure, "fast"]
        print(f"  {figure:<11} {slow:6.3f}  {slow_source:<36} {fast:6.3f}  {fast_source}")
    print(f"{PROGRAM}: SS {conditions['SS']['name']}, FF {conditions['FF']['name']}")

    # VIEWS
    outputs = []
    summaries = []
    for source in sources:
        text = read_text(source)
        results = {}
        for view, directory in (("slow", slow_dir), ("fast", fast_dir)):
            corner = conditions[CORNER_OF_VIEW[view]]
            content, figures = build_view(source, text, view, ratios, corner, conditions["TT"], script)
            outputs.append((os.path.join(directory, os.path.basename(source)), content))
            results[view] = figures
        summaries.append((os.path.splitext(os.path.basename(source))[0], results))

    # Every view is checked before the first one is written.
    for directory in (slow_dir, fast_dir):
        os.makedirs(directory, exist_ok=True)
    for target, content in outputs:
        with open(target + ".tmp", "w") as handle:
            handle.write(content)
    for target, _ in outputs:
        os.replace(target + ".tmp", target)
        print(f"{PROGRAM}: wrote {target}")

    # BEFORE AND AFTER
    print(f"{PROGRAM}: SRAM figures at the smallest table point, larger of rise and fall (ps)")
    print(f"  {'macro':<16} {'figure':<20} {'typical':>8} {'slow':>8} {'fast':>8}")
    rows = [("clk->rd_out", "rd_out", "rising_edge", DELAYS),
            ("rd_out transition", "rd_out", "rising_edge", SLEWS),
            ("clk min_period", "clk", "min_period", ("",))]
    for pin in ("we_in", "ce_in", "addr_in", "wd_in"):
        rows.append((f"{pin} setup", pin, "setup_rising", CONSTRAINTS))
        rows.append((f"{pin} hold", pin, "hold_rising", CONSTRAINTS))
    for macro, results in summaries:
        for label, pin, kind, tables in rows:
            keys = [(pin, kind, name) for name in tables if (pin, kind, name) in results["slow"]]
            if not keys:
                continue
            typical = max(results["slow"][key][0] for key in keys)
            slow = max(results["slow"][key][1] for key in keys)
            fast = max(results["fast"][key][1] for key in keys)
            print(f"  {macro:<16} {label:<20} {typical:8.1f} {slow:8.1f} {fast:8.1f}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (ViewError, OSError) as error:
        sys.exit(f"{PROGRAM}: {error}")
