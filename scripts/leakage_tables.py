#!/usr/bin/env python3
"""Tables of the leakage recovery's run record.

usage: leakage_tables.py REPORT_DIR SWAPS [BEFORE_POWER AFTER_POWER]

REPORT_DIR holds before_{SS,TT,FF}.tsv and after_{SS,TT,FF}.tsv from
flow/leakage_report.tcl (cell, master, flavour, class, leakage in nW with the
timer's default activity, worst setup slack in ps). SWAPS is the table of
flow/leakage_swap.tcl. BEFORE_POWER and AFTER_POWER, if given, are sign-off's
per-instance power tables (instance, cell, internal, switching, leakage,
total in W), which carry the workload's activity; their leakage is split by
the same classes.
"""
import collections
import os
import sys

CORNERS = ("SS", "TT", "FF")
CLASSES = ("register", "clock", "hold", "logic", "tie", "sram")
FLAVOURS = ("L", "SL", "R")
BINS = (30, 40, 50, 60, 70, 90, 120, 150, 200, 300, 500)
# Leakage of an LVT or SLVT cell over its RVT twin at SS (architecture,
# section Leakage recovery: DFFHQNx1 20.6 nW against 3.1 nW; SLVT about 6.4
# times LVT).
RVT_RATIO = {"L": 6.8, "SL": 6.8 * 6.4}


def fail(text):
    sys.exit(f"leakage_tables: {text}")


def read_cells(path):
    cells = {}
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unread line {line!r}")
            name, master, flavour, cls, leakage, slack = fields
            name = name.replace("\\", "")
            cells[name] = (master, flavour, cls, float(leakage), None if slack == "-" else float(slack))
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def by_flavour_class(cells, leakage_of):
    table = collections.defaultdict(float)
    for name, (master, flavour, cls, leakage, slack) in cells.items():
        table[(flavour, cls)] += leakage_of(name, leakage)
    return table


def print_leakage(title, before, after, unit_scale=1e-3):
    print(title)
    print(f"  {'flavour':8} {'class':9} {'before uW':>11} {'after uW':>11}")
    keys = sorted(set(before) | set(after), key=lambda k: (k[0] not in FLAVOURS, FLAVOURS.index(k[0]) if k[0] in FLAVOURS else 9,
                                                           CLASSES.index(k[1]) if k[1] in CLASSES else 9))
    for key in keys:
        b, a = before.get(key, 0.0), after.get(key, 0.0)
        if b == 0 and a == 0:
            continue
        print(f"  {key[0]:8} {key[1]:9} {b * unit_scale:11.2f} {a * unit_scale:11.2f}")
    total_b = sum(before.values()) * unit_scale
    total_a = sum(after.values()) * unit_scale
    print(f"  {'all':8} {'':9} {total_b:11.2f} {total_a:11.2f}  ({100 * (1 - total_a / total_b):.1f}% less)")
    for cls in CLASSES:
        b = sum(v for k, v in before.items() if k[1] == cls) * unit_scale
        a = sum(v for k, v in after.items() if k[1] == cls) * unit_scale
        if b or a:
            print(f"  {'':8} {cls:9} {b:11.2f} {a:11.2f}")
    print()


def slack_bin(slack):
    if slack is None:
        return "none"
    for edge in BINS:
        if slack < edge:
            return f"<{edge}"
    return f">={BINS[-1]}"


def print_slack(before, after):
    print("Worst setup slack through each cell at SS in func (cells, by class): before / after")
    labels = [f"<{edge}" for edge in BINS] + [f">={BINS[-1]}", "none"]
    print("  " + f"{'class':9}" + "".join(f"{label:>14}" for label in labels))
    for cls in ("register", "hold", "logic", "clock"):
        counts_b = collections.Counter(slack_bin(c[4]) for c in before.values() if c[2] == cls)
        counts_a = collections.Counter(slack_bin(c[4]) for c in after.values() if c[2] == cls)
        print("  " + f"{cls:9}" + "".join(f"{str(counts_b[label]) + '/' + str(counts_a[label]):>14}" for label in labels))
    print()


def main():
    if len(sys.argv) not in (3, 5):
        fail(__doc__.strip().splitlines()[2])
    report_dir, swaps_path = sys.argv[1], sys.argv[2]
    before = {corner: read_cells(os.path.join(report_dir, f"before_{corner}.tsv")) for corner in CORNERS}
    after = {corner: read_cells(os.path.join(report_dir, f"after_{corner}.tsv")) for corner in CORNERS}
    for corner in CORNERS:
        if set(before[corner]) != set(after[corner]):
            fail(f"the cells at {corner} differ before and after")
        print_leakage(f"Leakage at {corner} by flavour and class, default activity (own session)",
                      by_flavour_class(before[corner], lambda n, l: l), by_flavour_class(after[corner], lambda n, l: l))

    if len(sys.argv) == 5:
        powers = []
        for path in sys.argv[3:5]:
            leak = {}
            with open(path) as handle:
                header = handle.readline().rstrip("\n").split("\t")
                if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
                    fail(f"{path}: unexpected header {header}")
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    leak[fields[0].replace("\\", "")] = float(fields[4]) * 1e9
            powers.append(leak)
        tables = []
        for cells, leak in zip((before["SS"], after["SS"]), powers):
            missing = [name for name in cells if name not in leak]
            if missing:
                fail(f"{len(missing)} cells without sign-off power, first {missing[0]}")
            tables.append(by_flavour_class(cells, lambda n, l, leak=leak: leak[n]))
        print_leakage("Leakage at SS by flavour and class, sign-off's power tables (workload activity)", *tables)

    print_slack(before["SS"], after["SS"])

    # What the guard allows, read before the swap: the leakage of LVT and SLVT
    # registers, hold buffers and logic whose worst slack at SS is at least a
    # threshold, and the saving if those went to RVT at the kit's ratios.
    total = sum(c[3] for c in before["SS"].values())
    print("Estimate before the swap: cells of the swappable classes by worst slack at SS (default activity)")
    print(f"  {'slack at least':>15} {'cells':>7} {'their leakage uW':>17} {'saved at RVT uW':>16} {'left':>7}")
    for threshold in (40, 60, 90, 150, 200):
        chosen = [c for c in before["SS"].values()
                  if c[2] in ("register", "hold", "logic") and c[1] in ("L", "SL") and c[4] is not None and c[4] >= threshold]
        leakage = sum(c[3] for c in chosen)
        saved = sum(c[3] * (1 - 1 / RVT_RATIO[c[1]]) for c in chosen)
        print(f"  {threshold:>12} ps {len(chosen):7} {leakage / 1e3:17.1f} {saved / 1e3:16.1f} {100 * (1 - saved / total):6.1f}%")
    print()

    # Swaps by class and by flavour, first and last step of each cell.
    first, last, classes = {}, {}, {}
    with open(swaps_path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{swaps_path}: unread line {line!r}")
            name, cls, source, target = fields[:4]
            name = name.replace("\\", "")
            first.setdefault(name, source.rsplit("_", 1)[1])
            last[name] = target.rsplit("_", 1)[1]
            classes[name] = cls
    for name in first:
        if after["SS"][name][1] != last[name] or before["SS"][name][1] != first[name]:
            fail(f"{name}: the swap table and the layouts disagree")
    unswapped = [n for n, c in after["SS"].items() if n not in first and c[1] != before["SS"][n][1]]
    if unswapped:
        fail(f"{len(unswapped)} cells changed flavour outside the swap table, first {unswapped[0]}")
    counts = collections.Counter((classes[n], f"{first[n]}>{last[n]}") for n in first)
    print("Swaps by class and flavour (cells)")
    for (cls, move), count in sorted(counts.items()):
        print(f"  {cls:9} {move:6} {count:7}")
    print(f"  {'all':9} {'':6} {len(first):7}")
    candidates = collections.Counter((c[2], c[1]) for c in before["SS"].values() if c[2] in ("register", "hold", "logic"))
    print("Cells of the swappable classes before (class, flavour: cells)")
    for (cls, flavour), count in sorted(candidates.items()):
        print(f"  {cls:9} {flavour:3} {count:7}")


main()
