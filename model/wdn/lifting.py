from dataclasses import dataclass, field

import numpy as np

from . import formats
from .formats import Exact

LEVELS = 3
ORIENTATIONS = ("LH", "HL", "HH")


def concatenate(parts, axis=-1):
    return np.concatenate(parts, axis)


def interleave(even, odd):
    shape = even.shape[:-1] + (even.shape[-1] + odd.shape[-1],)
    merged = np.empty(shape, dtype=np.result_type(even, odd))
    merged[..., 0::2] = even
    merged[..., 1::2] = odd
    return merged


def swap(value):
    return value.swapaxes(-1, -2)


def _next_even(even):
    # x[2N] = x[2N-2]
    return concatenate([even[..., 1:], even[..., -1:]])


def _previous_detail(detail):
    # d[-1] = d[0]
    return concatenate([detail[..., :1], detail[..., :-1]])


def forward_1d(x, arithmetic=Exact):
    """5/3 analysis along the last axis. Returns (s, d)."""
    even = x[..., 0::2]
    odd = x[..., 1::2]
    d = odd - arithmetic.half(even + _next_even(even))
    s = even + arithmetic.quarter(_previous_detail(d) + d)
    return s, d


def inverse_1d(s, d, arithmetic=Exact):
    even = s - arithmetic.quarter(_previous_detail(d) + d)
    odd = d + arithmetic.half(even + _next_even(even))
    return interleave(even, odd)


def forward_rows(x, arithmetic=Exact):
    """Horizontal step: each row becomes its L half followed by its H half."""
    s, d = forward_1d(x, arithmetic)
    return concatenate([s, d])


def inverse_rows(x, arithmetic=Exact):
    half = x.shape[-1] // 2
    return inverse_1d(x[..., :half], x[..., half:], arithmetic)


def _split(rows, columns):
    half = columns // 2
    return rows[..., :half], rows[..., half:]


def forward_2d(x, arithmetic=Exact):
    """One level without stored formats. Returns (LL, LH, HL, HH)."""
    rows = forward_rows(x, arithmetic)
    s, d = forward_1d(swap(rows), arithmetic)
    s, d = swap(s), swap(d)
    ll, hl = _split(s, x.shape[-1])
    lh, hh = _split(d, x.shape[-1])
    return ll, lh, hl, hh


def inverse_2d(ll, lh, hl, hh, arithmetic=Exact):
    s = concatenate([ll, hl])
    d = concatenate([lh, hh])
    rows = swap(inverse_1d(swap(s), swap(d), arithmetic))
    return inverse_rows(rows, arithmetic)


@dataclass
class Level:
    level: int
    rows: object
    stored_rows: object
    ll: object
    raw: dict
    detail_stream: object = None


@dataclass
class Decomposition:
    levels: dict = field(default_factory=dict)
    ll3: object = None

    def raw(self, level, orientation):
        return self.levels[level].raw[orientation]


def analyze_level(x, level, arithmetic=Exact, probe=None):
    """Forward level with the stored formats applied where the hardware stores values.

    The lifting rows store keeps x[2n] and x[2n+1] while x[2n+2] arrives in-stream.
    d[n-1] of the vertical update is read back from the raw store, except at n = 0,
    where the in-stream d[0] is used twice.
    """
    lift_format = formats.LIFT_ROWS[level]
    raw_format = formats.RAW[level]
    columns = x.shape[-1]

    rows = forward_rows(x, arithmetic)
    stored = arithmetic.store(rows, lift_format)

    # vertical step on rows
    even = stored[..., 0::2, :]
    odd = stored[..., 1::2, :]
    arriving = concatenate([rows[..., 2::2, :], stored[..., -2:-1, :]], axis=-2)
    d = odd - arithmetic.half(even + arriving)
    d_raw = arithmetic.store(d, raw_format)
    d_previous = concatenate([d[..., :1, :], d_raw[..., :-1, :]], axis=-2)
    s = even + arithmetic.quarter(d_previous + d)

    ll, hl = _split(s, columns)
    lh, hh = _split(d_raw, columns)
    raw = {"LH": lh, "HL": arithmetic.store(hl, raw_format), "HH": hh}
    if probe is not None:
        evens = x[..., 0::2]
        probe[f"L{level} row predict sum"] = evens + _next_even(evens)
        probe[f"L{level} row stream"] = rows
        probe[f"L{level} column predict sum"] = even + arriving
        probe[f"L{level} column detail"] = d
        probe[f"L{level} column update sum"] = d_previous + d
        probe[f"L{level} column smooth"] = s
    return Level(level, rows, stored, ll, raw, d)


def decompose(z, arithmetic=Exact, probe=None):
    decomposition = Decomposition()
    x = z
    for level in range(1, LEVELS + 1):
        result = analyze_level(x, level, arithmetic, probe)
        decomposition.levels[level] = result
        x = result.ll
    decomposition.ll3 = arithmetic.store(x, formats.LL3)
    return decomposition


def synthesize_level(ll, lh, hl, hh, arithmetic=Exact, probe=None, level=0):
    """Inverse level from the values read out of the stores.

    Every even row of the column step is saturated to the state format as soon as it
    is computed. Both its own row and the odd rows on either side use that value.
    """
    s = concatenate([ll, hl])
    d = concatenate([lh, hh])
    d_previous = concatenate([d[..., :1, :], d[..., :-1, :]], axis=-2)
    even = s - arithmetic.quarter(d_previous + d)
    even = arithmetic.store(even, formats.INVERSE_STATE)
    following = concatenate([even[..., 1:, :], even[..., -1:, :]], axis=-2)
    odd = d + arithmetic.half(even + following)
    rows = swap(interleave(swap(even), swap(odd)))
    if probe is not None:
        half = rows.shape[-1] // 2
        d_row = rows[..., half:]
        probe[f"L{level} inverse column update sum"] = d_previous + d
        probe[f"L{level} inverse column even"] = s - arithmetic.quarter(d_previous + d)
        probe[f"L{level} inverse column odd"] = odd
        probe[f"L{level} inverse row update sum"] = _previous_detail(d_row) + d_row
    x = inverse_rows(rows, arithmetic)
    if probe is not None:
        evens = x[..., 0::2]
        probe[f"L{level} inverse row predict sum"] = evens + _next_even(evens)
        probe[f"L{level} inverse row output"] = x
    return x


def reconstruct(ll3, details, arithmetic=Exact, probe=None):
    """Rebuild z from LL3 and the detail values read by the inverse.

    details[level][orientation] holds the values as read (4q at levels 1 and 2).
    Returns z before the destabilizer clamp and the rebuilt LL rows per level.
    """
    rebuilt = {}
    ll = ll3
    for level in range(LEVELS, 0, -1):
        band = details[level]
        x = synthesize_level(ll, band["LH"], band["HL"], band["HH"], arithmetic, probe, level)
        if level > 1:
            x = arithmetic.store(x, formats.LL_REBUILT)
        rebuilt[level - 1] = x
        ll = x
    return ll, rebuilt


def raw_details(decomposition):
    return {level: dict(decomposition.levels[level].raw) for level in decomposition.levels}
