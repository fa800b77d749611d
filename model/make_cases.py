"""Generate the testbench's cases: python3 -m model.make_cases [--out tests/cases]"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys
from pathlib import Path

import numpy as np

from . import data, engine, winograd
from .engine import Group, Layer, Memory, MEMORY_BYTES, WEIGHT_BLOCK_BYTES, WORD_BYTES

COMMAND = "python3 -m model.make_cases --out tests/cases"
PAGE = 4096
CANARY = 0xA5
GUARD_BYTES = 2 * WORD_BYTES


class CaseBuilder:
    """Memory images and descriptors of one case, built group by group."""

    def __init__(self, name, seed, aligned=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.aligned = aligned
        self.initial = Memory()
        self.work = Memory()
        self.next_page = 1
        self.groups = []
        self.plans = []
        self.notes = []

    def allocate(self, size, offset):
        """Start of a fresh region, offset into its first page unless the case is aligned."""
        start = self.next_page * PAGE + (0 if self.aligned else offset)
        end = start + size + GUARD_BYTES
        if end > MEMORY_BYTES:
            raise ValueError(f"{self.name}: memory full")
        self.next_page = -(-end // PAGE)
        return start

    def both(self, action, *arguments):
        action(self.initial, *arguments)
        action(self.work, *arguments)

    def input_frame(self, frame):
        height, width, _ = frame.shape
        address = self.allocate(WORD_BYTES * width * height, 0x10)
        self.both(Memory.write_frame, address, frame)
        return address

    def output_frame(self, width, height):
        """An output region filled with canary bytes, two words past each end too."""
        address = self.allocate(WORD_BYTES * width * height + GUARD_BYTES, 0x20 + GUARD_BYTES)
        self.both(Memory.fill, address - GUARD_BYTES, WORD_BYTES * width * height + 2 * GUARD_BYTES, CANARY)
        return address

    def add_group(self, input_address, width, height, layers):
        weight_address = self.allocate(WEIGHT_BLOCK_BYTES, 0x100)
        output_address = self.output_frame(width, height)
        group = Group(input_address, output_address, weight_address, width, height, len(layers))
        group.check()
        self.both(Memory.write_layers, weight_address, layers)

        by_frame = self.work.copy()
        plan = engine.run_group(self.work, group)
        engine.run_group(by_frame, group, method="frame")
        if not np.array_equal(self.work.data, by_frame.data):
            raise AssertionError(f"{self.name}: strip and frame computations differ")

        self.groups.append(group)
        self.plans.append(plan)
        return group

    def random_group(self, width, height, layer_count, bias_sign="mixed", input_address=None):
        """A group of fitted random layers on a new random input or on an earlier output."""
        if input_address is None:
            frame = data.random_frame(self.rng, width, height)
            input_address = self.input_frame(frame)
        else:
            frame = self.work.read_frame(input_address, width, height)
        layers = data.fitted_group(frame, layer_count, self.rng, bias_sign)
        return self.add_group(input_address, width, height, layers)

    def output(self, group):
        return self.work.read_frame(group.output_address, group.width, group.height)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "memory.hex").write_text("\n".join(self.initial.hex_lines()) + "\n")
        (folder / "expected.hex").write_text("\n".join(self.work.hex_lines()) + "\n")
        registers = [len(self.groups)]
        for group in self.groups:
            registers += group.registers()
        (folder / "groups.hex").write_text("".join(f"{value:08x}\n" for value in registers))

    def summary(self):
        tiles = sum(plan.tiles for plan in self.plans)
        outputs = sum(plan.output_tiles for plan in self.plans)
        words = len(self.work.nonzero_words())
        pixels = np.concatenate([self.output(group).ravel() for group in self.groups])
        line = (f"{self.name}: groups {len(self.groups)}, tiles {tiles} per partition, "
                f"output tiles {outputs}, expected nonzero words {words}, "
                f"output bytes 0: {np.mean(pixels == 0):.0%}, 127: {np.mean(pixels == 127):.0%}")
        return "; ".join([line] + self.notes)


def check_bias_signs(builder):
    """Every case with mixed biases holds both signs in every group."""
    for group in builder.groups:
        layers = builder.work.read_layers(group.weight_address, group.layers)
        bias = np.concatenate([layer.bias for layer in layers])
        if not (bias.min() < 0 < bias.max()):
            raise AssertionError(f"{builder.name}: a group has biases of one sign")


# Cases

def workload(builder):
    first = builder.random_group(512, 8, 3)
    builder.random_group(512, 8, 3, input_address=first.output_address)
    check_bias_signs(builder)


def o1_h10(builder):
    builder.random_group(512, 10, 3)
    check_bias_signs(builder)


def layers12(builder):
    builder.random_group(256, 8, 1)
    builder.random_group(256, 8, 2)
    check_bias_signs(builder)


def edges(builder):
    for width, height in ((100, 6), (224, 4), (130, 4)):
        builder.random_group(width, height, 3, bias_sign="positive")
    for group in builder.groups:
        for layer in builder.work.read_layers(group.weight_address, group.layers):
            assert layer.bias.min() > 0, "edges: a bias is not positive"


def quant(builder):
    rng = builder.rng
    width, height = 64, 4

    # Small values with a -128 block (columns 9 to 12) and a 127 block (40 to 43)
    frame = rng.integers(-8, 9, size=(height, width, winograd.CHANNELS))
    frame[:, 9:13] = -128
    frame[:, 40:44] = 127
    weights = rng.integers(-3, 4, size=(winograd.CHANNELS, winograd.CHANNELS, winograd.POSITIONS))
    weights[0:2, :, 5] = -128

    sums = winograd.frame_sums(frame, weights, 0)
    bias, scale, shift = data.fit_parameters(sums, rng)
    directed = {2: (1, 0), 3: (1, 0), 4: (1, 0), 5: (1, 1), 6: (1, 1), 7: (1, 1), 8: (1, 1),
                9: (3, 2), 10: (3, 2), 11: (5, 3), 12: (5, 3)}
    for k, (channel_scale, channel_shift) in directed.items():
        values = sums[..., k].ravel()
        small = values[np.abs(values) < 20000]
        bias[k] = -round(np.percentile(small, 40 if k % 2 else 60))
        scale[k], shift[k] = channel_scale, channel_shift

    # Widest scaled value (about 2^47), and the largest shift
    bias[14], scale[14], shift[14] = 2**31 - 1, 2**16 - 1, 40
    bias[15], scale[15], shift[15] = 2**31 - 1, 2**16 - 1, 63
    layer = Layer(weights, bias, scale, shift)

    windows = np.lib.stride_tricks.sliding_window_view(np.pad(frame, ((1, 1), (1, 1), (0, 0))), (4, 4), axis=(0, 1))
    transformed = winograd.input_transform(windows[::2, ::2])
    assert transformed.min() == -512 and transformed.max() == 508, "quant: V does not reach -512 and 508"

    scaled = (sums + bias) * scale
    limited = np.minimum(shift, 62)
    halves = (shift > 0) & (scaled % (np.int64(1) << limited) == (np.int64(1) << limited) >> 1)
    output_half_up = winograd.requantize(sums, bias, scale, shift, "half-up")
    output_half_even = winograd.requantize(sums, bias, scale, shift, "half-even")
    sensitive = int(np.sum(output_half_up != output_half_even))
    assert sensitive and np.any(halves & (scaled < 0)), "quant: exact halves missing"
    assert np.any(output_half_up[..., 2:5] == 127) and np.any(output_half_up[..., 2:5] == 0), "quant: shift 0 spread"

    group = builder.add_group(builder.input_frame(frame), width, height, [layer])
    check = builder.output(group)
    assert np.all(check[:, 9:13, 0:2] == 127), "quant: the -128 block does not saturate channels 0 and 1"
    builder.notes.append(f"exact halves {int(np.sum(halves & (scaled > 0)))} positive and "
                         f"{int(np.sum(halves & (scaled < 0)))} negative, "
                         f"{sensitive} bytes differ under half-to-even")

    builder.random_group(64, 2, 3)


def banks(builder):
    for _ in range(3):
        builder.random_group(128, 4, 3)
    check_bias_signs(builder)


def resets(builder):
    builder.random_group(256, 6, 3)
    check_bias_signs(builder)


def errors(builder):
    builder.random_group(128, 4, 1)
    check_bias_signs(builder)


def full_rate(builder):
    for width, height, layers in ((54, 8, 2), (64, 16, 1), (34, 12, 1), (44, 10, 1), (60, 8, 1), (50, 8, 2)):
        builder.random_group(width, height, layers)
    check_bias_signs(builder)


def pulses(builder):
    builder.random_group(142, 2, 1)
    builder.random_group(16, 2, 1)
    check_bias_signs(builder)


# Each case has a seed of its own, so that a new case changes no other
# case's data. Seed 9 belongs to the rounding case of the late change.
CASES = [
    ("workload", 1, workload, True, "two queued three-layer groups, the second reading the first's output"),
    ("o1_h10", 2, o1_h10, True, "one three-layer group ten rows high"),
    ("layers12", 3, layers12, False, "a one-layer group, then a two-layer group on another input"),
    ("edges", 4, edges, False, "frames ending inside a strip, every bias positive"),
    ("quant", 5, quant, False, "directed extremes, exact halves and shift 0, then three layers two rows high"),
    ("banks", 6, banks, False, "three back-to-back groups with distinct weights"),
    ("resets", 7, resets, False, "one group, for a core reset in mid-traffic and a rerun"),
    ("errors", 8, errors, False, "one one-layer group, for error responses"),
    ("full_rate", 10, full_rate, False, "one-strip frames of one and two layers, for the full input rate"),
    ("pulses", 11, pulses, False, "a group to abort by short core resets, then a small group"),
]


def readme(builders):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "These files are generated by the reference model. Do not edit them by hand;",
        "regenerate them from the repository root with::",
        "",
        f"    {COMMAND}",
        "",
        "Each case folder holds three files that the testbench reads with ``$readmemh``.",
        "Memory is 65,536 words of 128 bits, and a word's index is its byte address",
        "divided by 16. A word is written most significant digit first, so byte 0 of",
        "the word is in the last two digits. The testbench must clear its memory",
        "array before loading a file, because words that are not listed are 0.",
        "",
        "================  ============================================================",
        "File              Contents",
        "================  ============================================================",
        "``memory.hex``    initial memory image, ``@index`` lines before each run of",
        "                  nonzero words; words not listed are 0",
        "``expected.hex``  memory image after every group of the case has run, in the",
        "                  same form; every nonzero word is listed",
        "``groups.hex``    32-bit words: the number of groups, then nine per group",
        "                  (``IN_LO``, ``IN_HI``, ``OUT_LO``, ``OUT_HI``, ``WGT_LO``,",
        "                  ``WGT_HI``, ``WIDTH``, ``HEIGHT``, ``LAYERS``)",
        "================  ============================================================",
        "",
        "Every output frame, and two words before and after it, start filled with",
        f"0x{CANARY:02x} bytes, which no output pixel can hold. A pixel that the engine",
        "fails to write, or a write outside the frame, therefore shows as a mismatch",
        "even where the expected value is zero.",
        "",
        "==========  ====================================================================",
        "Case        Contents",
        "==========  ====================================================================",
    ]
    lines += [f"{name:<10}  {description}" for name, _, _, _, description in CASES]
    lines += [
        "==========  ====================================================================",
        "",
        "In the table below, tiles are the tiles issued to each partition (every partition",
        "runs every tile of a round), and full steps are the band-steps per round in",
        "which every layer computes a band.",
        "",
        "==========  =====  ==========  ======  ======  ======  ==========",
        "Case        Group  Frame       Layers  Rounds  Tiles   Full steps",
        "==========  =====  ==========  ======  ======  ======  ==========",
    ]
    for builder in builders:
        for index, plan in enumerate(builder.plans, 1):
            frame = f"{plan.width} x {plan.height}"
            lines.append(f"{builder.name:<10}  {index:<5}  {frame:<10}  {plan.layers:<6}  "
                         f"{len(plan.rounds):<6}  {plan.tiles:<6}  {plan.full_steps_per_round}")
    lines.append("==========  =====  ==========  ======  ======  ======  ==========")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    names = [name for name, *_ in CASES]
    unknown = set(arguments.cases) - set(names)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    builders = []
    for name, seed, build, aligned, _ in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        builder = CaseBuilder(name, seed, aligned)
        build(builder)
        builder.write(arguments.out / name)
        builders.append(builder)
        print(builder.summary())

    if not arguments.cases:
        (arguments.out / "README.rst").write_text(readme(builders))
    return 0


if __name__ == "__main__":
    sys.exit(main())
