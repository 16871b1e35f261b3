#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as element_tree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

PROPERTIES_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)(?:\s+(\S.*?))?\s*$")
SOURCE = re.compile(r"^(\d+)/(\d+)(?:@\d+)?$")
READER_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
EXTRA_NAME = re.compile(r"^([A-Za-z0-9_.]+)=(\d+)/(\d+)$")


class Refused(Exception):
    pass


# The layouts are read once in the parent and shared with the workers that fork from it. Each worker keeps
# one hierarchical store for all of its layers.
LAYOUTS = {}
STORE = []


def shown(number):
    return f"{number[0]}/{number[1]}"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# LAYER NAMES
# The kit's layer properties name each layer and purpose ("19 / 0 M1 drawing"). A drawing layer keeps the bare
# name and any other purpose is added after a dot (M1.pin). The LEF/DEF reader's map of the technology names the
# few layers that the properties leave unnamed, such as the die area.
def kit_names(tech_path):
    try:
        technology = element_tree.parse(tech_path).getroot()
    except (OSError, element_tree.ParseError) as error:
        raise Refused(f"cannot read the technology {tech_path} ({error})")
    properties_file = technology.findtext("layer-properties_file")
    reader_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    if not properties_file:
        raise Refused(f"{tech_path} names no layer properties file")
    properties_path = Path(tech_path).parent / properties_file.strip()
    try:
        properties = element_tree.parse(properties_path).getroot()
    except (OSError, element_tree.ParseError) as error:
        raise Refused(f"cannot read the layer properties {properties_path} ({error})")

    names = {}
    for entry in properties.iter("properties"):
        source = SOURCE.match((entry.findtext("source") or "").strip())
        label = PROPERTIES_NAME.match(entry.findtext("name") or "")
        if source is None or label is None:
            continue
        number = (int(source.group(1)), int(source.group(2)))
        layer, purpose = label.group(3), (label.group(4) or "drawing").lower()
        names.setdefault(number, layer if purpose == "drawing" else f"{layer}.{purpose}")
    for name, layer, datatype in READER_ENTRY.findall(reader_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Refused(f"{tech_path} and {properties_path} name no layer")
    return names


def add_names(names, extra):
    for text in extra:
        match = EXTRA_NAME.match(text)
        if match is None:
            raise Refused(f"--name takes NAME=LAYER/DATATYPE, not '{text}'")
        number = (int(match.group(2)), int(match.group(3)))
        if number in names:
            raise Refused(f"--name {text}: the kit already names {shown(number)} {names[number]}")
        names[number] = match.group(1)


# LAYOUTS
def read_layout(db, path, top, role):
    if not Path(path).is_file():
        raise Refused(f"the {role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Refused(f"cannot read the {role} GDS {path} ({str(error).splitlines()[0]})")
    cell = layout.cell(top)
    if cell is None:
        tops = ", ".join(found.name for found in layout.top_cells()) or "none"
        raise Refused(f"the {role} GDS {path} has no cell {top} (top cells: {tops})")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def start_worker():
    import klayout.db as db

    STORE.append(db.DeepShapeStore())


# Both layouts go into the same hierarchical store, so that the cells of the kit are compared once and not at
# every placement. Texts make no mask and are left out.
def compare_layer(number):
    import klayout.db as db

    start = time.time()
    store = STORE[0]
    regions = []
    for role in ("base", "fixed"):
        _, top, layers = LAYOUTS[role]
        if number in layers:
            regions.append(db.Region(top.begin_shapes_rec(layers[number]), store))
        else:
            regions.append(db.Region())
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return number, 0, 0.0, time.time() - start
    dbu = LAYOUTS["base"][0].dbu
    return number, difference.count(), difference.area() * dbu * dbu, time.time() - start


def compare(args):
    try:
        import klayout.db as db
    except ImportError:
        raise Refused(f"no klayout module in {sys.executable}")

    names = kit_names(args.tech)
    add_names(names, args.name)
    numbers = {name: number for number, name in names.items()}
    allowed = [word for word in args.allowed.split(",") if word]
    unknown = [word for word in allowed if word not in numbers]
    if unknown:
        raise Refused(f"--allowed names {', '.join(unknown)}, which the layer map does not have")

    start = time.time()
    base, base_top, base_layers = read_layout(db, args.base, args.top, "base")
    fixed, fixed_top, fixed_layers = read_layout(db, args.fixed, args.top, "fixed")
    if abs(base.dbu - fixed.dbu) > 1e-12:
        raise Refused(f"the base GDS has a database unit of {base.dbu:g} um and the fixed GDS {fixed.dbu:g} um")
    print(f"read both layouts in {time.time() - start:.1f} s")

    present = sorted(set(base_layers) | set(fixed_layers))
    unnamed = [number for number in present if number not in names]
    if unnamed:
        where = []
        for number in unnamed:
            files = [role for role, layers in (("base", base_layers), ("fixed", fixed_layers)) if number in layers]
            where.append(f"{shown(number)} ({' and '.join(files)})")
        raise Refused(f"no layer name for {', '.join(where)} in {args.tech} or --name")

    # LAYER BY LAYER
    # The layers are shared out over worker processes, because one hierarchical comparison runs on one core.
    LAYOUTS.update(base=(base, base_top, base_layers), fixed=(fixed, fixed_top, fixed_layers))
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(args.jobs, mp_context=context, initializer=start_worker) as pool:
        results = list(pool.map(compare_layer, present))
    rows = []
    failures = []
    for number, shapes, area, seconds in results:
        name = names[number]
        if not shapes:
            print(f"{name:<14} {shown(number):<8} same ({seconds:.1f} s)")
            continue
        print(f"{name:<14} {shown(number):<8} {plural(shapes, 'differing shape')}, {area:.4f} um2 "
              f"({seconds:.1f} s)")
        rows.append(f"{name},{shown(number)},{shapes},{area:.4f}")
        if name not in allowed:
            failures.append(f"layer {name} ({shown(number)}) differs in {plural(shapes, 'shape')} ({area:.4f} um2), "
                            f"and the fix may change only {', '.join(allowed) or 'no layer'}")

    lines = [f"# Layers of {args.top} that differ between {args.fixed} and {args.base}, written by scripts/mask_list.py.", "layer,gds,shapes,area_um2"]
    return failures, lines + rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--fixed", required=True, help="GDS of the metal fix")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="layer names that the fix may change, comma-separated")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--name", action="append", default=[], help="NAME=LAYER/DATATYPE for a layer that the "
                        "kit leaves unnamed")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        failures, lines = compare(args)
    except Refused as error:
        failures, lines = [str(error)], None
    except RuntimeError as error:
        failures, lines = [f"the comparison stopped: {str(error).splitlines()[0] or type(error).__name__}"], None

    for failure in failures:
        print(f"MASK LIST FAIL: {failure}")
    if failures:
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    changed = [line.split(",")[0] for line in lines[2:]]
    summary = f"{plural(len(changed), 'layer')} changed ({', '.join(changed)})" if changed else "no layer changed"
    print(f"mask list: pass, {summary}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
