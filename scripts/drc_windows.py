#!/usr/bin/env python3
# usage: drc_windows.py DEF RUN_DIR [RUN_DIR ...]
# A clip is its window of the die's grid (tiles of about 10 um) with a halo,
# and keeps whole the shapes that cross its edge, or lie over a macro only on
# some layers. Its tile on each axis is the one whose halo edges the layers'
# extents meet, each layer weighted by its number of shapes, and a tile whose
# two edges are both met comes first.
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 0.57
EDGE_TOLERANCE_UM = 0.3
MIN_EDGE_HITS = 3
OUTLINE_LAYER = (235, 0)


def cell_windows(def_path, tile_x, tile_y):
    windows = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
                if match and not re.match(r"(fakeram|TAPCELL|FILLER|FILLCELL|DECAP)", match.group(1)):
                    windows.add((int(int(match.group(2)) / units // tile_x), int(int(match.group(3)) / units // tile_y)))
    return windows


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match:
                x0, y0, x1, y1 = (float(v) / units for v in match.groups())
                return x1 - x0, y1 - y0
    sys.exit(f"drc_windows: no DIEAREA in {def_path}")


def layer_extents(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            box = shapes.bbox().to_dtype(layout.dbu)
            extents.append((box.left, box.bottom, box.right, box.top, shapes.count()))
    return str(path), extents


def best_tile(lows, highs, weights, tile, count):
    scores = []
    for index in range(count):
        low = max(index * tile - HALO_UM, 0.0)
        high = min((index + 1) * tile + HALO_UM, count * tile)
        low_hits = sum(weight for value, weight in zip(lows, weights) if abs(value - low) < EDGE_TOLERANCE_UM)
        high_hits = sum(weight for value, weight in zip(highs, weights) if abs(value - high) < EDGE_TOLERANCE_UM)
        scores.append((min(low_hits, high_hits) > 0, low_hits + high_hits, index))
    scores.sort(reverse=True)
    if scores[0][1] < MIN_EDGE_HITS or scores[0][:2] == scores[1][:2]:
        return None
    return scores[0][2]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_windows.py DEF RUN_DIR [RUN_DIR ...]")
    width, height = die_size(sys.argv[1])
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    tile_x = width / columns
    tile_y = height / rows
    covered = set()
    failed = False
    for run in sys.argv[2:]:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            print(f"drc_windows: {run}: no window clips")
            failed = True
            continue
        windows = set()
        with ProcessPoolExecutor(max_workers=4) as pool:
            for path, extents in pool.map(layer_extents, clips):
                weights = [e[4] for e in extents]
                column = best_tile([e[0] for e in extents], [e[2] for e in extents], weights, tile_x, columns)
                row = best_tile([e[1] for e in extents], [e[3] for e in extents], weights, tile_y, rows)
                if column is None or row is None:
                    print(f"drc_windows: {path}: the layers' edges name no single window")
                    failed = True
                    continue
                windows.add((column, row))
        new = len(windows - covered)
        covered |= windows
        print(f"{run}: {len(clips)} clips, {len(windows)} windows, {new} new, "
              f"{len(covered)} of {columns * rows} covered ({100.0 * len(covered) / (columns * rows):.1f} %)")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"die {width:.2f} x {height:.2f} um, {columns} x {rows} windows of {tile_x:.3f} x {tile_y:.3f} um")
    print(f"not covered: {len(missing)}")
    with_cells = cell_windows(sys.argv[1], tile_x, tile_y)
    print(f"windows holding a logic cell's origin: {len(with_cells & covered)} of {len(with_cells)} covered; "
          f"other windows: {len(covered - with_cells)} of {columns * rows - len(with_cells)} covered")
    print("map, north up, # covered, . not covered:")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
