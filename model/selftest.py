"""Self-test of the reference model: python3 -m model.selftest"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys

import numpy as np

from . import data, engine, reference, winograd
from .winograd import CHANNELS

GROUP_SIZES = [
    (1, 66, 4),
    (1, 130, 2),
    (1, 258, 6),
    (2, 100, 6),
    (2, 194, 4),
    (2, 2, 2),
    (3, 100, 6),
    (3, 130, 4),
    (3, 322, 2),
    (3, 1922, 2),
    (3, 64, 10),
]

ROUNDING_SENSITIVE = {}

SCHEDULE_SIZES = [(n, w, h) for n in (1, 2, 3) for w in (2, 64, 130, 1922, 4096) for h in (2, 4, 10, 4096)]


def other(rounding):
    return "half-even" if rounding == "half-up" else "half-up"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, function, *arguments):
        try:
            detail = function(*arguments)
        except (AssertionError, ArithmeticError, ValueError) as error:
            self.failed += 1
            print(f"FAIL {name}: {error}")
            return
        self.passed += 1
        print(f"PASS {name}" + (f" ({detail})" if detail else ""))


def check_rounding(model_rounding, rounding):
    rng = np.random.default_rng(11)
    directed = [
        (1, 1, 1, 0), (3, 1, 2, 2), (5, 1, 3, 2), (-1, 1, 0, 0), (-3, 1, -1, -2),
        (-5, 1, -2, -2), (10, 2, 3, 2), (-10, 2, -2, -2), (7, 0, 7, 7), (-7, 0, -7, -7),
        (2**47, 63, 0, 0), (-2**47, 63, 0, 0), (2**47, 40, 128, 128), (3 * 2**39, 40, 2, 2),
    ]
    for value, shift, half_up, half_even in directed:
        want = half_up if rounding == "half-up" else half_even
        got = int(winograd.round_shift(value, shift, model_rounding))
        assert got == want, f"{value} >> {shift} gave {got}, expected {want}"

    count = 0
    for shift in range(64):
        values = list(rng.integers(-2**48, 2**48, size=40))
        if shift:
            quotients = rng.integers(-2**20, 2**20, size=40)
            halves = [int(q) * 2**shift + 2**(shift - 1) for q in quotients]
            halves += [2**(shift - 1), -2**(shift - 1)]
            values += [value for value in halves if abs(value) < 2**48]
        values = np.array(values, dtype=np.int64)
        got = winograd.round_shift(values, shift, model_rounding)
        for value, result in zip(values, got):
            want = reference.rounded(value, shift, rounding)
            assert result == want, f"{value} >> {shift} gave {result}, expected {want}"
            count += 1
    return f"{count} values, shifts 0 to 63"


def check_transform_range():
    low = np.full((1, CHANNELS, 4, 4), -128)
    high = np.full((1, CHANNELS, 4, 4), 127)
    assert winograd.input_transform(low)[0, 0, 5] == -512, "all -128 window does not give -512 at position 5"
    assert winograd.input_transform(high).max() == 508, "all 127 window does not give 508"

    weights = np.zeros((CHANNELS, CHANNELS, 16), dtype=np.int64)
    weights[:, :, 5] = -128
    sums = winograd.tile_sums(low, weights)
    assert np.all(sums == 2**20), "position 5 products do not sum to 2^20"
    return "V reaches -512 and 508, M reaches 2^20"


def check_weight_transform():
    rng = np.random.default_rng(12)
    taps = data.exact_taps(rng)
    weights = winograd.transform_weights(taps)
    windows = rng.integers(-128, 128, size=(50, CHANNELS, 4, 4))
    sums = winograd.tile_sums(windows, weights)
    for i in range(2):
        for j in range(2):
            direct = np.einsum("kcuv,tcuv->tk", taps, windows[:, :, i:i + 3, j:j + 3])
            assert np.array_equal(sums[:, :, i, j], direct), f"tile output ({i}, {j}) differs from direct"

    rejected = taps.copy()
    rejected[0, 0, 1, 1] += 1
    try:
        winograd.transform_weights(rejected)
    except ValueError:
        return "50 tiles, inexact taps rejected"
    raise AssertionError("inexact taps were accepted")


def check_memory_layout():
    rng = np.random.default_rng(13)
    frame = data.random_frame(rng, 6, 4)
    layers = [engine.Layer(data.random_weights(rng), rng.integers(-2**31, 2**31, CHANNELS),
                           rng.integers(0, 2**16, CHANNELS), rng.integers(0, 64, CHANNELS)) for _ in range(3)]
    memory = engine.Memory()
    memory.write_frame(0x1010, frame)
    memory.write_layers(0x2100, layers)

    assert np.array_equal(memory.read_frame(0x1010, 6, 4), frame), "frame round trip"
    pixel = memory.data[0x1010 + 16 * (2 * 6 + 5):][:16].view(np.int8)
    assert np.array_equal(pixel, frame[2, 5]), "pixel (2, 5) not at base + 16(yW + x)"

    word = memory.data[0x2100 + 4096 + 16 * (16 * 3 + 7):][:16].view(np.int8)
    assert np.array_equal(word, layers[1].weights[3, 7]), "layer 2 word 16k + c"

    record = int.from_bytes(memory.data[0x2100 + 12288 + 16 * (8 * 2 + 2) + 8:][:8].tobytes(), "little")
    bias = record & 0xFFFFFFFF
    assert bias == int(layers[2].bias[5]) & 0xFFFFFFFF, "layer 3 k = 5 bias"
    assert (record >> 32) & 0xFFFF == layers[2].scale[5], "layer 3 k = 5 scale"
    assert (record >> 48) & 0x3F == layers[2].shift[5], "layer 3 k = 5 shift"

    for written, read in zip(layers, memory.read_layers(0x2100, 3)):
        for name in ("weights", "bias", "scale", "shift"):
            assert np.array_equal(getattr(written, name), getattr(read, name)), f"{name} round trip"
    return None


def check_schedule():
    for layers, width, height in SCHEDULE_SIZES:
        plan = engine.schedule(width, height, layers)
        half = height // 2
        tiles = {1: 32 * half, 2: 33 * (half + 1) + 32 * half, 3: 34 * half + 33 * (half + 1) + 32 * half}
        full = {1: half, 2: half, 3: half - 1}
        assert plan.tiles_per_round == tiles[layers], f"{layers} x {width} x {height}: tiles"
        assert plan.full_steps_per_round == full[layers], f"{layers} x {width} x {height}: full steps"

        releases = [row for step in plan.steps for row in step.releases]
        assert sorted(releases) == list(range(height)), f"{layers} x {width} x {height}: releases"

        for layer in range(1, layers + 1):
            margin = layers - layer
            rows = [band.row + i for step in plan.steps for band in step.bands if band.layer == layer for i in (0, 1)]
            expected = range(-margin, height + margin)
            assert set(range(height)) <= set(rows) <= set(expected), f"layer {layer} rows"
            assert len(rows) == len(set(rows)), f"layer {layer} computes a row twice"

        strips = [s for settings in plan.rounds for s in settings if s.cols]
        assert len(strips) == -(-width // 64), "strip count"
        assert sum(min(s.cols, 64) for s in strips) == width, "strip columns"

    plan = engine.schedule(1922, 2, 3)
    last = plan.rounds[-1]
    assert [s.cols for s in last] == [67, 66, 2, 0], "W = 1922: last round cols"
    assert last[1].first_column == -3 and last[1].last_column == 65, "W = 1922: strip 29 input columns"
    return f"{len(SCHEDULE_SIZES)} frame shapes"


def check_against_direct(layers, width, height, model_rounding, rounding):
    rng = np.random.default_rng(1000 * layers + width + height)
    frame = data.random_frame(rng, width, height)
    taps = [data.exact_taps(rng) for _ in range(layers)]
    weights = [winograd.transform_weights(t) for t in taps]
    group_layers = data.fitted_group(frame, layers, rng, weights=weights, scale_bits=3)

    group = engine.Group(0x10, 0x80020, 0xFE00, width, height, layers)
    memory = engine.Memory()
    memory.write_frame(group.input_address, frame)
    memory.write_layers(group.weight_address, group_layers)
    engine.run_group(memory, group, model_rounding)
    model = memory.read_frame(group.output_address, width, height)

    expected = frame
    for tap, layer in zip(taps, group_layers):
        expected = reference.direct_layer(expected, tap, layer.bias, layer.scale, layer.shift, rounding)

    wrong = np.argwhere(model != expected)
    assert not len(wrong), f"{len(wrong)} of {model.size} bytes differ, first at (y, x, k) = {tuple(int(i) for i in wrong[0])}"

    # Exact halves must reach the output, or this check could not see a rounding fault
    last = group_layers[-1]
    before_last = frame
    for tap, layer in zip(taps[:-1], group_layers[:-1]):
        before_last = reference.direct_layer(before_last, tap, layer.bias, layer.scale, layer.shift, rounding)
    flipped = reference.direct_layer(before_last, taps[-1], last.bias, last.scale, last.shift, other(rounding))
    sensitive = int(np.sum(flipped != expected))
    ROUNDING_SENSITIVE[layers] = ROUNDING_SENSITIVE.get(layers, 0) + sensitive
    return (f"zero {np.mean(expected == 0):.0%}, saturated {np.mean(expected == 127):.0%}, "
            f"{sensitive} bytes depend on rounding")


def check_rounding_sensitivity():
    for layers in (1, 2, 3):
        assert ROUNDING_SENSITIVE.get(layers), f"no {layers}-layer output byte depends on the rounding mode"
    return ", ".join(f"{count} bytes at {layers} layers" for layers, count in sorted(ROUNDING_SENSITIVE.items()))


def check_strips_against_frame(layers, width, height, model_rounding):
    rng = np.random.default_rng(2000 * layers + width + height)
    frame = data.random_frame(rng, width, height)
    group_layers = data.fitted_group(frame, layers, rng)

    group = engine.Group(0x0, 0x80000, 0xF000, width, height, layers)
    memory = engine.Memory()
    memory.write_frame(group.input_address, frame)
    memory.write_layers(group.weight_address, group_layers)
    by_frame = memory.copy()
    engine.run_group(memory, group, model_rounding, method="strips")
    engine.run_group(by_frame, group, model_rounding, method="frame")

    wrong = np.flatnonzero(memory.data != by_frame.data)
    assert not len(wrong), f"{len(wrong)} bytes differ, first at byte address {wrong[0]:#x}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rounding", choices=winograd.ROUNDING_MODES, default="half-up",
                        help="rounding of the model and of the direct reference")
    parser.add_argument("--flip-rounding", action="store_true",
                        help="run the model with the other rounding, which the checks must catch")
    arguments = parser.parse_args()

    rounding = arguments.rounding
    model_rounding = other(rounding) if arguments.flip_rounding else rounding
    print(f"model rounding {model_rounding}, reference rounding {rounding}")

    checks = Checks()
    checks.run("rounding", check_rounding, model_rounding, rounding)
    checks.run("transform range", check_transform_range)
    checks.run("weight transform", check_weight_transform)
    checks.run("memory layout", check_memory_layout)
    checks.run("schedule", check_schedule)
    for layers, width, height in GROUP_SIZES:
        checks.run(f"direct {layers} layers {width} x {height}",
                   check_against_direct, layers, width, height, model_rounding, rounding)
    checks.run("rounding sensitivity", check_rounding_sensitivity)
    for layers, width, height in GROUP_SIZES:
        checks.run(f"strips {layers} layers {width} x {height}",
                   check_strips_against_frame, layers, width, height, model_rounding)

    verdict = "PASS" if checks.failed == 0 else "FAIL"
    print(f"selftest {verdict}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
