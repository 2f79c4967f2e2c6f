#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

import numpy as np

import dpd_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# SETTINGS AND FOCUS TABLES

def make_settings(height, focus=None, **values):
    settings = dict(model.RESET_SETTINGS)
    settings.update(values)
    settings["HEIGHT"] = height
    settings["FOCUS"] = list(focus) if focus is not None else [0] * 64
    return settings


def focus_vee(plane, slope):
    return [min(255, slope * abs(i - plane)) for i in range(64)]


def focus_ramp(step):
    return [min(255, step * i) for i in range(64)]


def focus_random(rng):
    return [int(v) for v in rng.integers(0, 256, 64)]


# SCENE BUILDING

def random_dots(rng, height):
    return rng.integers(0, 1024, (height, model.WIDTH))


def right_from_left(left, disparity):
    """R(x, y) = L(x + d(x, y), y), clamped at the right border."""
    width = left.shape[1]
    cols = np.minimum(np.arange(width)[None, :] + disparity, width - 1)
    return np.take_along_axis(left, cols, axis=1)


def half_resolution(image):
    total = image[0::2, 0::2] + image[0::2, 1::2] + image[1::2, 0::2] + image[1::2, 1::2]
    return (total + 2) >> 2


def columns(height, edges, values):
    """Disparity map of vertical bands: values[i] from edges[i] up to the next edge."""
    disparity = np.zeros((height, model.WIDTH), dtype=np.int64)
    for start, stop, value in zip(edges, list(edges[1:]) + [model.WIDTH], values):
        disparity[:, start:stop] = value
    return disparity


# SCENES

def scene_h16_reset(rng):
    left = random_dots(rng, 16)
    right = right_from_left(left, np.full(left.shape, 12))
    return left, right, make_settings(16)


TAIL_BEATS = 100


# h16_reset as a stripe 100 full-resolution beats short takes it: its last 100 full-resolution beats are the
# first 100 of the next h16_reset stripe, and its half-resolution stream is that of h16_reset.
def scene_h16_reset_tail(rng):
    left, right, settings = scene_h16_reset(rng)
    half_left = half_resolution(left)
    half_right = half_resolution(right)
    left = left.copy()
    right = right.copy()
    left.ravel()[-TAIL_BEATS:] = left.ravel()[:TAIL_BEATS]
    right.ravel()[-TAIL_BEATS:] = right.ravel()[:TAIL_BEATS]
    return left, right, settings, half_left, half_right


def scene_h16_plane(rng):
    left = random_dots(rng, 16)
    right = right_from_left(left, np.full(left.shape, 23))
    settings = make_settings(16, focus_vee(23, 9), P1=10, P2=60, P2_EDGE=30,
                             EDGE_THRESH=200, CONF_GAIN=40, FILT_EDGE=100, FILT_CONF=20)
    return left, right, settings


def scene_h16_ends(rng):
    left = random_dots(rng, 16)
    right = right_from_left(left, columns(16, [0, 192], [1, 62]))
    settings = make_settings(16, focus_ramp(4), P1=4, P2=100, P2_EDGE=100,
                             EDGE_THRESH=1023, CONF_GAIN=255, FILT_EDGE=1023, FILT_CONF=0)
    return left, right, settings


def scene_h16_flat(rng):
    left = random_dots(rng, 16)
    left[:, 0:128] = 0
    left[:, 128:256] = 1023
    left[:8, 384:] = 1023
    left[8:, 384:] = np.clip(rng.integers(-400, 1424, (8, 128)), 0, 1023)
    right = right_from_left(left, np.full(left.shape, 6))
    settings = make_settings(16, focus_random(rng), P1=0, P2=255, P2_EDGE=0,
                             EDGE_THRESH=0, CONF_GAIN=1, FILT_EDGE=0, FILT_CONF=0)
    return left, right, settings


def scene_h32_slant(rng):
    left = random_dots(rng, 32)
    ramp = np.rint(2 + 58 * np.arange(model.WIDTH) / (model.WIDTH - 1)).astype(np.int64)
    right = right_from_left(left, np.broadcast_to(ramp, left.shape))
    settings = make_settings(32, focus_vee(30, 6), P1=6, P2=40, P2_EDGE=20,
                             EDGE_THRESH=300, CONF_GAIN=20, FILT_EDGE=500, FILT_CONF=4)
    return left, right, settings


def scene_h32_edges(rng):
    # Band values are chosen so that the window base steps by 48, 2, 24 and 16
    # along rows and by 48, 16 and 2 across the horizontal boundary at y = 16.
    left = random_dots(rng, 32)
    disparity = columns(32, [0, 128, 256, 384], [4, 60, 16, 18])
    disparity[16:] = columns(16, [0, 128, 256, 384], [60, 4, 32, 16])
    right = right_from_left(left, disparity)
    settings = make_settings(32, focus_vee(16, 12), P1=12, P2=48, P2_EDGE=24,
                             EDGE_THRESH=500, CONF_GAIN=32, FILT_EDGE=1023, FILT_CONF=16)
    return left, right, settings


def scene_h32_texture(rng):
    height = 32
    block_rows = np.repeat(np.arange(height // 4), 4)
    block_cols = np.repeat(np.arange(model.WIDTH // 4), 4)
    levels = rng.integers(0, 1024, (height // 4, model.WIDTH // 4))
    left = levels[block_rows[:, None], block_cols[None, :]]
    left = np.clip(left + rng.integers(-12, 13, left.shape), 0, 1023)
    right = right_from_left(left, columns(height, [0, 256], [20, 28]))
    settings = make_settings(height, focus_random(rng), P1=5, P2=120, P2_EDGE=10,
                             EDGE_THRESH=150, CONF_GAIN=24, FILT_EDGE=60, FILT_CONF=12)
    return left, right, settings


def scene_h32_noise(rng):
    left = random_dots(rng, 32)
    right = right_from_left(left, np.full(left.shape, 40))
    right = np.clip(right + np.rint(rng.normal(0, 24, right.shape)).astype(np.int64), 0, 1023)
    settings = make_settings(32, focus_vee(40, 16), P1=16, P2=80, P2_EDGE=40,
                             EDGE_THRESH=100, CONF_GAIN=128, FILT_EDGE=200, FILT_CONF=40)
    return left, right, settings


SCENES = {
    "h16_reset": (scene_h16_reset, 1601),
    "h16_plane": (scene_h16_plane, 1602),
    "h16_ends": (scene_h16_ends, 1603),
    "h16_flat": (scene_h16_flat, 1604),
    "h16_reset_tail": (scene_h16_reset_tail, 1601),
    "h32_slant": (scene_h32_slant, 3201),
    "h32_edges": (scene_h32_edges, 3202),
    "h32_texture": (scene_h32_texture, 3203),
    "h32_noise": (scene_h32_noise, 3204),
}


def build(name):
    generator, seed = SCENES[name]
    scene = generator(np.random.default_rng(seed))
    left = np.asarray(scene[0], dtype=np.int64)
    right = np.asarray(scene[1], dtype=np.int64)
    settings = scene[2]
    if len(scene) == 5:
        half_left = np.asarray(scene[3], dtype=np.int64)
        half_right = np.asarray(scene[4], dtype=np.int64)
    else:
        half_left = half_resolution(left)
        half_right = half_resolution(right)
    result = model.run_stripe(left, right, half_left, half_right, settings)
    return left, right, half_left, half_right, settings, result


# FILE FORMATS

def stream_lines(left, right):
    words = (left.ravel() << 10) | right.ravel()
    return [f"{int(w):05x}" for w in words]


def scene_files(name):
    left, right, half_left, half_right, settings, result = build(name)
    register_values = [settings[key] for key in model.SETTING_NAMES] + settings["FOCUS"]
    files = {
        "fr.hex": stream_lines(left, right),
        "hr.hex": stream_lines(half_left, half_right),
        "settings.hex": [f"{v:08x}" for v in register_values],
        "expect.hex": [f"{b:08x}" for b in result["beats"]],
    }
    return {file: "\n".join(lines) + "\n" for file, lines in files.items()}, result


def pack(values, bits):
    """One hex word per pixel, field i in bits [bits*i + bits-1 : bits*i]."""
    flat = values.reshape(-1, values.shape[-1]) if values.ndim == 3 else values.reshape(-1, 1)
    digits = (flat.shape[1] * bits + 3) // 4
    lines = []
    for row in flat:
        word = 0
        for i, v in enumerate(row):
            word |= int(v) << (bits * i)
        lines.append(f"{word:0{digits}x}")
    return "\n".join(lines) + "\n"


def dump(result, directory):
    base = result["base"]

    def lanes(key):
        return model.to_lanes(result[key], base)

    arrays = {
        "coarse_census_left": pack(result["coarse_census_left"], 24),
        "coarse_census_right": pack(result["coarse_census_right"], 24),
        "coarse_cost": pack(result["coarse_cost"], 5),
        "box_sum": pack(result["box_sum"], 10),
        "dc": pack(result["dc"], 5),
        "base": pack(base, 6),
        "fine_census_left": pack(result["fine_census_left"], 48),
        "fine_census_right": pack(result["fine_census_right"], 48),
        "fine_cost": pack(lanes("fine_cost"), 6),
        "path_left": pack(lanes("path_left"), 8),
        "path_up": pack(lanes("path_up"), 8),
        "path_upleft": pack(lanes("path_upleft"), 8),
        "path_upright": pack(lanes("path_upright"), 8),
        "sum": pack(lanes("sum"), 10),
        "disparity": pack(result["disparity"], 6),
        "confidence": pack(result["confidence"], 8),
        "filtered": pack(result["filtered"], 8),
        "blur": pack(result["blur"], 8),
    }
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in arrays.items():
        (directory / f"{name}.hex").write_text(text)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Generate the dpd_engine test scenes.")
    parser.add_argument("scenes", nargs="*", help="scene names (default: all)")
    parser.add_argument("--out", type=Path, default=CASES, help="case directory")
    parser.add_argument("--dump", type=Path, help="also write intermediate arrays here")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing")
    args = parser.parse_args()

    names = args.scenes or list(SCENES)
    failed = []
    for name in names:
        start = time.perf_counter()
        files, result = scene_files(name)
        target = args.out / name
        if args.check:
            stale = [f for f, text in files.items()
                     if not (target / f).exists() or (target / f).read_text() != text]
            if stale:
                failed.append(name)
            status = "differs: " + " ".join(stale) if stale else "matches"
        else:
            target.mkdir(parents=True, exist_ok=True)
            for file, text in files.items():
                (target / file).write_text(text)
            status = "written"
        if args.dump:
            dump(result, args.dump / name)
        print(f"{name:12s} {status} ({time.perf_counter() - start:.1f} s)")

    if failed:
        sys.exit(f"stale cases: {' '.join(failed)}")


if __name__ == "__main__":
    main()
