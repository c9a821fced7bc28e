#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from wdn.stabilizer import destabilize, plane_constants, stabilize  # noqa: E402

BATCHES = 6
VECTORS = 3000
SEED = 20260


def batch_params(rng, batch):
    if batch == 0:
        return [(16384, 24, 1024, 0), (65535, 0, (1 << 24) - 1, -(1 << 31)),
                (0, -(1 << 23), 0, (1 << 31) - 1), (256, (1 << 23) - 1, 1, -1)]
    if batch == 1:
        return [plane_constants(gain, noise) for gain, noise in
                ((1.0, 0.0), (0.5, 2.0), (3.7, 11.0), (12.0, 40.0))]
    return [(int(rng.integers(0, 1 << 16)), int(rng.integers(-(1 << 23), 1 << 23)),
             int(rng.integers(0, 1 << 24)), int(rng.integers(-(1 << 31), 1 << 31)))
            for _ in range(4)]


def pixel_values(rng):
    edges = np.array([0, 1, 2, 255, 256, 4095, 32767, 32768, 65534, 65535])
    return np.concatenate([edges, rng.integers(0, 1 << 16, VECTORS - len(edges))])


def z_values(rng):
    edges = np.array([-(1 << 17), -4096, -1, 0, 1, 2, 4094, 4095, 4096, 8191, (1 << 17) - 1])
    wide = rng.integers(-(1 << 17), 1 << 17, VECTORS // 4)
    near = rng.integers(-64, 4160, VECTORS - len(edges) - len(wide))
    return np.concatenate([edges, wide, near])


# gains with high bits set, each with an offset that brings C * z0^2 >> 16 back
# to mid-range, so that the destabilizer's wide partial products reach the
# output unclamped. Random offsets almost always clamp these products.
WIDE_GAINS = [(0x400000, 64), (0x7FFFFF, 11), (0xFFFFFF, 45), (0x555555, 181),
              (0xAAAAAA, 700), (0x600000, 1500), (0x7FFFFF, 2047), (0x400001, 4095),
              (0xC00000, 300), (0x3FFFFF, 1024), (0x800000, 128), (0xFFFFFF, 1),
              (0x0001FF, 2800), (0x07FFFF, 2850), (0x00FF00, 3600), (0x02A955, 2100),
              (0x0400FE, 3700), (0x000055, 2900), (0x0000AA, 3900), (0x1FFFFF, 2500)]


def wide_gain_batch(configs):
    params = []
    values = []
    for c, z0 in configs:
        d = 32768 - ((c * z0 * z0) >> 16)
        params.append((16384, 24, c, d))
        window = [z for z in range(max(0, z0 - 300), min(4096, z0 + 301))
                  if -20000 <= ((c * z * z) >> 16) + d <= 85000]
        window = sorted(window, key=lambda z: abs(z - z0))[:48]
        values.append(window)
    return params, values


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)
    params_lines = []
    stab_lines = []
    destab_lines = []
    for batch in range(BATCHES):
        params = batch_params(rng, batch)
        for a, b, c, d in params:
            params_lines.append(f"{a:04x}{b & 0xFFFFFF:06x}{c:06x}{d & 0xFFFFFFFF:08x}")
        for pair in pixel_values(rng).reshape(-1, 2):
            tag = int(rng.integers(0, 4))
            a, b, _, _ = params[tag]
            z = stabilize(pair, a, b)
            stab_lines.append(f"{batch:02x}{tag:01x}{pair[0]:04x}{pair[1]:04x}{z[0]:03x}{z[1]:03x}")
        values = z_values(rng)
        rng.shuffle(values)
        for pair in values.reshape(-1, 2):
            tag = int(rng.integers(0, 4))
            _, _, c, d = params[tag]
            x = destabilize(pair, c, d)
            destab_lines.append(f"{batch:02x}{tag:01x}{pair[0] & 0x3FFFF:05x}{pair[1] & 0x3FFFF:05x}"
                                f"{x[0]:04x}{x[1]:04x}")
    for first in range(0, len(WIDE_GAINS), 4):
        batch = len(params_lines) // 4
        params, values = wide_gain_batch(WIDE_GAINS[first:first + 4])
        for a, b, c, d in params:
            params_lines.append(f"{a:04x}{b & 0xFFFFFF:06x}{c:06x}{d & 0xFFFFFFFF:08x}")
        for pair in np.array([0, 1, 255, 256, 4095, 65535]).reshape(-1, 2):
            z = stabilize(pair, 16384, 24)
            stab_lines.append(f"{batch:02x}0{pair[0]:04x}{pair[1]:04x}{z[0]:03x}{z[1]:03x}")
        # every value goes once through each lane
        for tag, window in enumerate(values):
            _, _, c, d = params[tag]
            for pair in zip(window, window[1:] + window[:1]):
                x = destabilize(np.array(pair), c, d)
                destab_lines.append(f"{batch:02x}{tag:01x}{pair[0]:05x}{pair[1]:05x}{x[0]:04x}{x[1]:04x}")
    (out / "params.hex").write_text("\n".join(params_lines) + "\n")
    (out / "stabilize.hex").write_text("\n".join(stab_lines) + "\n")
    (out / "destabilize.hex").write_text("\n".join(destab_lines) + "\n")
    (out / "counts.txt").write_text(f"{len(params_lines) // 4} {len(stab_lines)} {len(destab_lines)}\n")


if __name__ == "__main__":
    main()
