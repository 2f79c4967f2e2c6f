#!/usr/bin/env python3
# usage: eco_drc_windows.py START_DEF FINAL_DEF [RUN_DIR ...]
# Names the DRC windows that hold the new wires and vias of an ECO, from the
# nets whose routing differs between the two layouts, and tells for each
# sign-off drc run which of them its clips drew. Fails while one is not drawn.
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from drc_windows import WINDOW_UM, best_tile, die_size, layer_extents


def routed_nets(def_path):
    nets = {}
    inside = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = [line]
            elif name is not None:
                nets[name].append(line)
    if not nets:
        sys.exit(f"eco_drc_windows: no NETS section in {def_path}")
    return {name: "".join(lines) for name, lines in nets.items()}


def wire_points(text, units):
    # Every point of a routed segment, with * taken from the point before.
    points = []
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        segment = segment.split(";")[0]
        previous = None
        corners = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.split("RECT")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            corners.append(previous)
        if not corners:
            sys.exit(f"eco_drc_windows: a routed segment without a point: {segment.strip()[:80]}")
        for start, end in zip(corners, corners[1:] + corners[-1:]):
            steps = max(1, int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) / units))
            for step in range(steps + 1):
                points.append(((start[0] + (end[0] - start[0]) * step / steps) / units,
                               (start[1] + (end[1] - start[1]) * step / steps) / units))
    return points


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_drc_windows.py START_DEF FINAL_DEF [RUN_DIR ...]")
    start_def, final_def = sys.argv[1:3]
    with open(final_def) as handle:
        units = next(float(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))
    width, height = die_size(final_def)
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    tile_x = width / columns
    tile_y = height / rows

    # WINDOWS OF THE NEW WIRING
    start = routed_nets(start_def)
    final = routed_nets(final_def)
    changed = sorted(name for name in final if final[name] != start.get(name))
    removed = sorted(name for name in start if name not in final)
    if not changed:
        sys.exit("eco_drc_windows: no net differs between the two layouts")
    eco_windows = set()
    for name in changed:
        points = wire_points(final[name], units)
        if not points:
            sys.exit(f"eco_drc_windows: net {name} differs but has no wiring")
        windows = sorted({(min(int(x // tile_x), columns - 1), min(int(y // tile_y), rows - 1)) for x, y in points})
        print(f"net {name}: windows {' '.join(f'{c},{r}' for c, r in windows)}")
        eco_windows |= set(windows)
    for name in removed:
        print(f"net {name}: removed")
    print(f"{len(eco_windows)} windows of {tile_x:.3f} x {tile_y:.3f} um hold the new wiring "
          f"(column,row from the south-west corner)")

    # RUNS
    drawn = set()
    failed = False
    for run in sys.argv[3:]:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            print(f"{run}: no window clips")
            failed = True
            continue
        windows = set()
        with ProcessPoolExecutor(max_workers=4) as pool:
            for path, extents in pool.map(layer_extents, clips):
                weights = [e[4] for e in extents]
                column = best_tile([e[0] for e in extents], [e[2] for e in extents], weights, tile_x, columns)
                row = best_tile([e[1] for e in extents], [e[3] for e in extents], weights, tile_y, rows)
                if column is None or row is None:
                    print(f"{path}: the layers' edges name no single window")
                    failed = True
                    continue
                windows.add((column, row))
        hits = sorted(windows & eco_windows)
        drawn |= set(hits)
        print(f"{run}: {len(clips)} clips, ECO windows drawn: {' '.join(f'{c},{r}' for c, r in hits) or 'none'}")
    missing = sorted(eco_windows - drawn)
    print(f"ECO windows drawn: {len(drawn)} of {len(eco_windows)}; not drawn: "
          f"{' '.join(f'{c},{r}' for c, r in missing) or 'none'}")
    if failed or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
