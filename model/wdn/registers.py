from dataclasses import dataclass
from functools import lru_cache

import numpy as np

STABILIZED_NOISE_VARIANCE = 16
SUBBANDS = tuple(f"L{level} {orientation}" for level in (1, 2, 3)
                 for orientation in ("LH", "HL", "HH"))

LOWPASS = np.array([-1, 2, 6, 2, -1]) / 8
HIGHPASS = np.array([-1, 2, -1]) / 2


def _upsample(taps, factor):
    spread = np.zeros((len(taps) - 1) * factor + 1)
    spread[::factor] = taps
    return spread


@lru_cache(maxsize=None)
def equivalent_filters(level):
    lowpass = np.array([1.0])
    for step in range(level - 1):
        lowpass = np.convolve(lowpass, _upsample(LOWPASS, 1 << step))
    highpass = np.convolve(lowpass, _upsample(HIGHPASS, 1 << (level - 1)))
    lowpass = np.convolve(lowpass, _upsample(LOWPASS, 1 << (level - 1)))
    return lowpass, highpass


def variance_gain(subband):
    level = subband // 3 + 1
    orientation = subband % 3
    lowpass, highpass = equivalent_filters(level)
    low = float(np.sum(lowpass ** 2))
    high = float(np.sum(highpass ** 2))
    return (low * high, high * low, high * high)[orientation]


def noise_var_default(subband):
    return round(variance_gain(subband) * STABILIZED_NOISE_VARIANCE * 16)


NOISE_VAR_RESET = tuple(noise_var_default(i) for i in range(9))
PARENT_SCALE_RESET = tuple(round(np.sqrt(NOISE_VAR_RESET[i] / NOISE_VAR_RESET[i + 3]) * 16384)
                           for i in range(6))
STRENGTH_RESET = (16, 16, 16)


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    reset: int
    bits: int


def _table():
    rows = [
        Register(0x000, "ID", "R", 0x5744_0100, 32),
        Register(0x001, "CONTROL", "RW", 0x1, 1),
        Register(0x002, "COMMIT", "W", 0, 3),
        Register(0x003, "STATUS", "R", 0, 2),
        Register(0x004, "ERROR_FLAGS", "R/W1C", 0, 3),
        Register(0x008, "FRAMES_IN_0", "R", 0, 16),
        Register(0x009, "FRAMES_IN_1", "R", 0, 16),
        Register(0x00A, "FRAMES_OUT_0", "R", 0, 16),
        Register(0x00B, "FRAMES_OUT_1", "R", 0, 16),
        Register(0x00C, "START_ERRORS", "R", 0, 16),
        Register(0x00D, "INPUT_ERRORS", "R", 0, 16),
    ]
    for plane in (0, 1):
        base = 0x010 + 0x10 * plane
        rows += [
            Register(base + 0, f"STAB_A_{plane}", "RW", 16384, 16),
            Register(base + 1, f"STAB_B_{plane}", "RW", 24, 24),
            Register(base + 2, f"DESTAB_C_{plane}", "RW", 1024, 24),
            Register(base + 3, f"DESTAB_D_{plane}", "RW", 0, 32),
        ]
    rows += [
        Register(0x080, "FRAME_WIDTH", "RW", 2048, 12),
        Register(0x081, "FRAME_HEIGHT", "RW", 2048, 12),
    ]
    rows += [Register(0x088 + i, f"NOISE_VAR_{i}", "RW", NOISE_VAR_RESET[i], 16) for i in range(9)]
    rows += [Register(0x091 + i, f"STRENGTH_{i}", "RW", STRENGTH_RESET[i], 8) for i in range(3)]
    rows += [Register(0x094 + i, f"PARENT_SCALE_{i}", "RW", PARENT_SCALE_RESET[i], 16)
             for i in range(6)]

    # committed copies of the plane sets, CONTROL and the shared set
    committed = [Register(row.address + 0x040, row.name + "_COMMITTED", "R", row.reset, row.bits)
                 for row in rows
                 if row.name == "CONTROL" or 0x010 <= row.address < 0x040 or row.address >= 0x080]
    return tuple(rows + committed)


REGISTERS = _table()
BY_NAME = {row.name: row for row in REGISTERS}
BY_ADDRESS = {row.address: row for row in REGISTERS}


@dataclass(frozen=True)
class PlaneParams:
    a: int = 16384
    b: int = 24
    c: int = 1024
    d: int = 0


@dataclass(frozen=True)
class SharedParams:
    width: int = 2048
    height: int = 2048
    noise_var: tuple = NOISE_VAR_RESET
    strength: tuple = STRENGTH_RESET
    parent_scale: tuple = PARENT_SCALE_RESET
    enable: int = 1

    def subband(self, level, orientation):
        index = 3 * (level - 1) + orientation
        scale = self.parent_scale[index] if level < 3 else 0
        return self.noise_var[index], self.strength[level - 1], scale
