import math

import numpy as np
import pytest

from wdn import formats, shrink
from wdn.registers import NOISE_VAR_RESET, PARENT_SCALE_RESET
from wdn.shrink import shrink_band, shrink_band_real, shrink_coefficient, shrink_terms, window_at

UNIT = 16384


def flat_window(value):
    return [[value] * 3 for _ in range(3)]


def real_terms(y1, s9, p, n):
    s = s9 / 2304
    n = n / 256
    if s * p == 0:
        return 0.0
    return y1 * max(0.0, 1 - math.sqrt(3) * n / math.sqrt(s * p))


def test_zero_signal_variance_gives_zero():
    # a flat window below the noise level: s9 = 0
    result, code = shrink_coefficient(40, flat_window(1), 0, 576, 16, UNIT, 1)
    assert (result, code) == (0, 0)
    assert shrink_terms(8000, 0, 1 << 30, 4096) == 0


def test_zero_product_gives_zero():
    result, code = shrink_coefficient(0, flat_window(500), 0, 576, 16, UNIT, 1)
    assert (result, code) == (0, 0)
    assert shrink_terms(0, 1 << 30, 0, 4096) == 0


def test_product_of_two_to_the_32():
    # y1 = y2 = 256 at unit parent scale give P = 2^17, and s9 = 2^15 makes s9 P = 2^32,
    # which a 32-bit radicand would hold as 0
    n = 4096
    result = shrink_terms(256, 1 << 15, 2 * 256 ** 2, n)
    assert result == round(real_terms(256, 1 << 15, 2 * 256 ** 2, n)) == 251


@pytest.mark.parametrize("s9", [(1 << 32) + 1, 1 << 33, (1 << 40) - 1, 256 * 9 * 32768 ** 2])
@pytest.mark.parametrize("p", [1 << 17, (1 << 32) + 3, 32768 ** 2 + 131070 ** 2])
@pytest.mark.parametrize("n", [256, 4096 * 255, 65535 * 255])
def test_products_above_two_to_the_32(s9, p, n):
    y1 = -32768
    result = shrink_terms(y1, s9, p, n)
    assert abs(result - real_terms(y1, s9, p, n)) <= 1 + abs(y1) / 2048


def test_gain_across_its_range():
    # sweep s9 so that rho runs from 0 to 4096 at a large y1
    y1, n = 8000, 576 * 16
    p = y1 * y1
    for shift in range(0, 60):
        s9 = int(2 ** (shift / 2))
        result = shrink_terms(y1, s9, p, n)
        assert abs(result - real_terms(y1, s9, p, n)) <= 1 + y1 / 2048


def test_real_gain():
    # s = m - n = 8, sqrt(s (y1^2 + y2^2)) = sqrt(8 * 50) = 20
    gain = shrink.bivariate_gain(np.array([5.0]), np.array([10.0]), np.array([5.0]), 2.0)
    assert gain[0] == pytest.approx(1 - math.sqrt(3) * 2 / 20)
    assert shrink.bivariate_gain(np.array([1.0]), np.array([1.0]), np.array([0.0]), 2.0)[0] == 0


def test_full_scale_coefficients():
    for y1 in (32767, -32768, 8190, -8190):
        result, code = shrink_coefficient(y1, flat_window(y1), -32768, 1, 1, 65535, 1)
        assert abs(result - y1) <= 1
        assert code == (1023 if y1 > 0 else -1024)
    result, code = shrink_coefficient(-32768, flat_window(-32768), 0, 0, 0, 0, 3)
    assert (result, code) == (-32768, -32768)


def test_square_root_and_divide_extremes():
    # largest mantissa product: both mantissas 2^16 - 1, Q = 65535
    assert shrink_terms(1000, 65535, 65535, 0) == 1000
    top = 65535 << 20
    assert abs(shrink_terms(30000, top, top, 65535 * 255) - real_terms(30000, top, top, 65535 * 255)) <= 1 + 30000 / 2048

    # odd exponent: one mantissa is shifted once more before the square root
    s9, p = 1 << 16, 3
    assert abs(shrink_terms(20000, s9, p, 1) - real_terms(20000, s9, p, 1)) <= 1

    # smallest product: M = 1, Q = 1, and the quotient clips at 4096
    assert shrink_terms(1, 1, 1, 4096) == 0
    assert shrink_terms(1, 1, 1, 1) == round(real_terms(1, 1, 1, 1)) == 1
    assert shrink_terms(1, 1, 1, 0) == 1
    assert shrink_terms(-32768, 1, 1, 65535 * 255) == 0

    # largest noise with a window just above it
    n = 65535 * 255
    result, _ = shrink_coefficient(256, flat_window(256), 0, 65535, 255, UNIT, 3)
    assert result == 0 == round(real_terms(256, 256 * 9 * 65536 - 9 * n, 65536, n))


def test_stored_value_rounding():
    assert formats.SHRUNK_L12.encode(4093) == 1023
    assert formats.SHRUNK_L12.encode(4094) == 1023
    assert formats.SHRUNK_L12.encode(-4098) == -1024
    assert formats.SHRUNK_L12.encode(-4099) == -1024
    assert formats.SHRUNK_L12.encode(-3) == -1
    assert formats.SHRUNK_L12.encode(-2) == 0
    assert formats.SHRUNK_L12.encode(2) == 1
    assert formats.SHRUNK_L3.encode(40000) == 32767


def edge_band(rng, shape, scale):
    band = rng.normal(0, scale, shape)
    band[:, shape[1] // 2] += 30 * scale
    band[shape[0] // 3, :] -= 20 * scale
    return np.clip(np.round(band), -32768, 32767).astype(np.int64)


def test_band_matches_coefficient():
    rng = np.random.default_rng(3)
    for level in (1, 2, 3):
        band = edge_band(rng, (12, 16), 60)
        band[0, 0], band[-1, -1], band[5, 5] = 32767, -32768, 0
        parent = edge_band(rng, (6, 8), 90) if level < 3 else None
        nv, strength, scale = [576, 149, 198][level - 1], [16, 40, 255][level - 1], 27215
        shrunk, codes = shrink_band(band, parent, nv, strength, scale, level)
        for row in range(band.shape[0]):
            for column in range(band.shape[1]):
                y2 = parent[row >> 1, column >> 1] if parent is not None else 0
                expected = shrink_coefficient(band[row, column], window_at(band, row, column),
                                              y2, nv, strength, scale, level)
                assert (shrunk[row, column], codes[row, column]) == expected


def test_window_mirror():
    band = np.arange(12).reshape(3, 4)
    assert window_at(band, 0, 0) == [[5, 4, 5], [1, 0, 1], [5, 4, 5]]
    assert window_at(band, 2, 3) == [[6, 7, 6], [10, 11, 10], [6, 7, 6]]


@pytest.mark.parametrize("subband", range(6))
def test_gain_against_real_bivariate_reference(subband):
    # noise at the subband's own variance plus edges, within 1 LSB plus |y1|/2048
    rng = np.random.default_rng(10 + subband)
    level = subband // 3 + 1
    sigma_child = math.sqrt(NOISE_VAR_RESET[subband] / 16)
    sigma_parent = math.sqrt(NOISE_VAR_RESET[subband + 3] / 16)
    band = edge_band(rng, (64, 96), sigma_child)
    parent = edge_band(rng, (32, 48), sigma_parent)
    scale = PARENT_SCALE_RESET[subband]
    for strength in (8, 16, 32, 255):
        shrunk, _ = shrink_band(band, parent, NOISE_VAR_RESET[subband], strength, scale, level)
        reference = shrink_band_real(band, parent, NOISE_VAR_RESET[subband], strength, scale, level)
        error = np.abs(shrunk - reference)
        assert np.all(error <= 1 + np.abs(band) / 2048)
        assert np.mean(error) < 0.2
