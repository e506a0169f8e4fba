# ==============================================================
#  float_fit.py | floating-point Gaussian fit and test pulses
# ==============================================================

import math
from dataclasses import dataclass

SLICES     = 12
SAMPLE_MAX = 1023
RANGE_TOP  = 49151 / 4096


@dataclass
class FloatFit:
    defined:    bool
    range:      float
    amp:        float
    peak_index: int
    k:          int
    offset:     float
    held:       bool


def gaussian_pulse(amplitude, centre, sigma):
    samples = []
    for i in range(SLICES):
        value = amplitude * math.exp(-(i - centre) ** 2 / (2 * sigma * sigma))
        samples.append(min(SAMPLE_MAX, math.floor(value + 0.5)))
    return samples


def add_pulses(*pulses):
    return [min(SAMPLE_MAX, sum(column)) for column in zip(*pulses)]


def float_fit(samples):
    peak = max(samples)
    peak_index = samples.index(peak)
    k = min(max(peak_index, 1), SLICES - 2)
    window = samples[k - 1:k + 2]

    # A zero sample has no logarithm, so the fit is undefined there.
    if min(window) <= 0:
        return FloatFit(False, 0.0, 0.0, peak_index, k, 0.0, False)

    a, b, c = (math.log(y) for y in window)
    n = c - a
    d = 2 * b - a - c
    offset = 0.0 if d <= 0 else max(-2.0, min(2.0, n / (2 * d)))
    position = k + offset
    held = position < 0 or position > RANGE_TOP
    amp = math.exp(b + n * offset / 4)
    return FloatFit(True, min(max(position, 0.0), RANGE_TOP), amp, peak_index, k, offset, held)
