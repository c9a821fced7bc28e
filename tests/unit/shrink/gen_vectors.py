#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from wdn.registers import NOISE_VAR_RESET, PARENT_SCALE_RESET  # noqa: E402
from wdn.shrink import shrink_coefficient  # noqa: E402

LOW, HIGH = -32768, 32767


def mirror(index, count):
    if index < 0:
        return -index
    if index >= count:
        return 2 * count - 2 - index
    return index


class Writer:
    def __init__(self, width, level_one):
        self.low = -(1 << (width - 1))
        self.high = (1 << (width - 1)) - 1
        self.level_one = level_one
        self.lines = []
        self.rows = 0
        self.coefficients = 0
        self.set = 0

    def row(self, level, noise_var, strength, parent_scale, band, parents, set_index=None):
        # a level-one unit has one register set and narrower window coefficients
        if self.level_one:
            level = 1
            set_index = 0
        band = [[max(self.low, min(self.high, w)) for w in line] for line in band]
        above, centre, below = band
        columns = len(centre)
        assert columns >= 2 and len(parents) == columns
        if set_index is not None:
            self.set = set_index
        self.lines.append(f"row {self.set} {level} {noise_var} {strength} {parent_scale} {columns}")
        for c in range(columns):
            window = [[line[mirror(c + j, columns)] for j in (-1, 0, 1)] for line in band]
            _, code = shrink_coefficient(centre[c], window, parents[c], noise_var, strength,
                                         parent_scale, level)
            self.lines.append(f"{above[c]} {centre[c]} {below[c]} {parents[c]} {code}")
        self.rows += 1
        self.coefficients += columns
        self.set = (self.set + 1) % 3


def clip(value):
    return max(LOW, min(HIGH, int(value)))


def laplace_row(rng, columns, scale):
    return [clip(rng.choice((-1, 1)) * rng.expovariate(1.0 / scale)) for _ in range(columns)]


def random_rows(writer, rng, count):
    # rows come in jobs of three sets that share a level and strength and follow back to back
    while count > 0:
        level = rng.choice((1, 2, 3))
        strength = rng.choice((16, 16, rng.randrange(1, 256)))
        registers = []
        for orientation in range(3):
            subband = 3 * (level - 1) + orientation
            noise_var = rng.choice((NOISE_VAR_RESET[subband], rng.randrange(1, 65536), rng.randrange(1, 2048)))
            parent_scale = PARENT_SCALE_RESET[subband] if level < 3 else 0
            registers.append((noise_var, rng.choice((parent_scale, rng.randrange(0, 65536)))))
        for index in range(rng.randrange(3, 10)):
            set_index = index % 3
            noise_var, parent_scale = registers[set_index]
            columns = rng.randrange(2, 17)
            scale = rng.choice((4, 16, 64, 512, 4096, 16384))
            band = [laplace_row(rng, columns, scale) for _ in range(3)]
            parents = laplace_row(rng, columns, scale * 2)
            writer.row(level, noise_var, strength, parent_scale, band, parents, set_index)
            count -= 1


def flat(columns, value):
    return [[value] * columns for _ in range(3)]


def edge_rows(writer, rng):
    # s9 = 0: flat windows at or below the noise
    writer.row(1, 576, 16, 18394, flat(6, 0), [100] * 6)
    writer.row(1, 576, 16, 18394, flat(6, 1), [-5] * 6)
    writer.row(2, 65535, 255, 27215, flat(8, 3000), [3000] * 8)

    # P = 0: zero centre and parent, or a parent scaled to zero
    band = flat(5, 700)
    band[1] = [0] * 5
    writer.row(1, 276, 16, 22299, band, [0] * 5)
    writer.row(2, 149, 16, 0, band, [HIGH] * 5)
    writer.row(3, 54, 16, 0, band, [LOW] * 5)

    # full-scale coefficients and registers
    for level in (1, 2, 3):
        for value in (HIGH, LOW):
            writer.row(level, 65535, 255, 65535, flat(4, value), [LOW] * 4)
            writer.row(level, 1, 1, 65535, flat(4, value), [HIGH] * 4)
            writer.row(level, 0, 0, 0, flat(4, value), [value] * 4)
    alternating = [[HIGH, LOW] * 4 for _ in range(3)]
    writer.row(1, 65535, 255, 65535, alternating, [LOW, HIGH] * 4)
    writer.row(2, 12000, 200, 40000, alternating, [HIGH] * 8)

    # y1 = y2 = 256 at unit parent scale with s9 = 2^15, so s9 * P = 2^32
    band = [[0, 0, 0], [0, 256, 0], [0, 2, 0]]
    writer.row(1, 11776, 158, 16384, band, [256, 256, 256])

    # products s9 * P near 2^61, found by search
    found = 0
    while found < 24:
        columns = rng.randrange(3, 9)
        scale = rng.choice((1500, 3000, 6000, 12000))
        band = [laplace_row(rng, columns, scale) for _ in range(3)]
        parents = laplace_row(rng, columns, scale)
        noise_var = rng.randrange(1, 65536)
        strength = rng.randrange(1, 256)
        n = noise_var * strength
        c = columns // 2
        window = [[line[mirror(c + j, columns)] for j in (-1, 0, 1)] for line in band]
        s9 = max(256 * sum(w * w for line in window for w in line) - 9 * n, 0)
        y2s = (parents[c] * 16384) >> 14
        product = s9 * (band[1][c] ** 2 + y2s ** 2)
        if product and 60 <= product.bit_length() <= 62:
            writer.row(2, noise_var, strength, 16384, band, parents)
            found += 1

    # gain at the saturation of rho, and outputs at the limits of the stored format
    writer.row(1, 4000, 255, 16384, flat(6, 2000), [2000] * 6)
    writer.row(1, 1, 16, 16384, flat(6, 8190), [8190] * 6)
    writer.row(1, 1, 16, 16384, flat(6, -8190), [-8190] * 6)
    writer.row(2, 1, 16, 16384, flat(6, 4093), [0] * 6)
    writer.row(2, 1, 16, 16384, flat(6, -4094), [0] * 6)

    # the shortest row, where both edges mirror onto the same column
    writer.row(1, 276, 16, 22299, [[10, -300], [2000, -40], [7, 900]], [50, -60])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--rows", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--level-one", action="store_true")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    writer = Writer(args.width, args.level_one)
    edge_rows(writer, rng)
    random_rows(writer, rng, args.rows)
    Path(args.output).write_text("\n".join(writer.lines) + "\n")
    print(f"{writer.rows} rows, {writer.coefficients} coefficients")


if __name__ == "__main__":
    main()
