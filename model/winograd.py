"""Bit-exact F(2x2,3x3) arithmetic of one layer."""

import numpy as np

CHANNELS = 16
POSITIONS = 16
PIXEL_MAX = 127

BT = np.array([[1, 0, -1, 0], [0, 1, 1, 0], [0, -1, 1, 0], [0, 1, 0, -1]], dtype=np.int64)
AT = np.array([[1, 1, 1, 0], [0, 1, -1, -1]], dtype=np.int64)

# Twice the usual G, so that the weight transform stays in integers
G_TWICE = np.array([[2, 0, 0], [1, 1, 1], [1, -1, 1], [0, 0, 2]], dtype=np.int64)

ROUNDING_MODES = ("half-up", "half-even")


def input_transform(windows):
    """V = Bt d B of each 4x4 window, flattened to positions p = 4i + j."""
    windows = np.asarray(windows, dtype=np.int64)
    transformed = BT @ windows @ BT.T
    return transformed.reshape(*transformed.shape[:-2], POSITIONS)


def output_transform(products):
    """Y = At M A of each 16-position sum, as 2x2 pixels."""
    products = np.asarray(products, dtype=np.int64)
    square = products.reshape(*products.shape[:-1], 4, 4)
    return AT @ square @ AT.T


def transform_weights(taps):
    """Exact U = G g Gt of 3x3 taps (k, c, 3, 3) as INT8 (k, c, 16).

    Raises ValueError unless every position is an integer in the INT8 range,
    because only then does the engine reproduce a direct convolution.
    """
    taps = np.asarray(taps, dtype=np.int64)
    quadruple = G_TWICE @ taps @ G_TWICE.T
    if np.any(quadruple % 4):
        raise ValueError("G g Gt is not an integer for these taps")
    weights = quadruple // 4
    if weights.min() < -128 or weights.max() > 127:
        raise ValueError("G g Gt leaves the INT8 range for these taps")
    return weights.reshape(*weights.shape[:-2], POSITIONS)


def tile_sums(windows, weights):
    """Y of each tile before the bias.

    windows: (tiles, c, 4, 4) pixels; weights: U as (k, c, 16).
    Returns (tiles, k, 2, 2).
    """
    transformed = input_transform(windows)
    if transformed.size and (transformed.min() < -512 or transformed.max() > 508):
        raise ArithmeticError("input transform outside -512..508")
    sums = np.einsum("kcp,tcp->tkp", np.asarray(weights, dtype=np.int64), transformed)
    if sums.size and np.abs(sums).max() >= 2**31:
        raise ArithmeticError("product sum outside 32 bits")
    return output_transform(sums)


def round_shift(value, shift, rounding="half-up"):
    """Arithmetic right shift by 0 to 63 with rounding; shift 0 returns value.

    The shift is clipped at 62 before the int64 arithmetic. For every value
    the datapath can form (|value| < 2^49) shifts of 62 and 63 both give 0 in
    either mode, so the clip changes no result and keeps 2^63 out of int64.
    """
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    if value.size and np.abs(value).max() >= 2**49:
        raise ArithmeticError("scaled value outside the requantizer's range")
    if rounding not in ROUNDING_MODES:
        raise ValueError(f"unknown rounding {rounding!r}")

    shift = np.minimum(shift, 62)
    floor = value >> shift
    remainder = value - (floor << shift)
    half = (np.int64(1) << shift) >> 1

    if rounding == "half-up":
        carry = remainder >= half
    else:
        carry = (remainder > half) | ((remainder == half) & (floor % 2 == 1))
    carry &= shift > 0
    return floor + carry


def requantize(sums, bias, scale, shift, rounding="half-up"):
    """Bias, scale, round, ReLU and saturation of Y, channel on the last axis."""
    biased = np.asarray(sums, dtype=np.int64) + np.asarray(bias, dtype=np.int64)
    scaled = biased * np.asarray(scale, dtype=np.int64)
    rounded = round_shift(scaled, shift, rounding)
    return np.clip(rounded, 0, PIXEL_MAX)


def frame_sums(frame, weights, margin):
    """Y of every pixel of a whole frame (h, w, c) as (h, w, k).

    A layer with margin m places its tiles at rows and columns -m + 2j, so
    the tile grid is offset by one pixel when m is odd. Pixels outside the
    frame are zero.
    """
    frame = np.asarray(frame, dtype=np.int64)
    height, width, channels = frame.shape
    offset = margin % 2

    padded = np.zeros((height + 4, width + 4, channels), dtype=np.int64)
    padded[2:2 + height, 2:2 + width] = frame
    windows = np.lib.stride_tricks.sliding_window_view(padded, (4, 4), axis=(0, 1))
    windows = windows[1 - offset::2, 1 - offset::2]
    rows, columns = windows.shape[:2]

    sums = tile_sums(windows.reshape(rows * columns, channels, 4, 4), weights)
    sums = sums.reshape(rows, columns, -1, 2, 2)
    plane = sums.transpose(0, 3, 1, 4, 2).reshape(2 * rows, 2 * columns, -1)
    return plane[offset:offset + height, offset:offset + width]


def frame_layer(frame, layer, margin, rounding="half-up"):
    """One layer on a whole frame, zero padded, as (h, w, k) in 0..127."""
    sums = frame_sums(frame, layer.weights, margin)
    return requantize(sums, layer.bias, layer.scale, layer.shift, rounding)
