"""Direct 3x3 convolution with the engine's quantization, written apart from the Winograd model."""

import math
from fractions import Fraction

import numpy as np


def direct_sums(frame, taps):
    """Zero-padded 3x3 correlation: out(y, x, k) = sum g[k][c][u][v] in(y + u - 1, x + v - 1, c)."""
    frame = np.asarray(frame, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    height, width, _ = frame.shape
    padded = np.pad(frame, ((1, 1), (1, 1), (0, 0)))
    sums = np.zeros((height, width, taps.shape[0]), dtype=np.int64)
    for u in range(3):
        for v in range(3):
            sums += padded[u:u + height, v:v + width] @ taps[:, :, u, v].T
    return sums


def rounded(value, shift, rounding):
    """value / 2^shift rounded to an integer, in exact rational arithmetic."""
    exact = Fraction(int(value), 2 ** int(shift))
    if rounding == "half-up":
        return math.floor(exact + Fraction(1, 2))
    if rounding == "half-even":
        return round(exact)
    raise ValueError(f"unknown rounding {rounding!r}")


def quantize(value, bias, scale, shift, rounding):
    scaled = (int(value) + int(bias)) * int(scale)
    return min(max(rounded(scaled, shift, rounding), 0), 127)


def direct_layer(frame, taps, bias, scale, shift, rounding="half-up"):
    sums = direct_sums(frame, taps)
    output = np.zeros(sums.shape, dtype=np.int64)
    cache = {}
    for index, value in np.ndenumerate(sums):
        k = index[2]
        key = (int(value), k)
        if key not in cache:
            cache[key] = quantize(value, bias[k], scale[k], shift[k], rounding)
        output[index] = cache[key]
    return output
