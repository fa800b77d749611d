"""Reference model of the engine as seen in DRAM, with its band-step schedule."""

from dataclasses import dataclass, field

import numpy as np

from . import winograd
from .winograd import CHANNELS, POSITIONS

STRIP_WIDTH = 64
PARTITIONS = 4
BUFFER_COLUMNS = 70
BUFFER_FIRST_COLUMN = -3
COLUMN_LIMIT = 67
FRAME_MAX = 4096

MEMORY_BYTES = 1 << 20
WORD_BYTES = 16
LAYER_BLOCK_BYTES = 4096
PARAMETER_OFFSET = 12288
WEIGHT_BLOCK_BYTES = PARAMETER_OFFSET + 3 * 8 * WORD_BYTES


@dataclass
class Layer:
    """Transformed weights U (k, c, p) and the per-channel parameters."""

    weights: np.ndarray
    bias: np.ndarray
    scale: np.ndarray
    shift: np.ndarray

    def __post_init__(self):
        self.weights = np.asarray(self.weights, dtype=np.int64).reshape(CHANNELS, CHANNELS, POSITIONS)
        self.bias = np.asarray(self.bias, dtype=np.int64).reshape(CHANNELS)
        self.scale = np.asarray(self.scale, dtype=np.int64).reshape(CHANNELS)
        self.shift = np.asarray(self.shift, dtype=np.int64).reshape(CHANNELS)
        if self.weights.min() < -128 or self.weights.max() > 127:
            raise ValueError("weight outside INT8")
        if self.bias.min() < -2**31 or self.bias.max() >= 2**31:
            raise ValueError("bias outside 32 bits")
        if self.scale.min() < 0 or self.scale.max() >= 2**16:
            raise ValueError("scale outside 16 bits")
        if self.shift.min() < 0 or self.shift.max() > 63:
            raise ValueError("shift outside 0..63")


@dataclass
class Group:
    """A group descriptor, with byte addresses."""

    input_address: int
    output_address: int
    weight_address: int
    width: int
    height: int
    layers: int

    def check(self):
        for size in (self.width, self.height):
            if size % 2 or not 2 <= size <= FRAME_MAX:
                raise ValueError(f"frame size {size} is not even in 2..{FRAME_MAX}")
        if not 1 <= self.layers <= 3:
            raise ValueError("a group has one to three layers")
        if self.input_address % 16 or self.output_address % 32 or self.weight_address % 256:
            raise ValueError("input, output or weight address misaligned")

    @property
    def frame_bytes(self):
        return WORD_BYTES * self.width * self.height

    def registers(self):
        """IN_LO, IN_HI, OUT_LO, OUT_HI, WGT_LO, WGT_HI, WIDTH, HEIGHT, LAYERS."""
        words = []
        for address in (self.input_address, self.output_address, self.weight_address):
            words.append(address & 0xFFFFFFFF)
            words.append((address >> 32) & 0xFF)
        words += [self.width, self.height, self.layers]
        return words


def pack_parameters(bias, scale, shift):
    """One 64-bit record: bias in 31:0, scale in 47:32, shift in 53:48."""
    return (int(bias) & 0xFFFFFFFF) | (int(scale) << 32) | (int(shift) << 48)


def unpack_parameters(record):
    bias = record & 0xFFFFFFFF
    if bias >= 2**31:
        bias -= 2**32
    return bias, (record >> 32) & 0xFFFF, (record >> 48) & 0x3F


class Memory:
    """Byte image of the 1 MB memory that the testbench gives the engine."""

    def __init__(self, data=None):
        if data is None:
            data = np.zeros(MEMORY_BYTES, dtype=np.uint8)
        self.data = data

    def copy(self):
        return Memory(self.data.copy())

    def fill(self, address, length, byte):
        self.data[address:address + length] = byte

    def read_frame(self, address, width, height):
        raw = self.data[address:address + WORD_BYTES * width * height]
        return raw.view(np.int8).reshape(height, width, CHANNELS).astype(np.int64)

    def write_frame(self, address, frame):
        frame = np.asarray(frame)
        self.data[address:address + frame.size] = frame.astype(np.int8).view(np.uint8).ravel()

    def write_layers(self, address, layers):
        for index, layer in enumerate(layers):
            block = address + LAYER_BLOCK_BYTES * index
            weights = layer.weights.astype(np.int8).view(np.uint8).ravel()
            self.data[block:block + weights.size] = weights

            for k in range(CHANNELS):
                record = pack_parameters(layer.bias[k], layer.scale[k], layer.shift[k])
                place = address + PARAMETER_OFFSET + WORD_BYTES * (8 * index + k // 2) + 8 * (k % 2)
                self.data[place:place + 8] = np.frombuffer(record.to_bytes(8, "little"), dtype=np.uint8)

    def read_layers(self, address, count):
        layers = []
        for index in range(count):
            block = address + LAYER_BLOCK_BYTES * index
            raw = self.data[block:block + CHANNELS * CHANNELS * POSITIONS]
            weights = raw.view(np.int8).reshape(CHANNELS, CHANNELS, POSITIONS)

            fields = []
            for k in range(CHANNELS):
                place = address + PARAMETER_OFFSET + WORD_BYTES * (8 * index + k // 2) + 8 * (k % 2)
                fields.append(unpack_parameters(int.from_bytes(self.data[place:place + 8].tobytes(), "little")))
            bias, scale, shift = zip(*fields)
            layers.append(Layer(weights, bias, scale, shift))
        return layers

    def nonzero_words(self):
        words = self.data.reshape(-1, WORD_BYTES)
        return np.flatnonzero(words.any(axis=1))

    def hex_lines(self):
        """Lines for $readmemh: "@index" before each run of nonzero words."""
        words = self.data.reshape(-1, WORD_BYTES)
        lines = []
        previous = None
        for index in self.nonzero_words():
            if previous is None or index != previous + 1:
                lines.append(f"@{index:x}")
            lines.append(words[index][::-1].tobytes().hex())
            previous = index
        return lines


# Schedule

@dataclass(frozen=True)
class Band:
    layer: int
    row: int
    tiles: int


@dataclass
class Step:
    index: int
    bands: list
    releases: list
    full: bool


@dataclass(frozen=True)
class StripSetting:
    partition: int
    strip: int
    left: bool
    cols: int
    first_column: int
    last_column: int

    @property
    def columns(self):
        return max(0, self.last_column - self.first_column + 1)


@dataclass
class Schedule:
    width: int
    height: int
    layers: int
    ring_rows: int
    strips: int
    rounds: list
    steps: list = field(default_factory=list)

    @property
    def tiles_per_round(self):
        return sum(band.tiles for step in self.steps for band in step.bands)

    @property
    def tiles(self):
        return self.tiles_per_round * len(self.rounds)

    @property
    def full_steps_per_round(self):
        return sum(step.full for step in self.steps)

    @property
    def output_tiles(self):
        return (self.width // 2) * (self.height // 2)

    @property
    def input_beats(self):
        return self.height * sum(setting.columns for settings in self.rounds for setting in settings)


def ring_rows(layers):
    """Row slots of the input ring: the input takes the slots that layers leave idle."""
    return {1: 12, 2: 8, 3: 4}[layers]


def step_offset(layers):
    return 0 if layers == 2 else 1


def schedule(width, height, layers):
    """The band-step schedule of a group, the same for every partition.

    Strip i starts at frame column 64i and goes to partition i mod 4 in round
    i div 4. A round has T band-steps (T = H/2 for one layer, H/2 + 1 for two
    or three). In step t, layer l computes the band with top row
    r = 2t + e - l (e = 0 for two layers, 1 otherwise), if row r or r + 1 is
    in the frame. The band has 32 + m tiles, m = n - l being the layer's
    margin, at strip columns -m, -m + 2, ... A step is full when every layer
    computes a band in it.

    Input rows are released by layer 1: band r releases rows r - 1 and r, and
    the round's last layer-1 band also releases r + 1 and r + 2, counting only
    rows in the frame. Every frame row is released once a round.

    Each round's StripSetting gives, per partition, the strip, the left flag,
    cols (frame columns from the strip's first to the right edge, saturated
    at 67, 0 for no strip) and the strip columns of the input rows it receives
    (-n to 63 + n, clipped to the frame). The partition runs every tile of
    the round even without a strip, so the tiles issued to each partition are
    tiles_per_round times the number of rounds.
    """
    Group(0, 0, 0, width, height, layers).check()
    strips = -(-width // STRIP_WIDTH)
    round_count = -(-strips // PARTITIONS)

    rounds = []
    for round_index in range(round_count):
        settings = []
        for partition in range(PARTITIONS):
            strip = PARTITIONS * round_index + partition
            if strip < strips:
                start = STRIP_WIDTH * strip
                cols = min(width - start, COLUMN_LIMIT)
                first = max(-layers, -start)
                last = min(STRIP_WIDTH - 1 + layers, cols - 1)
                settings.append(StripSetting(partition, strip, strip == 0, cols, first, last))
            else:
                settings.append(StripSetting(partition, strip, False, 0, 0, -1))
        rounds.append(settings)

    plan = Schedule(width, height, layers, ring_rows(layers), strips, rounds)
    step_count = height // 2 if layers == 1 else height // 2 + 1
    offset = step_offset(layers)

    in_frame = lambda row: 0 <= row < height
    first_layer_rows = [2 * t + offset - 1 for t in range(step_count)
                        if in_frame(2 * t + offset - 1) or in_frame(2 * t + offset)]
    last_first_layer_row = first_layer_rows[-1]

    for t in range(step_count):
        bands = []
        releases = []
        for layer in range(1, layers + 1):
            row = 2 * t + offset - layer
            if not (in_frame(row) or in_frame(row + 1)):
                continue
            margin = layers - layer
            bands.append(Band(layer, row, STRIP_WIDTH // 2 + margin))
            if layer == 1:
                released = [row - 1, row]
                if row == last_first_layer_row:
                    released += [row + 1, row + 2]
                releases += [y for y in released if in_frame(y)]
        plan.steps.append(Step(t, bands, releases, len(bands) == layers))
    return plan


# Whole-engine model

def run_group(memory, group, rounding="half-up", method="strips"):
    """Run one group on a Memory image, in place, and return its schedule.

    method "strips" follows the partitions' schedule strip by strip, with
    line buffers of four rows, the input ring and zero substitution.
    method "frame" computes each layer on the whole frame at once.
    """
    group.check()
    plan = schedule(group.width, group.height, group.layers)
    frame = memory.read_frame(group.input_address, group.width, group.height)
    layers = memory.read_layers(group.weight_address, group.layers)

    if method == "frame":
        for index, layer in enumerate(layers):
            frame = winograd.frame_layer(frame, layer, group.layers - 1 - index, rounding)
        output = frame
    elif method == "strips":
        output = StripModel(plan, frame, layers, rounding).run()
    else:
        raise ValueError(f"unknown method {method!r}")

    memory.write_frame(group.output_address, output)
    return plan


class LineBuffer:
    """Row slots of one strip, each remembering which row it holds."""

    def __init__(self, slots, stale):
        self.rows = stale.integers(-128, 128, size=(slots, BUFFER_COLUMNS, CHANNELS))
        self.tags = [None] * slots

    def write(self, slot, tag, first_column, values):
        start = first_column - BUFFER_FIRST_COLUMN
        self.rows[slot, start:start + values.shape[0]] = values
        self.tags[slot] = tag

    def read(self, slot, tag):
        if self.tags[slot] != tag:
            raise AssertionError(f"slot {slot} holds {self.tags[slot]}, expected {tag}")
        return self.rows[slot]


class StripModel:
    """The four partitions running one group, round by round."""

    def __init__(self, plan, frame, layers, rounding):
        self.plan = plan
        self.frame = frame
        self.layers = layers
        self.rounding = rounding
        self.output = np.zeros((plan.height, plan.width, CHANNELS), dtype=np.int64)
        self.writes = np.zeros((plan.height, plan.width), dtype=np.int64)
        self.tiles = np.zeros(PARTITIONS, dtype=np.int64)

    def run(self):
        stale = np.random.default_rng(2024)
        for partition in range(PARTITIONS):
            self.ring = LineBuffer(self.plan.ring_rows, stale)
            self.buffers = {layer: LineBuffer(4, stale) for layer in range(1, self.plan.layers)}
            self.loaded = 0
            self.released = 0
            for round_index, settings in enumerate(self.plan.rounds):
                self.run_round(round_index, settings[partition])

        if self.writes.min() != 1 or self.writes.max() != 1:
            raise AssertionError("an output pixel was not written exactly once")
        if np.any(self.tiles != self.plan.tiles):
            raise AssertionError("tile count differs from the schedule")
        return self.output

    def run_round(self, round_index, setting):
        self.setting = setting
        self.base_sequence = round_index * self.plan.height
        self.next_row = 0
        x0 = STRIP_WIDTH * setting.strip

        columns = np.arange(BUFFER_COLUMNS) + BUFFER_FIRST_COLUMN
        outside = (columns >= setting.cols) | ((columns < 0) & setting.left)
        self.column_mask = ~outside

        for step in self.plan.steps:
            for band in step.bands:
                if band.layer == 1:
                    self.load_input()
                self.compute_band(band, x0)
            self.released += len(step.releases)

    def load_input(self):
        """Fetch input rows of the round while the ring has credit."""
        setting = self.setting
        if setting.cols == 0:
            return
        x0 = STRIP_WIDTH * setting.strip
        while self.next_row < self.plan.height and self.loaded < self.released + self.plan.ring_rows:
            sequence = self.base_sequence + self.next_row
            pixels = self.frame[self.next_row, x0 + setting.first_column:x0 + setting.last_column + 1]
            self.ring.write(sequence % self.plan.ring_rows, sequence, setting.first_column, pixels)
            self.loaded += 1
            self.next_row += 1

    def read_row(self, layer, row):
        """One row of the layer before, strip columns -3..66, zero outside the frame."""
        if not 0 <= row < self.plan.height:
            return np.zeros((BUFFER_COLUMNS, CHANNELS), dtype=np.int64)
        if layer == 1:
            if self.setting.cols == 0:
                return np.zeros((BUFFER_COLUMNS, CHANNELS), dtype=np.int64)
            sequence = self.base_sequence + row
            values = self.ring.read(sequence % self.plan.ring_rows, sequence)
        else:
            values = self.buffers[layer - 1].read(row % 4, row)
        return values * self.column_mask[:, None]

    def compute_band(self, band, x0):
        margin = self.plan.layers - band.layer
        rows = np.stack([self.read_row(band.layer, band.row + i) for i in range(-1, 3)])

        first = -margin - 1 - BUFFER_FIRST_COLUMN
        span = 2 * band.tiles + 2
        windows = np.lib.stride_tricks.sliding_window_view(rows[:, first:first + span], 4, axis=1)[:, ::2]
        windows = windows.transpose(1, 2, 0, 3)

        layer = self.layers[band.layer - 1]
        sums = winograd.tile_sums(windows, layer.weights)
        sums = sums.transpose(2, 0, 3, 1).reshape(2, 2 * band.tiles, CHANNELS)
        pixels = winograd.requantize(sums, layer.bias, layer.scale, layer.shift, self.rounding)
        self.tiles[self.setting.partition] += band.tiles

        if band.layer < self.plan.layers:
            for i in range(2):
                row = band.row + i
                self.buffers[band.layer].write(row % 4, row, -margin, pixels[i])
            return

        width = min(STRIP_WIDTH, self.setting.cols)
        for i in range(2):
            row = band.row + i
            if 0 <= row < self.plan.height and width > 0:
                self.output[row, x0:x0 + width] = pixels[i, :width]
                self.writes[row, x0:x0 + width] += 1
