from dataclasses import dataclass

import numpy as np

PIXEL_BITS = 16
Z_BITS = 12
Z_MAX = (1 << Z_BITS) - 1
LIFT_DATAPATH_BITS = 18
WORD_BITS = 128
MACRO_WORDS = 256


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def clamp(value, low, high):
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def saturate(value, bits):
    low, high = signed_range(bits)
    return clamp(value, low, high)


def fits(value, bits):
    low, high = signed_range(bits)
    if isinstance(value, np.ndarray):
        return bool(np.all((value >= low) & (value <= high)))
    return low <= value <= high


def bit_length(value):
    # exact for 0 <= value < 2**53, which covers every operand of the shrink
    if isinstance(value, np.ndarray):
        _, exponent = np.frexp(value.astype(np.float64))
        return np.where(value > 0, exponent, 0).astype(np.int64)
    return int(value).bit_length()


def isqrt(value):
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
        root = np.where(root * root > value, root - 1, root)
        root = np.where((root + 1) * (root + 1) <= value, root + 1, root)
        return root
    import math
    return math.isqrt(int(value))


@dataclass(frozen=True)
class StoreFormat:
    name: str
    bits: int
    lsb: int = 1
    rounding: bool = False
    packing: int = 0

    @property
    def per_word(self):
        return self.packing or WORD_BITS // self.bits

    def words(self, count):
        return -(-count // self.per_word)

    def encode(self, value):
        if self.lsb == 1:
            return saturate(value, self.bits)
        shift = self.lsb.bit_length() - 1
        if self.rounding:
            value = value + (self.lsb >> 1)
        return saturate(value >> shift, self.bits)

    def decode(self, code):
        return code * self.lsb if self.lsb != 1 else code

    def store(self, value):
        return self.decode(self.encode(value))

    @property
    def range(self):
        low, high = signed_range(self.bits)
        return low * self.lsb, high * self.lsb


L1_LIFT = StoreFormat("level-1 lifting rows", 16)
L1_RAW = StoreFormat("level-1 raw details", 14)
L23_LIFT = StoreFormat("level-2 and level-3 lifting rows", 16)
L23_RAW = StoreFormat("level-2 and level-3 raw details", 16)
LL3 = StoreFormat("LL3 rows", 16)
SHRUNK_L12 = StoreFormat("level-1 and level-2 shrunk details", 11, lsb=4, rounding=True)
SHRUNK_L3 = StoreFormat("level-3 shrunk details", 16)
# eight a word, so that every line-store stream repeats every 32 cycles
INVERSE_STATE = StoreFormat("inverse state rows", 14, packing=8)
LL_REBUILT = StoreFormat("rebuilt LL1 and LL2 rows", 14, packing=8)

LIFT_ROWS = {1: L1_LIFT, 2: L23_LIFT, 3: L23_LIFT}
RAW = {1: L1_RAW, 2: L23_RAW, 3: L23_RAW}
SHRUNK = {1: SHRUNK_L12, 2: SHRUNK_L12, 3: SHRUNK_L3}


class Exact:
    """Hardware arithmetic: floor shifts and the stored formats."""

    exact = True

    @staticmethod
    def half(value):
        return value >> 1

    @staticmethod
    def quarter(value):
        return (value + 2) >> 2

    @staticmethod
    def store(value, store_format):
        return store_format.store(value)


class Unsaturated(Exact):
    """Integer lifting with floor shifts but no store saturation or quantization."""

    @staticmethod
    def store(value, store_format):
        return value


class Real:
    """Unquantized reference: real lifting, no saturation, no stored formats."""

    exact = False

    @staticmethod
    def half(value):
        return value / 2

    @staticmethod
    def quarter(value):
        return value / 4

    @staticmethod
    def store(value, store_format):
        return value
