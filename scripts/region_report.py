#!/usr/bin/env python3
import argparse
import sys

from layout_view import box_of, is_physical, macro_names, read_def, read_lefs, read_settings


def regions(design, masters, settings):
    """Named boxes of the floorplan, from the macros as placed."""
    halo = settings["halo"]
    margin = settings["core_margin"]
    die_x0, die_y0, die_x1, die_y1 = design.die
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    macros = macro_names(design, masters, settings["macro_master"])
    box = {name: box_of(found[0], masters) for name, found in macros.items()}
    north = [box["n%d" % index] for index in range(24)]
    south = [box["s%d" % index] for index in range(12)]
    north_y0 = min(item[1] for item in north)
    south_y1 = max(item[3] for item in south)
    south_x0 = min(item[0] for item in south)
    south_x1 = max(item[2] for item in south)

    named = [
        ("west end", (core[0], core[1], south_x0 - halo, north_y0)),
        ("east end", (south_x1 + halo, core[1], core[2], north_y0)),
        ("spine", (south_x0 - halo, south_y1, south_x1 + halo, north_y0)),
    ]
    edges = [core[0]] + [coordinate for pair in range(12)
                         for coordinate in (north[2 * pair][0], north[2 * pair + 1][2])] + [core[2]]
    for channel in range(13):
        x0 = edges[2 * channel] + (halo if channel > 0 else 0.0)
        x1 = edges[2 * channel + 1] - (halo if channel < 12 else 0.0)
        named.append(("north channel %d" % channel, (x0, north_y0, x1, core[3])))
    for group, first in (("west", 0), ("east", 6)):
        for channel in range(2):
            left = south[first + 2 * channel + 1][2] + halo
            right = south[first + 2 * channel + 2][0] - halo
            named.append(("south %s channel %d" % (group, channel), (left, core[1], right, south_y1)))
    named.append(("clock entry", (south[5][2] + halo, core[1], south[6][0] - halo, south_y1)))
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)

    logic = [component for component in design.components.values()
             if component.master in masters and masters[component.master].kind.startswith("CORE")
             and not is_physical(masters[component.master])]
    slvt = sum(1 for component in logic if component.master.endswith("_SL"))
    lvt = sum(1 for component in logic if component.master.endswith("_L"))
    print("logic instances %d" % len(logic))
    print("threshold share: SLVT %.1f %%, LVT %.1f %%, RVT %.1f %%" % (
        100.0 * slvt / len(logic), 100.0 * lvt / len(logic), 100.0 * (len(logic) - slvt - lvt) / len(logic)))

    placed = [component for component in design.components.values()
              if component.master in masters and masters[component.master].kind.startswith("CORE")]
    row_height = min(masters[component.master].height for component in placed)
    print()
    print("%-22s %9s %9s %9s %8s" % ("region", "rows um2", "cells", "cell um2", "density"))
    total_area = 0.0
    total_cells = 0.0
    counted = 0
    for name, (x0, y0, x1, y1) in regions(design, masters, settings):
        area = 0.0
        for row_x, row_y, count, step in design.rows:
            row_x1 = row_x + count * step
            row_y1 = row_y + row_height
            area += max(0.0, min(x1, row_x1) - max(x0, row_x)) * max(0.0, min(y1, row_y1) - max(y0, row_y))
        cells = 0
        cell_area = 0.0
        for component in placed:
            master = masters[component.master]
            cx = component.x + master.width / 2
            cy = component.y + master.height / 2
            if x0 <= cx < x1 and y0 <= cy < y1:
                cells += 1
                cell_area += master.width * master.height
        total_area += area
        total_cells += cell_area
        counted += cells
        print("%-22s %9.0f %9d %9.0f %7.1f%%" % (name, area, cells, cell_area, 100.0 * cell_area / area if area else 0.0))
    print("%-22s %9.0f %9d %9.0f %7.1f%%" % ("all regions", total_area, counted, total_cells, 100.0 * total_cells / total_area))
    if counted != len(placed):
        print("cells outside every region: %d" % (len(placed) - counted))
    return 0


if __name__ == "__main__":
    sys.exit(main())
