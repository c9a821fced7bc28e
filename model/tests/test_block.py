import time

import numpy as np

from wdn import block
from wdn.block import LATENCY, StreamFrame, process_frame, process_stream, trace_frame
from wdn.registers import PlaneParams, SharedParams
from wdn.stabilizer import destabilize, plane_constants, stabilize


def anatomy(height, width, seed=0):
    rng = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:height, 0:width]
    signal = 800 + 600 * np.exp(-((columns - width / 3) / (width / 5)) ** 2)
    signal = signal + 900 * (np.abs(rows - height / 2) < height / 6) * (columns > width / 2)
    return rng.poisson(signal).astype(np.uint16)


def test_latency():
    assert LATENCY(2048) == 33888
    assert LATENCY(1024) == 16992
    assert LATENCY(2048) <= 48 * 2048 // 2 + 96


def test_stabilizer_reset_values():
    assert stabilize(0, 16384, 24) == 4
    assert stabilize(65535, 16384, 24) == 2047
    assert stabilize(65535, 65535, (1 << 23) - 1) == 4095
    assert stabilize(0, 0, -(1 << 23)) == 0
    assert destabilize(4095, 1024, 0) == 65535
    assert destabilize(2000, 1024, 0) == (1024 * 2000 ** 2) >> 16
    assert destabilize(-5, 1024, 100) == 100
    assert destabilize(5000, (1 << 24) - 1, 0) == 65535
    assert destabilize(0, 0, -(1 << 31)) == 0
    assert plane_constants(1.0, 0.0) == (16384, 24, 1024, 0)
    x = np.arange(0, 65536, 7)
    back = destabilize(stabilize(x, 16384, 24), 1024, 0)
    assert np.all(np.abs(back - x) <= np.sqrt(x) / 4 + 1)


def test_flat_frame_passes_unchanged():
    pixels = np.full((32, 1024), 1000, np.uint16)
    z = stabilize(1000, 16384, 24)
    output = process_frame(pixels, (16384, 24, 1024, 0), SharedParams(1024, 32))
    assert np.all(output == destabilize(z, 1024, 0))


def test_zero_strength_keeps_detail():
    pixels = anatomy(64, 1024)
    shared = SharedParams(1024, 64, strength=(0, 0, 0))
    trace = trace_frame(pixels, PlaneParams(), shared)
    for level in (1, 2, 3):
        for orientation in ("LH", "HL", "HH"):
            assert np.array_equal(trace.shrunk[level][orientation],
                                  trace.decomposition.raw(level, orientation))
    error = trace.z_rebuilt - trace.z
    assert abs(error.mean()) < 0.5
    assert np.sqrt(np.mean(error ** 2)) < 2


def test_denoises_and_matches_reference():
    pixels = anatomy(64, 1024, seed=1)
    output = process_frame(pixels)
    reference = block.reference_frame(pixels)
    assert output.dtype == np.uint16
    assert np.std(np.diff(output.astype(float), axis=1)) < 0.5 * np.std(np.diff(pixels.astype(float), axis=1))
    assert np.sqrt(np.mean((output - reference) ** 2)) < 10


def test_full_width_frame_is_fast():
    pixels = anatomy(64, 2048, seed=2)
    start = time.perf_counter()
    output = process_frame(pixels)
    assert time.perf_counter() - start < 10
    assert output.shape == (64, 2048)


def test_stream_acceptance_and_errors():
    width, height = 1024, 32
    shared = SharedParams(width, height)
    frame_cycles = height * width // 2
    first = anatomy(height, width, seed=3)
    second = anatomy(height, width, seed=4)
    frames = [
        StreamFrame(first, plane=0, start_cycle=0),
        StreamFrame(second, plane=1, start_cycle=frame_cycles, zero_from_beat=100),
        StreamFrame(first, plane=0, start_cycle=2 * frame_cycles + 3),
        StreamFrame(first[:, :512].repeat(2, axis=1)[:16], plane=0, start_cycle=3 * frame_cycles),
        StreamFrame(second, plane=0, start_cycle=3 * frame_cycles),
    ]
    planes = {0: PlaneParams(), 1: PlaneParams(20000, 40, 839, -1)}
    results = process_stream(frames, planes, shared)
    assert [result.accepted for result in results] == [True, True, False, False, True]
    assert results[0].output_cycle == LATENCY(width)
    assert results[1].output_cycle == frame_cycles + LATENCY(width)
    assert np.array_equal(results[0].pixels, process_frame(first, planes[0], shared))
    zeroed = second.astype(np.int64).copy()
    zeroed.reshape(-1)[400:] = 0
    assert np.array_equal(results[1].pixels, process_frame(zeroed, planes[1], shared))
    assert results[2].reason == "off the slot grid"
    assert results[3].reason == "size out of range"


def test_stream_size_change_needs_empty_block():
    shared = SharedParams(1024, 32)
    small = anatomy(32, 1024)
    large = anatomy(48, 1024)
    frame_cycles = 32 * 1024 // 2
    empty_at = LATENCY(1024) + 2 * (32 * 1024 // 4)
    results = process_stream([StreamFrame(small, start_cycle=0),
                              StreamFrame(large, start_cycle=frame_cycles),
                              StreamFrame(large, start_cycle=empty_at)], shared=shared)
    assert [result.accepted for result in results] == [True, False, True]
    assert not process_stream([StreamFrame(small)], shared=SharedParams(enable=0))[0].accepted
