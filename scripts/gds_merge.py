#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no layout (black boxes)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP AND LEF
    # The technology's reader options carry the layer map. Its LEF paths are relative to the DEF's folder, so
    # the LEF files are named here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Every cell comes from the kit's layouts, never from its LEF abstract.
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    design = db.Layout()
    design.read(args.def_file, options)

    # CHECKS
    top_cells = design.top_cells()
    if len(top_cells) != 1 or top_cells[0].name != args.top:
        sys.exit(f"gds_merge: expected one top cell {args.top}, found {[cell.name for cell in top_cells]}")
    top = top_cells[0]
    empty = []
    for cell in design.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.is_ghost_cell() or cell.parent_cells() > 0:
            empty.append(cell.name)
    unexpected = [name for name in empty if name not in args.empty]
    if unexpected:
        sys.exit(f"gds_merge: {len(unexpected)} cells have no layout, such as {', '.join(sorted(unexpected)[:5])}")
    black_boxes = sorted(name for name in empty if name in args.empty)

    # OUTPUT
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    design.write(args.out, save)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {args.out}, {instances} instances in {args.top}, black boxes: {', '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
