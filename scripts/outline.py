#!/usr/bin/env python3
import argparse
import math
import re
import sys

ROW_STEP = 2.16
SITE_WIDTH = 0.054


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_instances(path, masters):
    counts = {}
    unknown = set()
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master = match.group(1)
        if master in masters:
            counts[master] = counts.get(master, 0) + 1
        else:
            unknown.add(master)
    return counts, unknown


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    settings = read_settings([args.settings])
    for key in ("utilization", "aspect", "core_margin", "macro_master", "die_width", "die_height"):
        if key not in settings:
            print("outline: setting %s missing from %s" % (key, args.settings))
            return 2
    utilization = float(settings["utilization"])
    aspect = float(settings["aspect"])
    margin = float(settings["core_margin"])
    frozen_w = float(settings["die_width"])
    frozen_h = float(settings["die_height"])

    sizes = read_lef_sizes(args.lef)
    counts, unknown = read_instances(args.netlist, sizes)
    if unknown:
        print("outline: %d masters without a LEF size, such as %s" % (len(unknown), sorted(unknown)[0]))
        return 2
    if not counts:
        print("outline: no cells read from %s" % args.netlist)
        return 2

    macro = settings["macro_master"]
    cell_count = sum(count for master, count in counts.items() if master != macro)
    cell_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items() if master != macro)
    macro_count = counts.get(macro, 0)
    macro_area = macro_count * sizes[macro][0] * sizes[macro][1] if macro_count else 0.0
    used = cell_area + macro_area
    print("cells %d, %.1f um2; macros %d, %.1f um2" % (cell_count, cell_area, macro_count, macro_area))

    # derivation at the starting utilization and aspect
    core_area = used / utilization
    core_h = snap(math.sqrt(core_area / aspect), ROW_STEP)
    core_w = snap(core_area / core_h, SITE_WIDTH)
    print("derived core %.3f x %.3f um, die %.3f x %.3f um at %.0f %% and %.1f:1" % (
        core_w, core_h, core_w + 2 * margin, core_h + 2 * margin, 100 * utilization, aspect))

    # the netlist in the frozen outline
    frozen_core_w = frozen_w - 2 * margin
    frozen_core_h = frozen_h - 2 * margin
    print("frozen die %.3f x %.3f um, %.1f um2; core %.3f x %.3f um" % (
        frozen_w, frozen_h, frozen_w * frozen_h, frozen_core_w, frozen_core_h))
    print("utilization in the frozen core %.2f %%" % (100 * used / (frozen_core_w * frozen_core_h)))

    if args.def_file:
        die = None
        units = None
        for line in open(args.def_file):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
        if die is None or units is None:
            print("outline: no DIEAREA or UNITS in %s" % args.def_file)
            return 2
        def_w = (die[2] - die[0]) / units
        def_h = (die[3] - die[1]) / units
        if die[0] != 0 or die[1] != 0 or abs(def_w - frozen_w) > 0.0005 or abs(def_h - frozen_h) > 0.0005:
            print("outline: FAIL, the DEF's die is %.3f x %.3f um at (%.3f, %.3f)" % (
                def_w, def_h, die[0] / units, die[1] / units))
            return 1
        print("outline: the DEF's die is the frozen outline")
    return 0

if __name__ == "__main__":
    sys.exit(main())
