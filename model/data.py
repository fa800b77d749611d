"""Random frames, weights and per-channel parameters for tests."""

import math

import numpy as np

from . import winograd
from .engine import Layer
from .winograd import CHANNELS, POSITIONS

SCALE_MAX = 2**16 - 1


def random_frame(rng, width, height, low=-128, high=127):
    return rng.integers(low, high + 1, size=(height, width, CHANNELS))


def random_weights(rng, spread=40):
    """Transformed weights U, roughly normal, clipped to INT8."""
    values = np.rint(rng.normal(0.0, spread, size=(CHANNELS, CHANNELS, POSITIONS)))
    return np.clip(values, -128, 127).astype(np.int64)


def exact_taps(rng, limit=32):
    """3x3 taps that are multiples of 4, so that G g Gt is exact in INT8."""
    return 4 * rng.integers(-(limit // 4), limit // 4 + 1, size=(CHANNELS, CHANNELS, 3, 3))


def scale_and_shift(factor, scale_bits=16):
    """The scale of scale_bits bits and the shift whose ratio is closest to factor."""
    largest = 2**scale_bits - 1
    if factor <= 0:
        return 1, 63
    shift = int(math.floor(math.log2(largest / factor)))
    shift = min(max(shift, 0), 63)
    scale = int(round(factor * 2**shift))
    return min(max(scale, 1), largest), shift


def fit_parameters(sums, rng, bias_sign="mixed", saturation=0.07, scale_bits=16):
    """Bias, scale and shift per channel that spread the outputs over 0..127.

    The bias moves each channel's median near zero, so ReLU clears about
    half of the pixels, and the scale sends the top few percent past 127.
    bias_sign "positive" keeps every bias at 1 or more. A narrow scale
    (scale_bits of 2 or 3) gives small shifts and so many exact halves.
    """
    bias = np.zeros(CHANNELS, dtype=np.int64)
    scale = np.zeros(CHANNELS, dtype=np.int64)
    shift = np.zeros(CHANNELS, dtype=np.int64)
    for k in range(CHANNELS):
        values = sums[..., k].ravel()
        low, middle, high = np.percentile(values, [10, 50, 90])
        spread = max(high - low, 16.0)
        if bias_sign == "positive":
            bias[k] = max(1, round(-middle + rng.uniform(0.05, 0.4) * spread))
        else:
            sign = 1 if k % 2 == 0 else -1
            bias[k] = round(-middle + sign * rng.uniform(0.05, 0.3) * spread)

        shifted = values + bias[k]
        top = np.percentile(shifted, 100 * (1 - saturation))
        if top <= 0:
            top = max(shifted.max(), 1)
        scale[k], shift[k] = scale_and_shift(140.0 / top, scale_bits)
    return bias, scale, shift


def fitted_layer(frame, weights, margin, rng, bias_sign="mixed", scale_bits=16):
    """A layer with parameters fitted to its own input frame."""
    sums = winograd.frame_sums(frame, weights, margin)
    bias, scale, shift = fit_parameters(sums, rng, bias_sign, scale_bits=scale_bits)
    return Layer(weights, bias, scale, shift)


def fitted_group(frame, layer_count, rng, bias_sign="mixed", weights=None, scale_bits=16):
    """Layers of one group, each fitted to the output of the one before."""
    layers = []
    for index in range(layer_count):
        margin = layer_count - 1 - index
        layer_weights = random_weights(rng) if weights is None else weights[index]
        layer = fitted_layer(frame, layer_weights, margin, rng, bias_sign, scale_bits)
        layers.append(layer)
        frame = winograd.frame_layer(frame, layer, margin)
    return layers
