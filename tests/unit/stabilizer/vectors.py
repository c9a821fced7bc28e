#!/usr/bin/env python3
"""Writes stimulus and expected results for the stabilizer testbench.

The expected values come from the reference model's stabilize and destabilize.
"""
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
    (out / "params.hex").write_text("\n".join(params_lines) + "\n")
    (out / "stabilize.hex").write_text("\n".join(stab_lines) + "\n")
    (out / "destabilize.hex").write_text("\n".join(destab_lines) + "\n")
    (out / "counts.txt").write_text(f"{BATCHES} {len(stab_lines)} {len(destab_lines)}\n")


if __name__ == "__main__":
    main()
