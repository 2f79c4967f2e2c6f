import numpy as np

WIDTH = 512
HALF_WIDTH = 256
COARSE_DISPARITIES = 32
FINE_DISPARITIES = 64
LANES = 16

SETTING_NAMES = ("HEIGHT", "P1", "P2", "P2_EDGE", "EDGE_THRESH",
                 "CONF_GAIN", "FILT_EDGE", "FILT_CONF")

RESET_SETTINGS = {
    "HEIGHT": 64,
    "P1": 8,
    "P2": 32,
    "P2_EDGE": 16,
    "EDGE_THRESH": 64,
    "CONF_GAIN": 16,
    "FILT_EDGE": 32,
    "FILT_CONF": 8,
    "FOCUS": [0] * 64,
}

RECIP = [0] + [(131072 + n) // (2 * n) for n in range(1, 26)]


def clamped_shifts(image, radius):
    """Yield (dy, dx, shifted) over the window in raster order, borders replicated."""
    height, width = image.shape[:2]
    pad_width = [(radius, radius), (radius, radius)] + [(0, 0)] * (image.ndim - 2)
    padded = np.pad(image, pad_width, mode="edge")
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            yield dy, dx, padded[radius + dy:radius + dy + height,
                                 radius + dx:radius + dx + width]


def census(image, radius):
    code = np.zeros(image.shape, dtype=np.uint64)
    bit = 0
    for dy, dx, neighbour in clamped_shifts(image, radius):
        if dy == 0 and dx == 0:
            continue
        code |= (neighbour < image).astype(np.uint64) << np.uint64(bit)
        bit += 1
    return code


def hamming_costs(code_left, code_right, disparities, out_of_range):
    """Cost of every column against the right code d columns to its left."""
    rows, width = code_left.shape
    costs = np.full((rows, width, disparities), out_of_range, dtype=np.int64)
    for d in range(disparities):
        diff = code_left[:, d:] ^ code_right[:, :width - d]
        costs[:, d:, d] = np.bitwise_count(diff)
    return costs


def box_sum(costs, radius=2):
    total = np.zeros(costs.shape, dtype=np.int64)
    for _, _, shifted in clamped_shifts(costs, radius):
        total += shifted
    return total


# COARSE PASS

def coarse_pass(half_left, half_right):
    census_left = census(half_left, 2)
    census_right = census(half_right, 2)
    costs = hamming_costs(census_left, census_right, COARSE_DISPARITIES, 31)
    box = box_sum(costs)
    winner = np.argmin(box, axis=2)
    return census_left, census_right, costs, box, winner


# FINE WINDOW AND COSTS

def window_base(coarse_winner, height):
    rows = np.arange(height) // 2
    cols = np.arange(WIDTH) // 2
    dc = coarse_winner[rows[:, None], cols[None, :]]
    return np.clip(2 * dc - 8, 0, FINE_DISPARITIES - LANES)


def window_costs(all_costs, base):
    """Pick the 16 window disparities, lowest disparity first."""
    index = base[..., None] + np.arange(LANES)
    return np.take_along_axis(all_costs, index, axis=-1)


# SEMI-GLOBAL AGGREGATION

def spread(path_cost, base):
    """Place window costs into a 66-entry row (disparity d at d+1), 255 elsewhere."""
    full = np.full(path_cost.shape[:-1] + (FINE_DISPARITIES + 2,), 255, dtype=np.int64)
    index = base[..., None] + 1 + np.arange(LANES)
    np.put_along_axis(full, index, path_cost, axis=-1)
    return full


def sgm_step(previous_full, cost, base, luma, previous_luma, settings):
    penalty2 = np.where(np.abs(luma - previous_luma) > settings["EDGE_THRESH"],
                        settings["P2_EDGE"], settings["P2"])
    low = previous_full.min(axis=-1)
    index = base[..., None] + 1 + np.arange(LANES)
    same = np.take_along_axis(previous_full, index, axis=-1)
    below = np.take_along_axis(previous_full, index - 1, axis=-1)
    above = np.take_along_axis(previous_full, index + 1, axis=-1)
    step = np.minimum(np.minimum(same, below + settings["P1"]),
                      np.minimum(above + settings["P1"], (low + penalty2)[..., None]))
    return np.minimum(255, cost + step - low[..., None])


def aggregate(cost, base, luma, settings):
    height, width = base.shape
    paths = {name: np.zeros(cost.shape, dtype=np.int64)
             for name in ("left", "up", "upleft", "upright")}

    # Left path
    left = paths["left"]
    left[:, 0] = cost[:, 0]
    for x in range(1, width):
        previous = spread(left[:, x - 1], base[:, x - 1])
        left[:, x] = sgm_step(previous, cost[:, x], base[:, x],
                              luma[:, x], luma[:, x - 1], settings)

    # Up paths
    for name in ("up", "upleft", "upright"):
        paths[name][0] = cost[0]
    for y in range(1, height):
        up = spread(paths["up"][y - 1], base[y - 1])
        paths["up"][y] = sgm_step(up, cost[y], base[y], luma[y], luma[y - 1], settings)

        upleft = spread(paths["upleft"][y - 1, :-1], base[y - 1, :-1])
        paths["upleft"][y, 0] = cost[y, 0]
        paths["upleft"][y, 1:] = sgm_step(upleft, cost[y, 1:], base[y, 1:],
                                          luma[y, 1:], luma[y - 1, :-1], settings)

        upright = spread(paths["upright"][y - 1, 1:], base[y - 1, 1:])
        paths["upright"][y, -1] = cost[y, -1]
        paths["upright"][y, :-1] = sgm_step(upright, cost[y, :-1], base[y, :-1],
                                            luma[y, :-1], luma[y - 1, 1:], settings)

    total = sum(paths.values())
    return paths, total


# SELECTION AND CONFIDENCE

def select(total, base, conf_gain):
    best_index = np.argmin(total, axis=-1)
    best = np.take_along_axis(total, best_index[..., None], axis=-1)[..., 0]
    far = np.abs(np.arange(LANES) - best_index[..., None]) >= 2
    second = np.where(far, total, np.iinfo(np.int64).max).min(axis=-1)
    confidence = np.minimum(255, ((second - best) * conf_gain) >> 4)
    return base + best_index, confidence


# EDGE-AWARE FILTER

def edge_filter(disparity, confidence, luma, settings):
    count = np.zeros(disparity.shape, dtype=np.int64)
    total = np.zeros(disparity.shape, dtype=np.int64)
    stacked = np.stack([disparity, confidence, luma], axis=-1)

    # Window positions that clamp back onto the centre pixel are neighbours and
    # take the neighbour test, only offset (0, 0) is taken unconditionally.
    for dy, dx, shifted in clamped_shifts(stacked, 2):
        n_disp, n_conf, n_luma = shifted[..., 0], shifted[..., 1], shifted[..., 2]
        if dy == 0 and dx == 0:
            used = np.ones(disparity.shape, dtype=bool)
        else:
            used = ((np.abs(n_luma - luma) <= settings["FILT_EDGE"])
                    & (n_conf >= settings["FILT_CONF"]))
        count += used
        total += np.where(used, n_disp, 0)

    recip = np.array(RECIP, dtype=np.int64)
    return (total * recip[count] + 8192) >> 14


# FOCUS TABLE AND OUTPUT

def blur_radius(filtered, focus):
    table = np.array(focus, dtype=np.int64)
    index = filtered >> 2
    frac = filtered & 3
    return (table[index] * (4 - frac) + table[np.minimum(index + 1, 63)] * frac) >> 2


def output_beats(blur, filtered, confidence):
    first = np.zeros(blur.shape, dtype=np.int64)
    first[0, 0] = 1
    last = np.zeros(blur.shape, dtype=np.int64)
    last[:, -1] = 1
    beats = blur | (filtered << 8) | (confidence << 16) | (first << 24) | (last << 25)
    return [int(v) for v in beats.ravel()]


def run_stripe(left, right, half_left, half_right, settings):
    """Process one stripe and return the output beats and every intermediate array."""
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    half_left = np.asarray(half_left, dtype=np.int64)
    half_right = np.asarray(half_right, dtype=np.int64)
    height = settings["HEIGHT"]
    assert left.shape == right.shape == (height, WIDTH)
    assert half_left.shape == half_right.shape == (height // 2, HALF_WIDTH)

    coarse_left, coarse_right, coarse_cost, box, dc = coarse_pass(half_left, half_right)

    base = window_base(dc, height)
    fine_left = census(left, 3)
    fine_right = census(right, 3)
    all_costs = hamming_costs(fine_left, fine_right, FINE_DISPARITIES, 63)
    cost = window_costs(all_costs, base)

    paths, total = aggregate(cost, base, left, settings)
    disparity, confidence = select(total, base, settings["CONF_GAIN"])
    filtered = edge_filter(disparity, confidence, left, settings)
    blur = blur_radius(filtered, settings["FOCUS"])

    return {
        "beats": output_beats(blur, filtered, confidence),
        "coarse_census_left": coarse_left,
        "coarse_census_right": coarse_right,
        "coarse_cost": coarse_cost,
        "box_sum": box,
        "dc": dc,
        "base": base,
        "fine_census_left": fine_left,
        "fine_census_right": fine_right,
        "fine_cost": cost,
        "path_left": paths["left"],
        "path_up": paths["up"],
        "path_upleft": paths["upleft"],
        "path_upright": paths["upright"],
        "sum": total,
        "disparity": disparity,
        "confidence": confidence,
        "filtered": filtered,
        "blur": blur,
    }


def to_lanes(window_values, base):
    """Reorder window values (lowest disparity first) so that lane l holds d = l mod 16."""
    lane = np.arange(LANES)
    index = (lane - base[..., None]) % LANES
    return np.take_along_axis(window_values, index, axis=-1)
