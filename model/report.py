import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from wdn import block, formats, lifting
from wdn.formats import Real, Z_MAX, signed_range
from wdn.registers import PlaneParams, SharedParams
from wdn.shrink import SQRT3_CONSTANT
from wdn.stabilizer import plane_constants, stabilize, stabilize_real

READ_NOISE = 2.0


def anatomy(height, width, dose, seed):
    """Mean electron counts of a fluoroscopy-like scene at a relative dose."""
    rng = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:height, 0:width].astype(np.float64)
    row_unit, column_unit = rows / height, columns / width

    tissue = 0.55 + 0.25 * np.cos(2.5 * column_unit + 1.0) * np.cos(3.0 * row_unit)
    for _ in range(6):
        centre_row, centre_column = rng.uniform(0, 1, 2)
        radius = rng.uniform(0.05, 0.2)
        distance = ((row_unit - centre_row) ** 2 + (column_unit - centre_column) ** 2 / 9) / radius ** 2
        tissue -= 0.15 * np.exp(-distance)

    # bone with a soft edge, a guidewire and a collimator blade
    bone = np.hypot((row_unit - 0.5) / 0.35, (column_unit - 0.45) / 0.06)
    tissue *= 1 - 0.45 / (1 + np.exp((bone - 1) * 25))
    wire = np.abs(row_unit * height - (0.3 * height + 0.15 * columns)) < 1.5
    tissue[wire] *= 0.35
    tissue[:, int(0.9 * width):] = 0.04
    return np.clip(tissue, 0.02, None) * dose


def noisy(mean, seed):
    rng = np.random.default_rng(seed + 1000)
    counts = rng.poisson(mean) + rng.normal(0, READ_NOISE, mean.shape)
    return np.clip(np.round(counts), 0, 65535).astype(np.uint16)


def error_figures(frames, plane, shared):
    rows = []
    for name, mean, pixels in frames:
        output = block.process_frame(pixels, plane, shared).astype(np.float64)
        reference = block.reference_frame(pixels, plane, shared)
        difference = output - reference
        rms = np.sqrt(np.mean(difference ** 2))
        peak = reference.max()
        rows.append({
            "frame": name,
            "rms": rms,
            "bias": difference.mean(),
            "max": np.abs(difference).max(),
            "psnr": 20 * np.log10(peak / rms),
            "noise_in": np.sqrt(np.mean((pixels - mean) ** 2)),
            "noise_model": np.sqrt(np.mean((output - mean) ** 2)),
            "noise_reference": np.sqrt(np.mean((reference - mean) ** 2)),
        })
    return rows


def print_error_table(rows):
    print("Output error of the stored formats against the unquantized reference (DN)")
    print(f"{'frame':14s} {'RMS':>6s} {'mean':>6s} {'max':>5s} {'PSNR dB':>8s} "
          f"{'noise in':>9s} {'noise out':>9s} {'real out':>9s}")
    for row in rows:
        print(f"{row['frame']:14s} {row['rms']:6.2f} {row['bias']:6.2f} {row['max']:5.0f} "
              f"{row['psnr']:8.1f} {row['noise_in']:9.2f} {row['noise_model']:9.2f} "
              f"{row['noise_reference']:9.2f}")


def rebuild_real(z, shared):
    decomposition = lifting.decompose(np.asarray(z, dtype=np.float64), Real)
    _, _, read = block.shrink_all(decomposition, shared, Real)
    return lifting.reconstruct(decomposition.ll3, read, Real)[0]


def rebuild_exact(z, shared, wide_shrunk=False):
    saved = dict(formats.SHRUNK)
    if wide_shrunk:
        formats.SHRUNK[1] = formats.SHRUNK[2] = formats.SHRUNK_L3
    try:
        decomposition = lifting.decompose(z)
        _, _, read = block.shrink_all(decomposition, shared)
        return lifting.reconstruct(decomposition.ll3, read)[0]
    finally:
        formats.SHRUNK.update(saved)


def z_breakdown(frames, plane, shared):
    """Error sources in the z domain (LSB of z), each against the step before."""
    print()
    print("Error sources in z (LSB), RMS and mean, all frames")
    steps = {"stabilizer floor": [], "integer lifting and shrink": [], "11-bit shrunk stores": []}
    for _, _, pixels in frames:
        z_real = stabilize_real(pixels, plane.a, plane.b)
        z = stabilize(pixels, plane.a, plane.b)
        from_real = rebuild_real(z_real, shared)
        from_integer = rebuild_real(z, shared)
        wide = rebuild_exact(z, shared, wide_shrunk=True)
        model = rebuild_exact(z, shared)
        steps["stabilizer floor"].append(from_integer - from_real)
        steps["integer lifting and shrink"].append(wide - from_integer)
        steps["11-bit shrunk stores"].append(model - wide)
    print(f"{'source':28s} {'RMS':>6s} {'mean':>6s}")
    for name, parts in steps.items():
        values = np.concatenate([part.ravel() for part in parts])
        print(f"{name:28s} {np.sqrt(np.mean(values ** 2)):6.3f} {values.mean():6.3f}")


def bits_signed(low, high):
    bits = 1
    while not (signed_range(bits)[0] <= low and high <= signed_range(bits)[1]):
        bits += 1
    return bits


def bits_unsigned(high):
    return max(1, int(high).bit_length())


def _impulses(shapes, chunk):
    positions = [(index, position) for index, shape in enumerate(shapes)
                 for position in np.ndindex(*shape)]
    for begin in range(0, len(positions), chunk):
        part = positions[begin:begin + chunk]
        arrays = [np.zeros((len(part),) + shape) for shape in shapes]
        for batch, (index, position) in enumerate(part):
            arrays[index][(batch,) + position] = 1.0
        yield part, arrays


def linear_bounds(run, shapes, ranges, chunk=512):
    """Exact bounds of every value that run() returns, for inputs anywhere in their ranges.

    run() must be linear (real lifting), so each value is a weighted sum of the inputs
    and its extremes are the sums of the weights times the matching input extremes.
    """
    high, low = {}, {}
    for part, arrays in _impulses(shapes, chunk):
        values = run(*arrays)
        input_low = np.array([ranges[index][0] for index, _ in part], dtype=np.float64)
        input_high = np.array([ranges[index][1] for index, _ in part], dtype=np.float64)
        for name, value in values.items():
            weights = value.reshape(len(part), -1)
            upper = np.maximum(weights * input_high[:, None], weights * input_low[:, None])
            lower = np.minimum(weights * input_high[:, None], weights * input_low[:, None])
            high[name] = high.get(name, 0) + upper.sum(axis=0)
            low[name] = low.get(name, 0) + lower.sum(axis=0)
    return {name: (float(low[name].min()), float(high[name].max())) for name in high}


def forward_values(z):
    probe = {}
    decomposition = lifting.decompose(z, Real, probe)
    half = z.shape[-1]
    for level in (1, 2, 3):
        half //= 2
        probe[f"L{level} raw LH HH"] = decomposition.levels[level].detail_stream
        probe[f"L{level} raw HL"] = probe[f"L{level} column smooth"][..., half:]
        probe[f"LL{level}"] = probe[f"L{level} column smooth"][..., :half]
        for orientation in lifting.ORIENTATIONS:
            probe[f"L{level} {orientation}"] = decomposition.raw(level, orientation)
    return probe


def inverse_values(level):
    def run(ll, lh, hl, hh):
        probe = {}
        lifting.synthesize_level(ll, lh, hl, hh, Real, probe, level)
        return probe
    return run


def forward_radii():
    """Largest distance of each integer forward value from its real counterpart.

    A floor step (x >> 1) moves a value by at most 1/2 and ((x + 2) >> 2) by at most 1/2.
    """
    radii = {}
    radius = 0.0
    for level in (1, 2, 3):
        detail = 2 * radius + 0.5
        smooth = radius + detail / 2 + 0.5
        rows = max(detail, smooth)
        column_detail = 2 * rows + 0.5
        column_smooth = rows + column_detail / 2 + 0.5
        radii.update({
            f"L{level} row predict sum": 2 * radius, f"L{level} row stream": rows,
            f"L{level} column predict sum": 2 * rows, f"L{level} column detail": column_detail,
            f"L{level} column update sum": 2 * column_detail, f"L{level} column smooth": column_smooth,
            f"L{level} raw LH HH": column_detail, f"L{level} raw HL": column_smooth,
            f"LL{level}": column_smooth,
        })
        for orientation in lifting.ORIENTATIONS:
            radii[f"L{level} {orientation}"] = max(column_detail, column_smooth)
        radius = column_smooth
    return radii


def forward_intervals():
    def step(low, high):
        detail = (low - ((high + high) >> 1), high - ((low + low) >> 1))
        smooth = (low + ((2 * detail[0] + 2) >> 2), high + ((2 * detail[1] + 2) >> 2))
        return detail, smooth

    intervals = {}
    value = (0, Z_MAX)
    for level in (1, 2, 3):
        row_detail, row_smooth = step(*value)
        lh, ll = step(*row_smooth)
        hh, hl = step(*row_detail)
        intervals.update({f"L{level} LH": lh, f"L{level} HL": hl, f"L{level} HH": hh,
                          f"LL{level}": ll,
                          f"L{level} row stream": (min(row_detail[0], row_smooth[0]),
                                                   max(row_detail[1], row_smooth[1]))})
        value = ll
    return intervals


# an inverse level's integer values stay within 3.5 LSB of the real ones
INVERSE_RADIUS = 3.5


def integer_bounds(name, bounds, radius, interval=None):
    low = int(np.floor(bounds[0] - radius))
    high = int(np.ceil(bounds[1] + radius))
    if interval:
        low, high = max(low, interval[0]), min(high, interval[1])
    return low, high


def range_analysis(size=64, coarse=16):
    real = linear_bounds(forward_values, [(size, size)], [(0, Z_MAX)])
    radii = forward_radii()
    intervals = forward_intervals()
    forward = {name: integer_bounds(name, real[name], radii.get(name, 0), intervals.get(name))
               for name in real}
    values = dict(forward)
    stores = []
    for level in (1, 2, 3):
        stores.append((f"L{level} lifting rows", forward[f"L{level} row stream"],
                       formats.LIFT_ROWS[level]))
        low = min(forward[f"L{level} {orientation}"][0] for orientation in lifting.ORIENTATIONS)
        high = max(forward[f"L{level} {orientation}"][1] for orientation in lifting.ORIENTATIONS)
        stores.append((f"L{level} raw details", (low, high), formats.RAW[level]))
        if level < 3:
            stores.append((f"LL{level} stream", forward[f"LL{level}"], None))
    stores.append(("LL3", forward["LL3"], formats.LL3))

    # shrinkage keeps y1' between 0 and y1, then the shrunk format applies
    shape = (coarse, coarse)
    for level in (3, 2, 1):
        detail_ranges = []
        shrunk_low = shrunk_high = 0
        store_format = formats.SHRUNK[level]
        for orientation in lifting.ORIENTATIONS:
            low, high = forward[f"L{level} {orientation}"]
            shrunk_low, shrunk_high = min(shrunk_low, low), max(shrunk_high, high)
            read = store_format.decode(store_format.encode(np.array([min(low, 0), max(high, 0)])))
            detail_ranges.append((int(read[0]), int(read[1])))
        stores.append((f"L{level} shrunk y1'", (shrunk_low, shrunk_high), store_format))
        coarse_range = forward["LL3"] if level == 3 else formats.LL_REBUILT.range
        lh, hl, hh = detail_ranges
        inverse = linear_bounds(inverse_values(level), [shape] * 4, [coarse_range, lh, hl, hh])
        inverse = {name: integer_bounds(name, bounds, INVERSE_RADIUS) for name, bounds in inverse.items()}
        values.update(inverse)
        stores.append((f"L{level} inverse state", inverse[f"L{level} inverse column even"],
                       formats.INVERSE_STATE))
        output = inverse[f"L{level} inverse row output"]
        if level > 1:
            stores.append((f"LL{level - 1} rebuilt", output, formats.LL_REBUILT))
        else:
            stores.append(("z to destabilizer", output, None))

    widths = {}
    for name, (low, high) in values.items():
        if "update sum" in name:
            low, high = low + 2, high + 2
        widths[name] = bits_signed(low, high)
    widest = max(widths, key=widths.get)
    return stores, widths[widest], widest


def print_range_table(stores, datapath, widest):
    print()
    print("Worst-case range over all 12-bit z (sums of the equivalent filter weights)")
    print(f"{'value':24s} {'low':>7s} {'high':>7s} {'bits':>4s} {'store':>6s} {'saturates':>9s}")
    for name, (low, high), store_format in stores:
        if store_format is None:
            print(f"{name:24s} {low:7d} {high:7d} {bits_signed(low, high):4d} {'stream':>6s} {'-':>9s}")
            continue
        store_low, store_high = store_format.range
        saturates = "yes" if low < store_low or high > store_high else "no"
        label = f"{store_format.bits}" + (f"x{store_format.lsb}" if store_format.lsb > 1 else "")
        print(f"{name:24s} {low:7d} {high:7d} {bits_signed(low, high):4d} {label:>6s} {saturates:>9s}")
    verdict = "fits" if datapath <= formats.LIFT_DATAPATH_BITS else "WRAPS"
    print(f"widest lifting intermediate: {widest}, {datapath} bits signed, "
          f"{verdict} the {formats.LIFT_DATAPATH_BITS}-bit datapath")


def shrink_widths(raw_limit=32768):
    noise_var, strength, scale = 65535, 255, 65535
    n = noise_var * strength
    window = 9 * raw_limit ** 2
    y2s = (raw_limit * scale) >> 14
    p = raw_limit ** 2 + y2s ** 2
    s9 = 256 * window
    exponent = (s9.bit_length() - 16) + (p.bit_length() - 16)
    exponent += exponent & 1
    u = n * SQRT3_CONSTANT
    rows = [
        ("n = NV STR", n), ("sum of squares S", window), ("256 S", s9), ("9 n", 9 * n),
        ("y2 PS", raw_limit * scale), ("P = y1^2 + y2s^2", p), ("mantissa product M", (1 << 32) - 1),
        ("square root Q", (1 << 16) - 1), ("U = 21284 n", u), ("exponent E", exponent),
        ("y1 (4096 - rho)", raw_limit * 4096),
    ]
    print()
    print("Shrink operands at the extremes (NV, STR, PS at full scale, |y| = 2^15)")
    print(f"{'operand':22s} {'max':>16s} {'bits':>4s}")
    for name, value in rows:
        print(f"{name:22s} {value:16d} {bits_unsigned(value):4d}")
    print("every product is kept at full width, so none wraps")


def stabilizer_widths():
    product = 65535 * 65535
    destabilizer = ((1 << 24) - 1) * Z_MAX ** 2
    print()
    print(f"stabilizer A x: {bits_unsigned(product)} bits, r: "
          f"{bits_signed(-(1 << 23), (product >> 8) + (1 << 23))} bits signed; "
          f"destabilizer C zc^2: {bits_unsigned(destabilizer)} bits, plus D: "
          f"{bits_signed(-(1 << 31), (destabilizer >> 16) + (1 << 31))} bits signed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--height", type=int, default=256)
    parser.add_argument("--width", type=int, default=1024)
    arguments = parser.parse_args()

    a, b, c, d = plane_constants(1.0, READ_NOISE)
    plane = PlaneParams(a, b, c, d)
    shared = SharedParams(arguments.width, arguments.height)
    print(f"plane A = {a}, B = {b}, C = {c}, D = {d}; frames {arguments.width} x {arguments.height}, "
          f"gain 1 DN/e, read noise {READ_NOISE} DN; default noise variances and strengths")

    frames = []
    for seed, (name, dose) in enumerate((("low dose", 150), ("mid dose", 1000), ("high dose", 6000))):
        mean = anatomy(arguments.height, arguments.width, dose, seed)
        frames.append((name, mean, noisy(mean, seed)))
    print_error_table(error_figures(frames, plane, shared))
    z_breakdown(frames, plane, shared)

    stores, datapath, widest = range_analysis()
    print_range_table(stores, datapath, widest)
    shrink_widths()
    stabilizer_widths()


if __name__ == "__main__":
    main()
