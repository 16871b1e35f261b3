#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# The deck runs on windows of a grid over the die. Each window is written with every shape that touches it or a
# margin round it, so long wires and the nearest tap reach far beyond it. Vias are small, so the window is the
# one grid square whose margin holds every via of the file.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
MARGIN_UM = 0.6
TOLERANCE_UM = 0.2

# A window that no draw reached is checked here with the kit's deck, on a clip with this much layout round it,
# so that taps and whole cells are in. Only markers that touch the window count, and only in rules that the
# sign-off draws of this layout did not already find everywhere in stock cells.
CONTEXT_UM = 3.0
THREADS = 4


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


# STAND-IN RUN OF THE DECK
def stock_rules(folders):
    rules = set()
    for folder in folders:
        path = os.path.join(folder, "violations.txt")
        if not os.path.isfile(path):
            fail(f"no {path}")
        rules.update(line.split()[0] for line in open(path) if line.strip())
    return rules


def deck_markers(report):
    """(rule, box) of every marker in a KLayout report database."""
    root = ElementTree.parse(report).getroot()
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) >= 4:
                xs, ys = numbers[0::2], numbers[1::2]
                markers.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return markers


def stand_in(windows, gds, top_name, deck, work, die, columns, rows, stock):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    text = ElementTree.parse(deck).getroot().findtext("text")
    if not text:
        fail(f"no deck text in {deck}")
    script = os.path.join(work, "deck.drc")
    with open(script, "w") as out:
        text = re.sub(r"^(tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
        out.write(re.sub(r"^threads\(.*$", f"threads({THREADS})", text, flags=re.M))
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    failures = []
    for i, j in windows:
        window = db.DBox(die[0] + i * pitch_x, die[1] + j * pitch_y, die[0] + (i + 1) * pitch_x, die[1] + (j + 1) * pitch_y)
        zone = window.enlarged(CONTEXT_UM, CONTEXT_UM).to_itype(layout.dbu)
        part = db.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top_name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            cell.shapes(part.layer(info.layer, info.datatype)).insert(db.Region(top.begin_shapes_rec_touching(index, zone)))
        clip = os.path.join(work, f"window_{i}_{j}.gds")
        report = os.path.join(work, f"window_{i}_{j}.lyrdb")
        part.write(clip)
        command = ["klayout", "-b", "-r", script, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}",
                   "-rd", f"top_cell={top_name}", "-rd", f"topcell={top_name}", "-rd", f"thr={THREADS}", "-rd", f"threads={THREADS}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(report):
            fail(f"the deck did not run on window ({i}, {j}): {result.stderr.strip()[-300:]}")
        counted = {}
        for rule, (x0, y0, x1, y1) in deck_markers(report):
            if x0 <= window.right and window.left <= x1 and y0 <= window.top and window.bottom <= y1:
                counted[rule] = counted.get(rule, 0) + 1
        beyond = {rule: count for rule, count in counted.items() if rule not in stock}
        print(f"stand-in: window ({i}, {j}) checked by the kit's deck on {clip}: "
              f"{sum(counted.values())} markers in the window, {sum(beyond.values())} outside the stock rules"
              + (f" ({', '.join(f'{rule} {count}' for rule, count in sorted(beyond.items()))})" if beyond else ""))
        if beyond:
            failures.append(f"window ({i}, {j}): {', '.join(sorted(beyond))}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="file with the new cells, one a line")
    parser.add_argument("--nets", required=True, nargs="+", help="files with the rerouted nets")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--drc", required=True, nargs="+", help="the DRC folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=23)
    parser.add_argument("--stand-in", action="store_true",
                        help="check the windows that no draw reached with the kit's deck")
    parser.add_argument("--deck", help="the kit's KLayout deck, for --stand-in")
    parser.add_argument("--gds", help="the GDS that the draws read, for --stand-in")
    parser.add_argument("--top", default="exposure_bank")
    parser.add_argument("--work", default="build/checks/eco/drc_stand_in")
    args = parser.parse_args()
    if args.stand_in and not (args.deck and args.gds):
        fail("--stand-in needs --deck and --gds")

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
    if missing and not args.stand_in:
        fail(f"{len(missing)} windows with new cells or rerouted wiring were not checked by the deck")
    if missing:
        failures = stand_in(missing, args.gds, args.top, args.deck, args.work, die, args.columns, args.rows,
                            stock_rules(args.drc))
        if failures:
            fail(f"the kit's deck finds markers outside the stock rules in {'; '.join(failures)}")
        print(f"DRC WINDOWS PASS: {len(needed) - len(missing)} windows of the change checked in the sign-off draws, "
              f"{len(missing)} by the kit's deck here, since no draw reached them")
        return
    print("DRC WINDOWS PASS: every new cell and every rerouted wire lies in a checked window")


if __name__ == "__main__":
    main()
