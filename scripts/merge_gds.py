#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the run-time copy of the technology")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def technology_copy(tech_file, lef_files, work):
    # the kit's technology names its LEF relative to the DEF's folder, so a
    # copy with absolute paths is made for this run.
    tree = ElementTree.parse(tech_file)
    lefdef = tree.getroot().find("./reader-options/lefdef")
    if lefdef is None:
        fail(f"{tech_file} has no LEF/DEF reader options")
    for element in lefdef.findall("lef-files"):
        lefdef.remove(element)
    for lef in lef_files:
        ElementTree.SubElement(lefdef, "lef-files").text = str(Path(lef).resolve())
    layout_map = lefdef.find("layer-map")
    if layout_map is None or "M1" not in (layout_map.text or ""):
        fail(f"{tech_file} has no LEF/DEF layer map")
    work.mkdir(parents=True, exist_ok=True)
    copy = work / Path(tech_file).name
    tree.write(copy)
    technology = db.Technology()
    technology.load(str(copy))
    return technology


def def_components(def_file):
    count = None
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                count = int(match.group(1))
                break
    if count is None:
        fail(f"no COMPONENTS section in {def_file}")
    return count


def lef_macros(lef_files):
    names = set()
    for lef in lef_files:
        with open(lef) as stream:
            names.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M))
    return names


def main():
    args = parse_args()
    for path in [args.def_file, args.tech, *args.lef, *args.cells]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    probe = db.Layout()
    probe.read(args.cells[0])
    cell_dbu = probe.dbu

    technology = technology_copy(args.tech, args.lef, Path(args.work))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.dbu = cell_dbu
    # cells become placeholders that the cell GDS files fill
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = cell_dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no design {args.top}")

    for gds in args.cells:
        layout.read(gds)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set(top.called_cells())
    missing = []
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout of its own and stays an empty cell")
                cell.clear_shapes()
            else:
                missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:20])}")

    for index in list(layout.top_cells()):
        if index.cell_index() != top.cell_index():
            layout.prune_cell(index.cell_index(), -1)

    macros = lef_macros(args.lef)
    placed = sum(1 for inst in top.each_inst() if inst.cell.name in macros)
    expected = def_components(args.def_file)
    if placed != expected:
        fail(f"{placed} instances in the GDS, {expected} components in the DEF")

    layout.write(args.out)
    print(f"merge_gds: {args.out}: {placed} instances of {len(used)} cells, "
          f"{layout.layers()} layers, database unit {layout.dbu} um")


if __name__ == "__main__":
    main()
