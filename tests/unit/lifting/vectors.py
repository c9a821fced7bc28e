#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from wdn import formats, lifting  # noqa: E402

ORIENTATIONS = ("LH", "HL", "HH")


def frames(width, height, seed):
    rng = np.random.default_rng(seed)
    noise = rng.integers(0, formats.Z_MAX + 1, size=(height, width))
    rows, columns = np.mgrid[0:height, 0:width]
    ramp = (columns * 3 + rows * 50) % 4096
    texture = np.clip(ramp + rng.integers(-40, 41, size=(height, width)), 0, formats.Z_MAX)
    edges = np.where((columns // 37 + rows // 5) % 2 == 0, formats.Z_MAX, 0)
    edges[:, :width // 4] = noise[:, :width // 4]
    bands = np.where((rows // 3) % 2 == 0, formats.Z_MAX - (columns % 7), columns % 5)
    return [noise, texture, edges, bands]


def write(path, values, bits):
    mask = (1 << bits) - 1
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in np.asarray(values).reshape(-1):
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--height", type=int, default=32)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad-pixel", action="store_true",
                        help="change one input pixel after the expected values are made")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    images = frames(args.width, args.height, args.seed)[:args.frames]
    raw = {(level, name): [] for level in (1, 2, 3) for name in ORIENTATIONS}
    rebuilt = []
    for z in images:
        decomposition = lifting.decompose(z.astype(np.int64))
        details = {}
        for level in (1, 2, 3):
            details[level] = {}
            for name in ORIENTATIONS:
                value = decomposition.raw(level, name)
                raw[(level, name)].append(value)
                details[level][name] = formats.SHRUNK[level].store(value)
        z_out, _ = lifting.reconstruct(decomposition.ll3, details)
        rebuilt.append(z_out)

    stimulus = np.stack(images)
    if args.bad_pixel:
        stimulus = stimulus.copy()
        stimulus[0, args.height // 2, args.width // 3] ^= 0x155
    write(args.out / "z.hex", stimulus, 12)
    for (level, name), values in raw.items():
        write(args.out / f"raw{level}_{name.lower()}.hex", np.stack(values), 16)
    write(args.out / "out.hex", np.stack(rebuilt), 18)


if __name__ == "__main__":
    main()
