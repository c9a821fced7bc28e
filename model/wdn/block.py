from dataclasses import dataclass

import numpy as np

from . import formats, lifting
from .formats import Exact, Real
from .lifting import LEVELS, ORIENTATIONS
from .registers import PlaneParams, SharedParams
from .shrink import shrink_band, shrink_band_real
from .stabilizer import destabilize, destabilize_real, stabilize, stabilize_real

MIN_WIDTH, MAX_WIDTH, WIDTH_STEP = 1024, 2048, 64
MIN_HEIGHT, MAX_HEIGHT, HEIGHT_STEP = 32, 2048, 16
OUTPUT_SLOT_OFFSET = 33
OUTPUT_CYCLE_OFFSET = 96


def LATENCY(width):
    return OUTPUT_SLOT_OFFSET * width // 2 + OUTPUT_CYCLE_OFFSET


def size_in_range(width, height):
    return (MIN_WIDTH <= width <= MAX_WIDTH and width % WIDTH_STEP == 0
            and MIN_HEIGHT <= height <= MAX_HEIGHT and height % HEIGHT_STEP == 0)


def _plane(params):
    if isinstance(params, PlaneParams):
        return params
    return PlaneParams(*params)


@dataclass
class FrameTrace:
    """Every intermediate of one frame, for vector generation and debug."""
    z: np.ndarray
    decomposition: lifting.Decomposition
    shrunk: dict
    stored: dict
    read: dict
    rebuilt: dict
    z_rebuilt: np.ndarray
    output: np.ndarray


def shrink_all(decomposition, shared, arithmetic=Exact):
    shrunk, stored, read = {}, {}, {}
    for level in range(1, LEVELS + 1):
        shrunk[level], stored[level], read[level] = {}, {}, {}
        for index, orientation in enumerate(ORIENTATIONS):
            noise_var, strength, parent_scale = shared.subband(level, index)
            band = decomposition.raw(level, orientation)
            parent = decomposition.raw(level + 1, orientation) if level < LEVELS else None
            if arithmetic is Real:
                value = shrink_band_real(band, parent, noise_var, strength, parent_scale, level)
                shrunk[level][orientation] = value
                stored[level][orientation] = value
                read[level][orientation] = value
                continue
            value, code = shrink_band(band, parent, noise_var, strength, parent_scale, level)
            shrunk[level][orientation] = value
            stored[level][orientation] = code
            read[level][orientation] = formats.SHRUNK[level].decode(code)
    return shrunk, stored, read


def trace_frame(pixels, plane=PlaneParams(), shared=SharedParams()):
    plane = _plane(plane)
    pixels = np.asarray(pixels, dtype=np.int64)
    z = stabilize(pixels, plane.a, plane.b)
    decomposition = lifting.decompose(z)
    shrunk, stored, read = shrink_all(decomposition, shared)
    z_rebuilt, rebuilt = lifting.reconstruct(decomposition.ll3, read)
    output = destabilize(z_rebuilt, plane.c, plane.d).astype(np.uint16)
    return FrameTrace(z, decomposition, shrunk, stored, read, rebuilt, z_rebuilt, output)


def process_frame(pixels, plane=PlaneParams(), shared=SharedParams()):
    """Bit-exact output frame (H x W uint16) for one input frame."""
    return trace_frame(pixels, plane, shared).output


def reference_frame(pixels, plane=PlaneParams(), shared=SharedParams()):
    """Unquantized real-valued result with the same registers (no clamps, no stores)."""
    plane = _plane(plane)
    z = stabilize_real(pixels, plane.a, plane.b)
    decomposition = lifting.decompose(z, Real)
    _, _, read = shrink_all(decomposition, shared, Real)
    z_rebuilt, _ = lifting.reconstruct(decomposition.ll3, read, Real)
    return destabilize_real(z_rebuilt, plane.c, plane.d)


@dataclass
class StreamFrame:
    """One frame start on s_axis.

    start_cycle is the cycle of its first beat (None: right after the previous frame's
    input). zero_from_beat is the first beat whose pixels are taken as 0 after an error
    inside the frame.
    """
    pixels: np.ndarray
    plane: int = 0
    start_cycle: int = None
    zero_from_beat: int = None
    params: PlaneParams = None


@dataclass
class StreamOutput:
    index: int
    accepted: bool
    plane: int
    start_cycle: int
    output_cycle: int = None
    pixels: np.ndarray = None
    reason: str = ""


@dataclass
class _Flight:
    start: int
    end: int
    size: tuple


def zero_after(pixels, beat):
    pixels = np.array(pixels, dtype=np.int64, copy=True)
    if beat is not None:
        flat = pixels.reshape(-1)
        flat[4 * beat:] = 0
    return pixels


def process_stream(frames, planes=None, shared=SharedParams()):
    """Outcome of a sequence of frame starts, as seen at m_axis.

    planes maps a plane number to its PlaneParams and is used where a frame carries no
    params of its own. Frame acceptance follows the interface rules for frame starts.
    """
    planes = planes or {0: PlaneParams(), 1: PlaneParams()}
    results = []
    in_flight = []
    previous = None
    next_start = 0

    for index, frame in enumerate(frames):
        height, width = np.shape(frame.pixels)
        start = next_start if frame.start_cycle is None else frame.start_cycle
        next_start = start + height * width // 2
        slot = width // 2
        in_flight = [flight for flight in in_flight if flight.end > start]
        result = StreamOutput(index, False, frame.plane, start)

        if not shared.enable:
            result.reason = "disabled"
        elif not size_in_range(width, height):
            result.reason = "size out of range"
        elif in_flight:
            gap = start - previous.start
            if (width, height) != previous.size:
                result.reason = "size change while frames are in flight"
            elif gap % slot or gap // slot < height:
                result.reason = "off the slot grid"
        if result.reason:
            results.append(result)
            continue

        params = frame.params or _plane(planes[frame.plane])
        pixels = zero_after(frame.pixels, frame.zero_from_beat)
        result.accepted = True
        result.output_cycle = start + LATENCY(width)
        result.pixels = process_frame(pixels, params, shared)
        flight = _Flight(start, result.output_cycle + 2 * (height * width // 4 - 1) + 1,
                         (width, height))
        in_flight.append(flight)
        previous = flight
        results.append(result)
    return results
