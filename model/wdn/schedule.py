import argparse
import bisect
from collections import defaultdict
from dataclasses import dataclass
from functools import lru_cache

from . import formats
from .formats import MACRO_WORDS

ORIENTATIONS = ("LH", "HL", "HH")


def row_counts(height):
    return height // 2, height // 4, height // 8


# slot table, counted from the frame's slot 0

def input_slot(row):
    return row


def lift_slot(level, row):
    return {1: 2 * row + 2, 2: 4 * row + 6, 3: 8 * row + 14}[level]


def shrink_l1_slot(row):
    return 2 * row + 7


def shrink_l2_slot(row):
    return 4 * row + 16 if row % 2 == 0 else 4 * row + 14


def shrink_l3_slot(row):
    return 8 * row + 23


def inverse_slot(level, step):
    return {3: 8 * step + 24, 2: 4 * step + 29}[level]


def output_slot(row):
    return row + 33


def mirror(row, count):
    if row < 0:
        return -row
    if row >= count:
        return 2 * count - 2 - row
    return row


@dataclass(frozen=True)
class Ring:
    name: str
    macros: str
    rows: int
    values: int
    store_format: formats.StoreFormat
    per_frame: int
    read_before_write: bool = False

    @property
    def words_per_row(self):
        return self.store_format.words(self.values)

    @property
    def words(self):
        return self.rows * self.words_per_row


@dataclass(frozen=True)
class MacroGroup:
    macros: str
    count: int
    rings: tuple


def memory_map(width, height, sizes=None):
    k1, k2, k3 = row_counts(height)
    sizes = sizes or {}

    def ring(name, macros, rows, values, store_format, per_frame, read_before_write=False):
        return Ring(name, macros, sizes.get(name, rows), values, store_format, per_frame,
                    read_before_write)

    groups = [
        MacroGroup("N0", 1, (ring("L1 lift even", "N0", 1, width, formats.L1_LIFT, k1, True),)),
        MacroGroup("N1", 1, (ring("L1 lift odd", "N1", 1, width, formats.L1_LIFT, k1),)),
    ]
    for index, orientation in enumerate(ORIENTATIONS):
        first = 2 + 7 * index
        macros = f"N{first}-N{first + 6}"
        groups.append(MacroGroup(macros, 7, (
            ring(f"{orientation}1 raw", macros, 4, width // 2, formats.L1_RAW, k1),
            ring(f"{orientation}1 shrunk", macros, 14, width // 2, formats.SHRUNK_L12, k1))))
    groups.append(MacroGroup("N23", 1, (
        ring("L2 lift even", "N23", 1, width // 2, formats.L23_LIFT, k2, True),
        ring("L2 lift odd", "N23", 1, width // 2, formats.L23_LIFT, k2))))
    for index, orientation in enumerate(ORIENTATIONS):
        groups.append(MacroGroup(f"S{2 * index}", 1, (
            ring(f"{orientation}2 raw", f"S{2 * index}", 4, width // 4, formats.L23_RAW, k2),)))
        groups.append(MacroGroup(f"S{2 * index + 1}", 1, (
            ring(f"{orientation}2 shrunk", f"S{2 * index + 1}", 5, width // 4,
                 formats.SHRUNK_L12, k2),)))
    groups.append(MacroGroup("S6", 1, (
        ring("L3 lift even", "S6", 1, width // 4, formats.L23_LIFT, k3, True),
        ring("L3 lift odd", "S6", 1, width // 4, formats.L23_LIFT, k3),
        ring("LL3", "S6", 2, width // 8, formats.LL3, k3),
        ring("L3 inverse state", "S6", 1, width // 4, formats.INVERSE_STATE, k3, True))))
    level3 = []
    for orientation in ORIENTATIONS:
        level3.append(ring(f"{orientation}3 raw", "S7-S8", 3, width // 8, formats.L23_RAW, k3))
        level3.append(ring(f"{orientation}3 shrunk", "S7-S8", 2, width // 8, formats.SHRUNK_L3, k3))
    groups.append(MacroGroup("S7-S8", 2, tuple(level3)))
    groups.append(MacroGroup("S9", 1, (
        ring("L1 inverse state", "S9", 1, width, formats.INVERSE_STATE, k1, True),)))
    groups.append(MacroGroup("S10", 1, (
        ring("LL1 rebuilt", "S10", 2, width // 2, formats.LL_REBUILT, k1),)))
    groups.append(MacroGroup("S11", 1, (
        ring("L2 inverse state", "S11", 1, width // 2, formats.INVERSE_STATE, k2, True),
        ring("LL2 rebuilt", "S11", 2, width // 4, formats.LL_REBUILT, k2))))
    return groups


def rings_of(groups):
    return {ring.name: ring for group in groups for ring in group.rings}


@dataclass(frozen=True)
class Access:
    slot: int
    ring: str
    row: int
    reader: str


def frame_accesses(height, early_row0=True):
    """Writes and reads of one frame, slots relative to its slot 0.

    With early_row0 the level-1 inverse computes x[0] one slot before output row 0 and
    emits it from its state row, like every other even row.
    """
    k1, k2, k3 = row_counts(height)
    writes, reads = [], []
    write = lambda slot, ring, row, who: writes.append(Access(slot, ring, row, who))
    read = lambda slot, ring, row, who: reads.append(Access(slot, ring, row, who))

    # forward lifting, input rows and steps
    for row in range(height):
        write(input_slot(row), "L1 lift even" if row % 2 == 0 else "L1 lift odd", row // 2, "input")
    lower = {1: None, 2: 1, 3: 2}
    for level, count in ((1, k1), (2, k2), (3, k3)):
        if lower[level]:
            for row in range(2 * count):
                ring = f"L{level} lift even" if row % 2 == 0 else f"L{level} lift odd"
                write(lift_slot(lower[level], row), ring, row // 2, f"LL{lower[level]} stream")
        for row in range(count):
            slot = lift_slot(level, row)
            who = f"lift{level} step"
            read(slot, f"L{level} lift even", row, who)
            read(slot, f"L{level} lift odd", row, who)
            for orientation in ORIENTATIONS:
                write(slot, f"{orientation}{level} raw", row, who)
            if row > 0:
                read(slot, f"LH{level} raw", row - 1, who + " d[n-1]")
                read(slot, f"HH{level} raw", row - 1, who + " d[n-1]")
            if level == 3:
                write(slot, "LL3", row, who)

    # shrinkage: windows, parents and shrunk rows
    for row in range(k1):
        slot = shrink_l1_slot(row)
        for orientation in ORIENTATIONS:
            for offset in (-1, 0, 1):
                read(slot, f"{orientation}1 raw", mirror(row + offset, k1), "shrink1 window")
            read(slot, f"{orientation}2 raw", row >> 1, "shrink1 parent")
            write(slot, f"{orientation}1 shrunk", row, "shrink1")
    for row in range(k2):
        start = shrink_l2_slot(row)
        for orientation, slot in zip(ORIENTATIONS, (start, start, start + 1)):
            for offset in (-1, 0, 1):
                read(slot, f"{orientation}2 raw", mirror(row + offset, k2), "shared window")
            read(slot, f"{orientation}3 raw", row >> 1, "shared parent")
            write(slot, f"{orientation}2 shrunk", row, "shared")
    for row in range(k3):
        slot = shrink_l3_slot(row)
        for orientation in ORIENTATIONS:
            for offset in (-1, 0, 1):
                read(slot, f"{orientation}3 raw", mirror(row + offset, k3), "shared window")
            write(slot, f"{orientation}3 shrunk", row, "shared")

    # inverse levels 3 and 2: step n gives rows 2n-1 and 2n
    for level, count in ((3, k3), (2, k2)):
        coarse = "LL3" if level == 3 else "LL2 rebuilt"
        state = f"L{level} inverse state"
        for step in range(count + 1):
            slot = inverse_slot(level, step)
            who = f"inverse{level}"
            if step < count:
                read(slot, coarse, step, who)
                read(slot, f"HL{level} shrunk", step, who)
                for orientation in ("LH", "HH"):
                    read(slot, f"{orientation}{level} shrunk", step, who)
                write(slot, state, step, who)
                write(slot, f"LL{level - 1} rebuilt", 2 * step, who)
            if step > 0:
                for orientation in ("LH", "HH"):
                    read(slot, f"{orientation}{level} shrunk", step - 1, who)
                read(slot, state, step - 1, who)
                write(slot, f"LL{level - 1} rebuilt", 2 * step - 1, who)

    # level-1 inverse: odd rows with the next even row, even rows from the state
    first = output_slot(0) - 1 if early_row0 else output_slot(0)
    read(first, "LL1 rebuilt", 0, "inverse1")
    read(first, "HL1 shrunk", 0, "inverse1")
    for orientation in ("LH", "HH"):
        read(first, f"{orientation}1 shrunk", 0, "inverse1")
    write(first, "L1 inverse state", 0, "inverse1")
    if early_row0:
        read(output_slot(0), "L1 inverse state", 0, "inverse1 emit")
    for n in range(k1):
        slot = output_slot(2 * n + 1)
        read(slot, "L1 inverse state", n, "inverse1")
        for orientation in ("LH", "HH"):
            read(slot, f"{orientation}1 shrunk", n, "inverse1")
        if n + 1 < k1:
            read(slot, "LL1 rebuilt", n + 1, "inverse1")
            read(slot, "HL1 shrunk", n + 1, "inverse1")
            for orientation in ("LH", "HH"):
                read(slot, f"{orientation}1 shrunk", n + 1, "inverse1")
            write(slot, "L1 inverse state", n + 1, "inverse1")
            read(output_slot(2 * n + 2), "L1 inverse state", n + 1, "inverse1 emit")
    return writes, reads


def stage_jobs(height, early_row0=True):
    k1, k2, k3 = row_counts(height)
    jobs = {
        "input": list(range(height)),
        "lift1": sorted(set(range(height)) | {lift_slot(1, k) for k in range(k1)}),
        "lift2": sorted({lift_slot(1, k) for k in range(k1)} | {lift_slot(2, j) for j in range(k2)}),
        "lift3": sorted({lift_slot(2, j) for j in range(k2)} | {lift_slot(3, i) for i in range(k3)}),
        "shrink1": [shrink_l1_slot(k) for k in range(k1)],
        "inverse3": [inverse_slot(3, n) for n in range(k3 + 1)],
        "inverse2": [inverse_slot(2, m) for m in range(k2 + 1)],
        "inverse1": ([output_slot(0) - 1] if early_row0 else []) + [output_slot(p) for p in range(height)],
    }
    return jobs


# stages whose last job may share a slot with the next frame's first job
MERGED = {"lift1", "lift2", "lift3", "inverse3", "inverse2", "inverse1"}


def shared_subjobs(width, height):
    slot_cycles = width // 2
    k1, k2, k3 = row_counts(height)
    intervals = []
    for row in range(k2):
        start = shrink_l2_slot(row) * slot_cycles
        for index, orientation in enumerate(ORIENTATIONS):
            begin = start + index * width // 4
            intervals.append((begin, begin + width // 4, f"L2 {orientation} row {row}"))
    for row in range(k3):
        start = shrink_l3_slot(row) * slot_cycles
        for index, orientation in enumerate(ORIENTATIONS):
            begin = start + index * width // 8
            intervals.append((begin, begin + width // 8, f"L3 {orientation} row {row}"))
    return intervals


@dataclass
class Finding:
    ring: str
    slot: int
    frame: int
    row: int
    reader: str
    problem: str

    def __str__(self):
        return (f"{self.ring}: frame {self.frame} row {self.row} read by {self.reader} "
                f"in slot {self.slot}: {self.problem}")


@lru_cache(maxsize=None)
def accesses_by_ring(height, early_row0):
    writes, reads = frame_accesses(height, early_row0)
    grouped = defaultdict(lambda: ([], []))
    for access in writes:
        grouped[access.ring][0].append(access)
    for access in reads:
        grouped[access.ring][1].append(access)
    return dict(grouped)


def check_rings(rings, starts, height, early_row0=True, names=None):
    """Slot-by-slot lifetime check of every ring for frames starting at the given slots."""
    grouped = accesses_by_ring(height, early_row0)
    names = names or set(rings)
    findings = []
    for name in names:
        ring = rings[name]
        writes, reads = grouped.get(name, ([], []))
        history = defaultdict(list)
        for frame, start in enumerate(starts):
            base = frame * ring.per_frame
            for access in writes:
                position = (base + access.row) % ring.rows
                history[position].append((start + access.slot, frame, access.row))
        for position in history:
            history[position].sort()
        slots = {position: [entry[0] for entry in entries] for position, entries in history.items()}

        for frame, start in enumerate(starts):
            base = frame * ring.per_frame
            for access in reads:
                slot = start + access.slot
                position = (base + access.row) % ring.rows
                entries = history[position]
                index = bisect.bisect_left(slots[position], slot) - 1
                problem = None
                if index < 0:
                    problem = "not yet written"
                elif entries[index][1:] != (frame, access.row):
                    written = any(entry[1:] == (frame, access.row) for entry in entries[:index + 1])
                    problem = "overwritten" if written else "not yet written"
                else:
                    following = bisect.bisect_left(slots[position], slot)
                    ending = bisect.bisect_right(slots[position], slot)
                    same_slot = [entry for entry in entries[following:ending]
                                 if entry[1:] != (frame, access.row)]
                    if same_slot and not ring.read_before_write:
                        other = same_slot[0]
                        problem = (f"overwritten in the same slot by frame {other[1]} "
                                   f"row {other[2]}")
                if problem:
                    findings.append(Finding(name, slot, frame, access.row, access.reader, problem))
    return findings


def check_stages(starts, height, early_row0=True):
    findings = []
    jobs = stage_jobs(height, early_row0)
    for stage, slots in jobs.items():
        owners = defaultdict(list)
        for frame, start in enumerate(starts):
            for slot in slots:
                owners[start + slot].append(frame)
        for slot, frames in owners.items():
            if len(set(frames)) < 2:
                continue
            merged = (stage in MERGED and len(frames) == 2 and frames[1] == frames[0] + 1
                      and slot == starts[frames[0]] + slots[-1]
                      and slot == starts[frames[1]] + slots[0])
            if not merged:
                findings.append(f"{stage}: frames {frames} share slot {slot}")
    return findings


def check_shared_unit(starts, width, height):
    slot_cycles = width // 2
    intervals = []
    for frame, start in enumerate(starts):
        for begin, end, name in shared_subjobs(width, height):
            offset = start * slot_cycles
            intervals.append((begin + offset, end + offset, f"frame {frame} {name}"))
    intervals.sort()
    findings = []
    for previous, current in zip(intervals, intervals[1:]):
        if current[0] < previous[1]:
            findings.append(f"shared shrink: {previous[2]} overlaps {current[2]}")
    return findings


def frames_in_flight(starts, height):
    # a frame holds its table entry until H + 34 slots after its start
    events = sorted([(start, 1) for start in starts] + [(start + height + 34, -1) for start in starts])
    count = peak = 0
    for _, change in events:
        count += change
        peak = max(peak, count)
    return peak


def check_words(groups):
    findings = []
    for group in groups:
        used = sum(ring.words for ring in group.rings)
        if used > MACRO_WORDS * group.count:
            findings.append(f"{group.macros}: {used} words in {group.count} macros")
    return findings


def frame_starts(height, gaps):
    starts = [0]
    for gap in gaps:
        starts.append(starts[-1] + height + gap)
    return starts


@dataclass
class Result:
    findings: list
    minimum_rows: dict
    peak_frames: int
    scenarios: int


def run(width, height, gap_sets, early_row0=True, sizes=None, search=True):
    groups = memory_map(width, height, sizes)
    rings = rings_of(groups)
    findings = check_words(groups)
    peak = 0
    for gaps in gap_sets:
        starts = frame_starts(height, gaps)
        peak = max(peak, frames_in_flight(starts, height))
        findings += [f"gaps {list(gaps)}: {finding}"
                     for finding in check_rings(rings, starts, height, early_row0)]
        findings += [f"gaps {list(gaps)}: {finding}"
                     for finding in check_stages(starts, height, early_row0)]
        findings += [f"gaps {list(gaps)}: {finding}"
                     for finding in check_shared_unit(starts, width, height)]
    if peak > 4:
        findings.append(f"{peak} frames in flight, the sequencer holds 4")

    minimum = {}
    if search:
        for name, ring in rings.items():
            for rows in range(1, ring.rows + 4):
                trial = dict(rings)
                trial[name] = Ring(name, ring.macros, rows, ring.values, ring.store_format,
                                   ring.per_frame, ring.read_before_write)
                if not any(check_rings(trial, frame_starts(height, gaps), height, early_row0, {name})
                           for gaps in gap_sets):
                    minimum[name] = rows
                    break
            else:
                minimum[name] = None
    return Result(findings, minimum, peak, len(gap_sets))


def standard_gap_sets(frames, gap_limit=40):
    sets = [tuple([gap] * (frames - 1)) for gap in range(gap_limit + 1)]
    if frames > 2:
        sets += [(0, gap) for gap in range(1, gap_limit + 1)]
        sets += [(gap, 0) for gap in range(1, gap_limit + 1)]
    return sets


def report(width, height, frames, gap_sets, early_row0, sizes=None):
    result = run(width, height, gap_sets, early_row0, sizes)
    groups = memory_map(width, height, sizes)
    print(f"W = {width}, H = {height}, {frames} frames, {result.scenarios} gap patterns, "
          f"x[0] {'one slot early' if early_row0 else 'in the slot of output row 0'}")
    print(f"{'ring':20s} {'macros':8s} {'R':>3s} {'min R':>5s} {'words/row':>9s} {'words':>6s}")
    for group in groups:
        for ring in group.rings:
            print(f"{ring.name:20s} {ring.macros:8s} {ring.rows:3d} "
                  f"{str(result.minimum_rows[ring.name]):>5s} {ring.words_per_row:9d} {ring.words:6d}")
    total = sum(ring.words for group in groups for ring in group.rings)
    print(f"words used {total} of {MACRO_WORDS * sum(group.count for group in groups)}, "
          f"peak frames in flight {result.peak_frames}")
    unique = sorted(set(result.findings))
    for finding in unique[:20]:
        print("FAIL", finding)
    if len(unique) > 20:
        print(f"... {len(unique) - 20} more")
    print("PASS" if not unique else f"{len(unique)} findings")
    return not unique


def main():
    parser = argparse.ArgumentParser(description="row lifetime run over back-to-back frames")
    parser.add_argument("--quick", action="store_true", help="H = 32 only")
    parser.add_argument("--as-written", action="store_true",
                        help="level-1 inverse computes x[0] in the slot of output row 0")
    parser.add_argument("--ring", action="append", default=[], metavar="NAME=R",
                        help="override a ring size")
    arguments = parser.parse_args()
    sizes = {}
    for item in arguments.ring:
        name, rows = item.rsplit("=", 1)
        sizes[name] = int(rows)

    passed = True
    for frames in (2, 3):
        early_row0 = not arguments.as_written
        passed &= report(2048, 32, frames, standard_gap_sets(frames), early_row0, sizes)
        if not arguments.quick:
            gaps = [tuple([gap] * (frames - 1)) for gap in (0, 1, 7, 40)]
            passed &= report(2048, 2048, frames, gaps, early_row0, sizes)
    raise SystemExit(0 if passed else 1)


if __name__ == "__main__":
    main()
