#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LAYER_COLOURS = {"M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd", "M6": "#ff7f0e"}
SCALE = 12.0


def fail(message):
    sys.exit(f"fix_picture.py: {message}")


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, nets):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS line in {path}")
    dbu = int(units.group(1))
    cells = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    wires = {}
    pins = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name = entry.group(1)
        if name not in nets:
            continue
        body = entry.group(2)
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0])
        segments = []
        for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+(?:\S+\s+)?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)",
                                   body):
            layer, x1, y1, x2, y2 = segment.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            segments.append((layer, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
        wires[name] = segments
    missing = sorted(set(nets) - set(wires))
    if missing:
        fail(f"{len(missing)} nets are not in {path}: {' '.join(missing[:5])}")
    return cells, wires, pins


# DRAWING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--map", required=True, help="spare map with a use column")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = open(args.nets).read().split()
    sizes = read_sizes(args.lef)
    cells, wires, pins = read_def(args.def_file, set(nets))
    with open(args.map) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    if not rows or "use" not in rows[0]:
        fail(f"{args.map} has no use column")
    used = {row["instance"] for row in rows if row["use"] != "free"}
    spares = {row["instance"] for row in rows}
    rewired = {inst for name in nets for inst, _ in pins[name] if inst != "PIN" and inst not in spares}

    x0, y0, x1, y1 = args.area
    width, height = (x1 - x0) * SCALE, (y1 - y0) * SCALE

    def px(value):
        return (value - x0) * SCALE

    def py(value):
        return (y1 - value) * SCALE

    def inside(x, y, w, h):
        return x + w >= x0 and x <= x1 and y + h >= y0 and y <= y1

    shapes = []
    for name, (master, x, y) in cells.items():
        if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        w, h = sizes[master]
        if not inside(x, y, w, h):
            continue
        if name in used:
            style = 'fill="#ffd54f" stroke="#8d6e00" stroke-width="1"'
        elif name in spares:
            style = 'fill="#e0e0e0" stroke="#9e9e9e" stroke-width="0.5"'
        elif name in rewired:
            style = 'fill="#80deea" stroke="#00838f" stroke-width="1"'
        else:
            continue
        shapes.append(f'<rect x="{px(x):.1f}" y="{py(y + h):.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" {style}/>')
    for name in nets:
        for layer, xa, ya, xb, yb in wires[name]:
            colour = LAYER_COLOURS.get(layer, "#000000")
            shapes.append(f'<line x1="{px(xa):.1f}" y1="{py(ya):.1f}" x2="{px(xb):.1f}" y2="{py(yb):.1f}" '
                          f'stroke="{colour}" stroke-width="2" stroke-linecap="square"/>')

    # KEY
    key = [("used spare", "#ffd54f"), ("free spare", "#e0e0e0"), ("base cell on a changed net", "#80deea")]
    key += [(f"{layer} wire of a changed net", colour) for layer, colour in LAYER_COLOURS.items()]
    legend = []
    for index, (label, colour) in enumerate(key):
        top = 14 + 18 * index
        legend.append(f'<rect x="10" y="{top}" width="12" height="12" fill="{colour}"/>'
                      f'<text x="28" y="{top + 11}" font-size="13" font-family="sans-serif">{label}</text>')

    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 200:.0f}">\n')
        out.write("<!-- Generated by scripts/fix_picture.py (make eco22-picture) from the final DEF of the release 2.2 fix and its spare map -->\n")
        out.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>\n')
        out.write("\n".join(shapes) + "\n")
        out.write(f'<g transform="translate(0,{height:.0f})">' + "".join(legend) + "</g>\n")
        out.write(f'<text x="{width - 10:.0f}" y="{height + 20:.0f}" text-anchor="end" font-size="13" '
                  f'font-family="sans-serif">x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um</text>\n')
        out.write("</svg>\n")
    print(f"fix_picture.py: {len(nets)} nets, {len(used)} used spares, {len(rewired)} base cells, written to {args.out}")


if __name__ == "__main__":
    main()
