import numpy as np

from .formats import Z_MAX, clamp, isqrt

R_MAX = (1 << 24) - 1


def stabilize(x, a, b):
    x = np.asarray(x, dtype=np.int64)
    r = ((a * x) >> 8) + b
    return isqrt(clamp(r, 0, R_MAX))


def destabilize(z, c, d):
    z = np.asarray(z, dtype=np.int64)
    zc = clamp(z, 0, Z_MAX)
    return clamp(((c * zc * zc) >> 16) + d, 0, 65535)


def stabilize_real(x, a, b):
    r = a * np.asarray(x, dtype=np.float64) / 256 + b
    return np.sqrt(np.maximum(r, 0))


def destabilize_real(z, c, d):
    z = np.asarray(z, dtype=np.float64)
    return c * z * z / 65536 + d


def plane_constants(gain, read_noise, offset=0.0):
    """Registers A, B, C, D for gain (DN per electron), read noise (DN) and offset (DN).

    z is scaled to a noise standard deviation of 4 LSB, so z^2 = 64 (x / gain + 3/8
    + read_noise^2 / gain^2 - offset / gain).
    """
    a = round(16384 / gain)
    b = round(64 * (3 / 8 + read_noise ** 2 / gain ** 2 - offset / gain))
    c = round((1 << 24) / a)
    d = round(-b * 256 / a)
    return a, b, c, d
