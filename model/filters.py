"""Coefficient tables for the scaler: windowed-sinc phase sets and random test sets."""

import numpy as np

UNITY = 256
COEF_MIN = -512
COEF_MAX = 511


def sinc_sets(taps, step, sharpness=1.0):
    """Eight stored sets of a windowed-sinc low-pass for a downscale by step.

    Stored set p serves phase p and, reversed, phase 15 - p. Both are exact
    mirrors only when set p is centred at (p + 0.5) / 16 of an input sample,
    so that is where we design it.
    """
    cutoff = min(0.5, 0.5 * sharpness / step)
    half = taps / 2
    sets = []
    for p in range(8):
        offset = (p + 0.5) / 16
        x = np.arange(taps) - (half - 1) - offset
        ideal = 2 * cutoff * np.sinc(2 * cutoff * x)
        span = half + 0.5
        window = 0.42 + 0.5 * np.cos(np.pi * x / span) + 0.08 * np.cos(2 * np.pi * x / span)
        sets.append(quantize(ideal * window))
    return sets


def quantize(weights):
    """Round to signed 10 bits with the sum held at exactly unity."""
    scaled = np.asarray(weights, dtype=float) * UNITY / np.sum(weights)
    coef = np.clip(np.round(scaled).astype(int), COEF_MIN, COEF_MAX)
    error = UNITY - int(np.sum(coef))
    centre = int(np.argmax(coef))
    coef[centre] = int(np.clip(coef[centre] + error, COEF_MIN, COEF_MAX))
    return [int(c) for c in coef]


def unity_sets(taps):
    """Pass-through: phase p < 8 takes the sample at i; at even taps its mirror takes the one at i + 1."""
    centre = (taps + 1) // 2 - 1
    return [[UNITY if k == centre else 0 for k in range(taps)] for _ in range(8)]


def random_sets(taps, rng, extreme=False):
    """Odd tables for tests. extreme=True drives the sums into both clamps."""
    sets = []
    for _ in range(8):
        if extreme:
            coef = rng.choice([COEF_MIN, COEF_MAX, -1, 0, 1, 255], size=taps)
        else:
            coef = rng.integers(-96, 97, size=taps)
            coef[rng.integers(taps)] += 256 - int(np.sum(coef))
            coef = np.clip(coef, COEF_MIN, COEF_MAX)
        sets.append([int(c) for c in coef])
    return sets
