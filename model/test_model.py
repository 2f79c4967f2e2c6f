import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpd_model as model
from make_cases import half_resolution, make_settings, right_from_left


# CENSUS

def test_census_of_flat_image_is_zero():
    flat = np.full((16, 32), 517)
    assert not model.census(flat, 2).any()
    assert not model.census(flat, 3).any()


def test_census_bit_order():
    image = np.full((9, 9), 100)
    image[2, 2] = 50
    assert model.census(image, 2)[4, 4] == 1 << 0
    image[4, 5] = 50
    assert model.census(image, 2)[4, 4] == (1 << 0) | (1 << 12)
    image = np.full((9, 9), 100)
    image[7, 7] = 99
    assert model.census(image, 3)[4, 4] == 1 << 47


# COARSE PASS

def test_box_sum_counts_clamped_corner():
    costs = np.zeros((8, 8, 1), dtype=np.int64)
    costs[0, 0, 0] = 1
    box = model.box_sum(costs)
    assert box[0, 0, 0] == 9
    assert box[2, 2, 0] == 1
    assert box[3, 3, 0] == 0


def test_coarse_cost_left_border():
    rng = np.random.default_rng(1)
    image = rng.integers(0, 1024, (8, model.HALF_WIDTH))
    _, _, costs, _, _ = model.coarse_pass(image, image)
    assert (costs[:, 0, 1:] == 31).all()
    assert (costs[:, 5, 6:] == 31).all()
    assert (costs[:, :, 0] == 0).all()


# AGGREGATION

def test_sgm_step_by_hand():
    settings = make_settings(16, P1=8, P2=32, P2_EDGE=16, EDGE_THRESH=64)
    previous = [50, 40, 30, 20, 10, 60, 70, 80, 90, 100, 110, 120, 130, 140, 150, 12]
    cost = np.zeros((1, 2, 16), dtype=np.int64)
    cost[0, 0] = previous
    cost[0, 1] = 5
    cost[0, 1, 15] = 250
    base = np.array([[0, 2]])

    # Window of p is 2 to 17, predecessor minimum is 10 at d = 4
    expected = [5 + 18, 5 + 8, 5 + 0, 5 + 8] + [5 + 32] * 8 + [5 + 10, 5 + 2, 5 + 10, 255]
    paths, _ = model.aggregate(cost, base, np.array([[300, 310]]), settings)
    assert paths["left"][0, 1].tolist() == expected
    assert paths["up"][0, 1].tolist() == cost[0, 1].tolist()

    # A luma step above EDGE_THRESH swaps in P2_EDGE
    cost[0, 1, 15] = 5
    paths, _ = model.aggregate(cost, base, np.array([[300, 400]]), settings)
    assert paths["left"][0, 1, 15] == 5 + 16

    # With large penalties the masked value 255 itself is the minimum
    settings = make_settings(16, P1=100, P2=200, P2_EDGE=200, EDGE_THRESH=64)
    cost[0, 0] = 200
    paths, _ = model.aggregate(cost, base, np.array([[300, 310]]), settings)
    assert paths["left"][0, 1].tolist() == [5] * 14 + [5 + 55] * 2


# SELECTION AND FILTER

def test_select_ties_and_second():
    total = np.array([[[9, 7, 7, 3, 3, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9]]])
    disparity, confidence = model.select(total, np.array([[10]]), 16)
    assert disparity[0, 0] == 13
    assert confidence[0, 0] == 7 - 3


def test_recip():
    assert model.RECIP[1] == 65536
    assert model.RECIP[3] == 21845
    assert model.RECIP[25] == 2621
    for n in range(1, 26):
        assert model.RECIP[n] == round(65536 / n)
        for d in range(64):
            assert (n * d * model.RECIP[n] + 8192) >> 14 == 4 * d


# WHOLE STRIPE

def test_plane_gives_its_disparity():
    # Even disparities only, because an odd one is a half-pixel shift at half
    # resolution and the coarse winner may then miss on white noise.
    rng = np.random.default_rng(7)
    for d in (4, 22, 40, 60):
        left = rng.integers(0, 1024, (16, model.WIDTH))
        right = right_from_left(left, np.full(left.shape, d))
        settings = make_settings(16, focus=range(64))
        result = model.run_stripe(left, right, half_resolution(left),
                                  half_resolution(right), settings)
        inside = np.s_[:, 2 * d + 16:480]
        assert (result["disparity"][inside] == d).all()
        assert (result["filtered"][inside] == 4 * d).all()
        assert (result["blur"][inside] == d).all()


def test_output_flags():
    rng = np.random.default_rng(3)
    left = rng.integers(0, 1024, (16, model.WIDTH))
    settings = make_settings(16)
    result = model.run_stripe(left, left, half_resolution(left), half_resolution(left), settings)
    beats = np.array(result["beats"]).reshape(16, model.WIDTH)
    assert len(result["beats"]) == 16 * model.WIDTH
    assert (beats >> 24 & 1).sum() == 1 and beats[0, 0] >> 24 & 1
    assert (beats[:, -1] >> 25 & 1).all() and not (beats[:, :-1] >> 25 & 1).any()
    assert not (beats >> 26).any()


def test_lane_order():
    window = np.arange(16)[None, :] + 100
    lanes = model.to_lanes(window, np.array([6]))
    assert lanes[0, 6] == 100
    assert lanes[0, 5] == 115
    assert lanes[0, 0] == 110


if __name__ == "__main__":
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {name}  {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
