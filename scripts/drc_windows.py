#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


# The deck runs on windows of a grid over the die. Each window is written with every shape that touches it or a
# margin round it, so long wires and the nearest tap reach far beyond it. Vias are small, so the window is the
# one grid square whose margin holds every via of the file.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
MARGIN_UM = 0.6
TOLERANCE_UM = 0.2


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


# LAYOUT
def read_def(path, cells, nets):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    placed = {}
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        if match.group(1) in cells:
            placed[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    missing = sorted(cells - placed.keys())
    if missing:
        fail(f"cells not placed in {path}: {' '.join(missing[:5])}")

    segments = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if match.group(1) not in nets:
            continue
        body = match.group(2)
        points = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            previous = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route):
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                points.append((previous, (x, y)))
                previous = (x, y)
        segments[match.group(1)] = [(a if a else b, b) for a, b in points]
    unrouted = sorted(name for name in nets if not segments.get(name))
    if unrouted:
        fail(f"nets without wiring in {path}: {' '.join(unrouted[:5])}")
    return die, placed, segments


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# WINDOWS
def grid_cells(box, pitch_x, pitch_y):
    x0, y0, x1, y1 = box
    return {(i, j)
            for i in range(int(math.floor(x0 / pitch_x)), int(math.floor(x1 / pitch_x)) + 1)
            for j in range(int(math.floor(y0 / pitch_y)), int(math.floor(y1 / pitch_y)) + 1)}


def drawn_windows(folder, columns, rows, die):
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        fail(f"no window layouts in {folder}")
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    reach = MARGIN_UM + TOLERANCE_UM
    drawn, unplaced = set(), []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        box = db.DBox()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in VIA_LAYERS and info.datatype == 0:
                box += layout.top_cell().dbbox_per_layer(index)
        candidates = [] if box.empty() else [
            (i, j) for i in range(columns) for j in range(rows)
            if die[0] + i * pitch_x - reach <= box.left and box.right <= die[0] + (i + 1) * pitch_x + reach
            and die[1] + j * pitch_y - reach <= box.bottom and box.top <= die[1] + (j + 1) * pitch_y + reach]
        if len(candidates) == 1:
            drawn.add(candidates[0])
        else:
            unplaced.append(os.path.basename(path))
    return drawn, len(files), unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="file with the new cells, one a line")
    parser.add_argument("--nets", required=True, nargs="+", help="files with the rerouted nets")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--drc", required=True, nargs="+", help="the DRC folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=23)
    args = parser.parse_args()

    cells = set(open(args.cells).read().split())
    nets = set()
    for path in args.nets:
        nets.update(open(path).read().split())
    die, placed, segments = read_def(args.def_path, cells, nets)
    pitch_x = (die[2] - die[0]) / args.columns
    pitch_y = (die[3] - die[1]) / args.rows
    sizes = cell_sizes(args.lef)

    needed = {}
    for name, (master, x, y) in placed.items():
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        for window in grid_cells((x, y, x + width, y + height), pitch_x, pitch_y):
            needed.setdefault(window, set()).add(f"cell {name}")
    for name, parts in segments.items():
        for (x0, y0), (x1, y1) in parts:
            for window in grid_cells((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), pitch_x, pitch_y):
                needed.setdefault(window, set()).add(f"net {name}")

    covered = set()
    for folder in args.drc:
        drawn, count, unplaced = drawn_windows(folder, args.columns, args.rows, die)
        hits = sorted(set(needed) & drawn)
        new = sorted(set(hits) - covered)
        covered |= drawn
        print(f"{folder}: {count} windows, {len(hits)} of the {len(needed)} that the change needs, {len(new)} new"
              + (f"; {len(unplaced)} with too few vias to place, counted as covering nothing" if unplaced else ""))

    missing = sorted(set(needed) - covered)
    print(f"windows: {len(needed)} needed by {len(placed)} new cells and {len(segments)} rerouted nets, "
          f"{len(needed) - len(missing)} covered")
    for window in missing:
        items = sorted(needed[window])
        print(f"not covered: window ({window[0]}, {window[1]}) at x {window[0] * pitch_x:.2f}, y {window[1] * pitch_y:.2f} "
              f"with {', '.join(items[:4])}{' and more' if len(items) > 4 else ''}")
    if missing:
        fail(f"{len(missing)} windows with new cells or rerouted wiring were not checked by the deck")
    print("DRC WINDOWS PASS: every new cell and every rerouted wire lies in a checked window")


if __name__ == "__main__":
    main()
