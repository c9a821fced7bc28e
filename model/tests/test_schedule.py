import pytest

from wdn.formats import MACRO_WORDS
from wdn.schedule import (check_rings, check_shared_unit, check_stages, frame_starts, memory_map,
                          rings_of, run, standard_gap_sets)

MAP_WORDS = {"L1 lift even": 256, "LH1 raw": 114, "LH1 shrunk": 94, "L2 lift even": 128,
             "LH2 raw": 64, "LH2 shrunk": 47, "L3 lift even": 64, "LL3": 32,
             "L3 inverse state": 64, "LH3 raw": 32, "LH3 shrunk": 32, "L1 inverse state": 256,
             "LL1 rebuilt": 128, "L2 inverse state": 128, "LL2 rebuilt": 64}


def test_map_words():
    groups = memory_map(2048, 2048)
    rings = rings_of(groups)
    for name, words in MAP_WORDS.items():
        assert rings[name].words_per_row == words
    for group in groups:
        assert sum(ring.words for ring in group.rings) <= MACRO_WORDS * group.count
    assert sum(ring.words for ring in rings.values()) == 9061


def test_lifetimes_short_frames():
    for frames in (2, 3):
        result = run(2048, 32, standard_gap_sets(frames), early_row0=True, search=False)
        assert result.findings == []
        assert result.peak_frames == frames


def test_lifetimes_full_frames():
    result = run(2048, 2048, [(0,), (1,), (40,)], early_row0=True, search=False)
    assert result.findings == []


def test_row_zero_of_rebuilt_ll1_as_written():
    # output row 0 reads LL1 row 0 in slot 33, where inverse step 1 writes LL1 row 2
    # into the same position of the two-row ring
    result = run(2048, 32, [(0,), (5,)], early_row0=False, search=False)
    assert result.findings
    assert all("LL1 rebuilt" in finding and "row 0 read by inverse1" in finding
               for finding in result.findings)


def test_minimum_ring_sizes():
    result = run(2048, 32, standard_gap_sets(2), early_row0=True)
    rings = rings_of(memory_map(2048, 32))
    for name, ring in rings.items():
        expected = ring.rows - 1 if name in ("HL1 shrunk", "HL2 shrunk", "HL3 shrunk") else ring.rows
        assert result.minimum_rows[name] == expected, name


@pytest.mark.parametrize("name, rows", [("LH1 raw", 3), ("HH1 shrunk", 13), ("LH2 shrunk", 4),
                                        ("HL3 raw", 2), ("LL2 rebuilt", 1), ("LL3", 1)])
def test_short_ring_is_caught(name, rows):
    rings = rings_of(memory_map(2048, 32, {name: rows}))
    assert check_rings(rings, frame_starts(32, [0]), 32, True, {name})


def test_frames_closer_than_a_frame_collide():
    starts = [0, 31]
    assert check_stages(starts, 32)
    assert check_shared_unit([0, 20], 2048, 32)
    assert not check_shared_unit(frame_starts(32, [0, 0]), 2048, 32)
    assert not check_stages(frame_starts(32, [0, 0]), 32, True)
