import math

import numpy as np

from . import formats
from .formats import bit_length, isqrt

GAIN_ONE = 4096
SQRT3_CONSTANT = 21284
MANTISSA_BITS = 16


def _mirror_index(index, count):
    if index < 0:
        return -index
    if index >= count:
        return 2 * count - 2 - index
    return index


def window_at(band, row, column):
    rows, columns = band.shape
    return [[int(band[_mirror_index(row + i, rows), _mirror_index(column + j, columns)])
             for j in (-1, 0, 1)] for i in (-1, 0, 1)]


def shrink_terms(y1, s9, p, n):
    """y1' from the window term s9, the product term P and the noise n (all integers)."""
    if s9 == 0 or p == 0:
        return 0
    es = max(0, s9.bit_length() - MANTISSA_BITS)
    ep = max(0, p.bit_length() - MANTISSA_BITS)
    m = (s9 >> es) * (p >> ep)
    e = es + ep
    if e % 2:
        m >>= 1
        e += 1
    q = math.isqrt(m)
    u = n * SQRT3_CONSTANT
    rho = min(GAIN_ONE, (u >> (4 + e // 2)) // q)
    return (y1 * (GAIN_ONE - rho) + 2048) >> 12


def shrink_coefficient(y1, window, y2, noise_var, strength, parent_scale, level):
    """Integer shrink of one coefficient. Returns (y1', stored value)."""
    y1 = int(y1)
    n = noise_var * strength
    total = sum(int(w) * int(w) for row in window for w in row)
    s9 = max(256 * total - 9 * n, 0)
    y2s = (int(y2) * parent_scale) >> 14 if level < 3 else 0
    shrunk = shrink_terms(y1, s9, y1 * y1 + y2s * y2s, n)
    return shrunk, int(formats.SHRUNK[level].encode(shrunk))


def window_sum_of_squares(band):
    band = np.asarray(band, dtype=np.int64)
    padded = np.pad(band * band, 1, mode="reflect")
    rows, columns = band.shape
    total = np.zeros_like(band)
    for i in range(3):
        for j in range(3):
            total += padded[i:i + rows, j:j + columns]
    return total


def expand_parent(parent, shape):
    """Parent of (k, c) is (k >> 1, c >> 1) one level coarser."""
    parent = np.asarray(parent, dtype=np.int64)
    expanded = np.repeat(np.repeat(parent, 2, axis=0), 2, axis=1)
    return expanded[:shape[0], :shape[1]]


def shrink_band(band, parent, noise_var, strength, parent_scale, level):
    """Integer shrink of a whole subband. Returns (y1', stored codes)."""
    y1 = np.asarray(band, dtype=np.int64)
    n = int(noise_var) * int(strength)
    s9 = np.maximum(256 * window_sum_of_squares(y1) - 9 * n, 0)
    if level < 3 and parent is not None:
        y2s = (expand_parent(parent, y1.shape) * int(parent_scale)) >> 14
    else:
        y2s = np.zeros_like(y1)
    p = y1 * y1 + y2s * y2s

    es = np.maximum(0, bit_length(s9) - MANTISSA_BITS)
    ep = np.maximum(0, bit_length(p) - MANTISSA_BITS)
    m = (s9 >> es) * (p >> ep)
    e = es + ep
    odd = (e & 1) == 1
    m = np.where(odd, m >> 1, m)
    e = np.where(odd, e + 1, e)
    q = np.maximum(isqrt(m), 1)
    u = n * SQRT3_CONSTANT
    rho = np.minimum(GAIN_ONE, (u >> (4 + e // 2)) // q)
    shrunk = (y1 * (GAIN_ONE - rho) + 2048) >> 12
    shrunk = np.where((s9 == 0) | (p == 0), 0, shrunk)
    return shrunk, formats.SHRUNK[level].encode(shrunk)


def bivariate_gain(y1, mean_square, y2, noise):
    """Real bivariate gain max(0, 1 - sqrt(3) n / sqrt(s (y1^2 + y2^2)))."""
    y1 = np.asarray(y1, dtype=np.float64)
    y2 = np.asarray(y2, dtype=np.float64)
    s = np.maximum(np.asarray(mean_square, dtype=np.float64) - noise, 0.0)
    product = s * (y1 * y1 + y2 * y2)
    with np.errstate(divide="ignore", invalid="ignore"):
        gain = 1.0 - math.sqrt(3) * noise / np.sqrt(product)
    return np.where(product > 0, np.maximum(gain, 0.0), 0.0)


def shrink_band_real(band, parent, noise_var, strength, parent_scale, level):
    y1 = np.asarray(band, dtype=np.float64)
    noise = noise_var * strength / 256.0
    padded = np.pad(y1 * y1, 1, mode="reflect")
    rows, columns = y1.shape
    mean_square = sum(padded[i:i + rows, j:j + columns]
                      for i in range(3) for j in range(3)) / 9.0
    if level < 3 and parent is not None:
        parent = np.asarray(parent, dtype=np.float64)
        y2 = np.repeat(np.repeat(parent, 2, axis=0), 2, axis=1)[:rows, :columns]
        y2 = y2 * parent_scale / 16384.0
    else:
        y2 = np.zeros_like(y1)
    return y1 * bivariate_gain(y1, mean_square, y2, noise)
