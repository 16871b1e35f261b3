#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db


# The deck runs on windows of a 10 um grid over the die. Each window is written with every shape that touches it
# or a margin round it, so long wires and the nearest tap reach far beyond it. Vias are small, so the window is
# the one grid square whose margin holds every via of the file.
WINDOW_UM = 10.0
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
MARGIN_UM = 0.6
TOLERANCE_UM = 0.2


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_names(path):
    names = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) > 1:
            fail(f"unparsed line {number} in {path}: {line.strip()}")
        names.update(fields)
    return names


# LAYOUT
def read_def(path, cells, nets):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and components and section):
        fail(f"no units, die area, components or nets in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        if match.group(1) in cells:
            placed[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    missing = sorted(cells - placed.keys())
    if missing:
        fail(f"cells not placed in {path}: {' '.join(missing[:5])}")

    segments = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if match.group(1) not in nets:
            continue
        points = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", match.group(2))[1:]:
            previous = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route):
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                points.append((previous or (x, y), (x, y)))
                previous = (x, y)
        segments[match.group(1)] = points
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


def grid_cells(box, die, pitch_x, pitch_y, columns, rows):
    x0, y0, x1, y1 = box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]
    return {(i, j)
            for i in range(max(0, math.floor(x0 / pitch_x)), min(columns - 1, math.floor(x1 / pitch_x)) + 1)
            for j in range(max(0, math.floor(y0 / pitch_y)), min(rows - 1, math.floor(y1 / pitch_y)) + 1)}


# DRAWS
def read_draw(name, folder, inputs, total):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isdir(folder):
        fail(f"no folder {folder} for draw {name}")
    try:
        report = json.load(open(report_path))
        check = report["checks"]["drc"]
        notes = check["notes"]
        status = check["status"]
        violations = check["figures"]["drc_violations"]["value"]
        read = dict(report["inputs"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the DRC result of draw {name} from {report_path}: {error!r}")
    for path, digest in inputs.items():
        if read.get(os.path.relpath(path)) != digest:
            fail(f"draw {name} did not read {path} as it is now ({report_path})")
    counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"no window count in the DRC notes of {report_path}")
    drawn, grid = (int(value) for value in counts[0].groups())
    if grid != total:
        fail(f"draw {name} counts {grid} windows on the die, against {total} on the {WINDOW_UM:g} um grid")
    files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(files) != drawn:
        fail(f"draw {name} ran on {drawn} windows, but {os.path.join(folder, 'drc')} holds {len(files)}")
    return status, violations, files


def place_windows(files, die, pitch_x, pitch_y, columns, rows):
    reach = MARGIN_UM + TOLERANCE_UM
    placed, unplaced = set(), []
    for path in files:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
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
            placed.add(candidates[0])
        else:
            unplaced.append(os.path.basename(path))
    return placed, unplaced


def label(name):
    return f"seed {name}" if name.isdigit() else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True, help="the GDS that the draws read")
    parser.add_argument("--cells", required=True, help="file with the new cells, one a line")
    parser.add_argument("--nets", required=True, nargs="+", help="files with the rerouted nets")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--draw", required=True, nargs=2, action="append", metavar=("NAME", "FOLDER"),
                        help="a sign-off run folder with its DRC draw, named by its seed or as the sign-off run")
    args = parser.parse_args()

    for path in [args.def_path, args.gds, args.cells] + args.nets + args.lef:
        if not os.path.isfile(path):
            fail(f"no {path}")
    cells = read_names(args.cells)
    nets = set()
    for path in args.nets:
        nets |= read_names(path)
    die, placed, segments = read_def(args.def_path, cells, nets)
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    sizes = cell_sizes(args.lef)

    # WINDOWS OF THE CHANGE
    change = {}
    for name, (master, x, y) in placed.items():
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        for window in grid_cells((x, y, x + width, y + height), die, pitch_x, pitch_y, columns, rows):
            change.setdefault(window, set()).add(name)
    for name, parts in segments.items():
        for (x0, y0), (x1, y1) in parts:
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            for window in grid_cells(box, die, pitch_x, pitch_y, columns, rows):
                change.setdefault(window, set()).add(name)
    if not change:
        fail(f"no window of the change found in {args.def_path}")

    # DRAWS THAT REACHED THEM
    inputs = {args.gds: sha256(args.gds), args.def_path: sha256(args.def_path)}
    reached = {window: [] for window in change}
    names = [name for name, _ in args.draw]
    print(f"DRC draws of {args.gds} ({inputs[args.gds][:12]}), windows of {WINDOW_UM:g} um, "
          f"{columns} x {rows} on the die")
    for name, folder in args.draw:
        status, violations, files = read_draw(name, folder, inputs, columns * rows)
        drawn, unplaced = place_windows(files, die, pitch_x, pitch_y, columns, rows)
        hits = sorted(set(change) & drawn)
        for window in hits:
            reached[window].append(name)
        print(f"  {label(name):10} {folder}: DRC {status}, {violations} violations, {len(files)} windows, "
              f"{len(hits)} of the change"
              + (f", {len(unplaced)} without vias and not placed ({' '.join(sorted(unplaced))})" if unplaced else ""))

    print(f"{len(change)} windows of the change, from {len(placed)} new cells and {len(segments)} rerouted nets")
    for window in sorted(change):
        i, j = window
        items = sorted(change[window])
        print(f"  ({i}, {j}) at x {die[0] + i * pitch_x:.2f} to {die[0] + (i + 1) * pitch_x:.2f}, "
              f"y {die[1] + j * pitch_y:.2f} to {die[1] + (j + 1) * pitch_y:.2f}: "
              f"{', '.join(label(name) for name in reached[window]) or 'no draw'} "
              f"({', '.join(items[:3])}{' and more' if len(items) > 3 else ''})")

    missing = [window for window in sorted(change) if not reached[window]]
    draws = ", ".join(label(name) for name in names)
    if missing:
        for i, j in missing:
            print(f"NOT DRC-CHECKED: window ({i}, {j}) with {', '.join(sorted(change[(i, j)]))}, in none of the draws ({draws})")
        print(f"DRC WINDOWS: {len(change) - len(missing)} of {len(change)} windows of the change reached, "
              f"{len(missing)} not DRC-checked")
    else:
        print(f"DRC WINDOWS: every one of the {len(change)} windows of the change reached by a draw ({draws})")


if __name__ == "__main__":
    main()
