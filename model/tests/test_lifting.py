import numpy as np
import pytest

from wdn import formats, lifting
from wdn.formats import Exact, Unsaturated


def forward_loop(x):
    n = len(x) // 2
    at = lambda i: x[i] if i < len(x) else x[2 * n - 2]
    d = [x[2 * i + 1] - ((x[2 * i] + at(2 * i + 2)) >> 1) for i in range(n)]
    s = [x[2 * i] + (((d[i - 1] if i else d[0]) + d[i] + 2) >> 2) for i in range(n)]
    return s, d


def frames():
    rng = np.random.default_rng(7)
    yield rng.integers(0, 4096, (32, 64))
    yield np.full((32, 64), 4095)
    checker = np.indices((32, 64)).sum(axis=0) % 2 * 4095
    yield checker
    yield 4095 - checker
    stripes = np.zeros((32, 64), np.int64)
    stripes[:, 1::4] = 4095
    yield stripes
    rows = np.zeros((32, 64), np.int64)
    rows[1::4, :] = 4095
    yield rows


def test_forward_1d_matches_formula():
    rng = np.random.default_rng(1)
    x = rng.integers(-5000, 5000, 40)
    s, d = lifting.forward_1d(x)
    s_loop, d_loop = forward_loop(list(x))
    assert list(s) == s_loop
    assert list(d) == d_loop


def test_one_level_round_trip():
    rng = np.random.default_rng(2)
    x = rng.integers(-20000, 20000, (16, 24))
    s, d = lifting.forward_1d(x)
    assert np.array_equal(lifting.inverse_1d(s, d), x)
    assert np.array_equal(lifting.inverse_2d(*lifting.forward_2d(x)), x)


@pytest.mark.parametrize("index", range(6))
def test_three_levels_with_stored_formats_are_exact(index):
    z = list(frames())[index]
    decomposition = lifting.decompose(z)
    z_rebuilt, rebuilt = lifting.reconstruct(decomposition.ll3, lifting.raw_details(decomposition))
    assert np.array_equal(z_rebuilt, z)
    assert np.array_equal(rebuilt[1], decomposition.levels[1].ll)
    assert np.array_equal(rebuilt[2], decomposition.levels[2].ll)


def test_stored_formats_never_saturate_on_twelve_bit_input():
    for z in frames():
        exact = lifting.decompose(z, Exact)
        plain = lifting.decompose(z, Unsaturated)
        for level in (1, 2, 3):
            for orientation in lifting.ORIENTATIONS:
                assert np.array_equal(exact.raw(level, orientation), plain.raw(level, orientation))
        assert np.array_equal(exact.ll3, plain.ll3)
        assert formats.fits(exact.levels[1].raw["HH"], 14)


def test_level_one_equals_plain_transform():
    z = next(frames())
    ll, lh, hl, hh = lifting.forward_2d(z)
    level = lifting.analyze_level(z, 1)
    assert np.array_equal(level.ll, ll)
    assert np.array_equal(level.raw["LH"], lh)
    assert np.array_equal(level.raw["HL"], hl)
    assert np.array_equal(level.raw["HH"], hh)


def test_raw_store_saturation_feeds_update():
    # d[0] = 60000 leaves the lifting in-stream but is stored as 32767, so the update of
    # row 1 reads the saturated value while row 0 uses the in-stream one twice
    x = np.zeros((4, 4), np.int64)
    x[0], x[1], x[2] = -30000, 30000, -30000
    level = lifting.analyze_level(x, 2)
    assert level.detail_stream[0, 0] == 60000
    assert level.raw["LH"][0, 0] == 32767
    assert level.detail_stream[1, 0] == 30000
    assert level.ll[0, 0] == 0
    assert level.ll[1, 0] == -30000 + ((32767 + 30000 + 2) >> 2)


def test_inverse_state_saturates_even_rows():
    ll = np.full((2, 2), 9000)
    zero = np.zeros((2, 2), np.int64)
    x = lifting.synthesize_level(ll, zero, zero, zero)
    assert x.max() == 8191
