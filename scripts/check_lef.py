#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Edge and layer of each port, as the floorplan places them. The first pattern that matches binds.
PORT_PLACES = [
    (r"clk", "west", "M6"),
    (r"event_.*|verdict_.*|rst_n", "west", "M4"),
    (r"reg_.*", "north", "M5"),
    (r"scan_.*|test_mode", "south", "M5"),
]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}


class Failure(Exception):
    pass


# GEOMETRY
# Boxes are in database units, as (x0, y0, x1, y1).
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def turned(box, orient):
    """A box turned about the origin by a DEF orientation."""
    if orient not in TURNS:
        raise Failure(f"cannot read the orientation {orient}")
    x0, y0 = TURNS[orient](box[0], box[1])
    x1, y1 = TURNS[orient](box[2], box[3])
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def footprint(origin, orient, size):
    """The area that a master of the given size takes when placed at origin."""
    if orient not in TURNS:
        raise Failure(f"cannot read the orientation {orient}")
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def uncovered(box, covering):
    """The parts of box that no box in covering reaches."""
    left = [box]
    for other in covering:
        if other[0] >= box[2] or other[2] <= box[0] or other[1] >= box[3] or other[3] <= box[1]:
            continue
        pieces = []
        for x0, y0, x1, y1 in left:
            if other[0] >= x1 or other[2] <= x0 or other[1] >= y1 or other[3] <= y0:
                pieces.append((x0, y0, x1, y1))
                continue
            if other[0] > x0:
                pieces.append((x0, y0, other[0], y1))
            if other[2] < x1:
                pieces.append((other[2], y0, x1, y1))
            middle_x0, middle_x1 = max(x0, other[0]), min(x1, other[2])
            if other[1] > y0:
                pieces.append((middle_x0, y0, middle_x1, other[1]))
            if other[3] < y1:
                pieces.append((middle_x0, other[3], middle_x1, y1))
        left = pieces
        if not left:
            break
    return left


def area(boxes, scale):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / scale ** 2


# LEF
def read_lef(path, scale):
    """Macros of a LEF file: class, size, pins with direction, use and shapes, and obstructions by layer."""
    macros = {}
    macro = pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "MACRO":
            macro = {"name": words[1], "class": None, "size": None, "origin": (0, 0), "pins": {},
                     "obstructions": defaultdict(list)}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction and pin is None:
            in_obstruction = False
        elif words[0] == "CLASS" and pin is None and not in_obstruction:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "ORIGIN":
            macro["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            try:
                box = tuple(round(float(value) * scale) for value in numbers[:4])
            except ValueError:
                raise Failure(f"{where}: cannot read {line.strip()}")
            if len(box) != 4 or layer is None:
                raise Failure(f"{where}: cannot read {line.strip()}")
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obstruction:
                macro["obstructions"][layer].append(box)
        elif words[0] in ("POLYGON", "VIA") and (pin is not None or in_obstruction):
            raise Failure(f"{where}: {words[0]} shapes are not read by this check")
    return macros


# DEF
def def_section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return [" ".join(statement.split()) for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, macro_names):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die or not name:
        raise Failure(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    design["name"] = name.group(1)
    design["scale"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    pins = {}
    for statement in def_section(text, "PINS", path):
        words = statement.split()
        if words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "special": "SPECIAL" in words, "shapes": []}
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                if shapes:
                    raise Failure(f"{path}: pin {words[1]} has a port without a placement")
            elif word == "LAYER":
                numbers = [words[index + offset] for offset in (3, 4, 7, 8)]
                if words[index + 2] != "(" or words[index + 6] != "(":
                    raise Failure(f"{path}: cannot read the shape of pin {words[1]}")
                box = tuple(int(value) for value in numbers)
                shapes.append((words[index + 1], box))
                index += 10
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                for layer, box in shapes:
                    x0, y0, x1, y1 = turned(box, words[index + 5])
                    pin["shapes"].append((layer, (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)))
                shapes = []
                index += 6
                continue
            index += 1
        if shapes:
            raise Failure(f"{path}: pin {words[1]} is not placed")
        pins[words[1]] = pin
    design["pins"] = pins

    macros = {}
    for statement in def_section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or words[2] not in macro_names:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                macros[words[1]] = {"master": words[2], "origin": (int(words[index + 2]), int(words[index + 3])),
                                    "orient": words[index + 5]}
                break
        else:
            raise Failure(f"{path}: macro {words[1]} is not placed")
    design["macros"] = macros

    blockages = defaultdict(list)
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (match.group(1).split(";") if match else []):
        words = statement.split()
        if len(words) < 3 or words[1] != "LAYER":
            continue
        numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if "RECT" not in words or len(numbers) != 2:
            raise Failure(f"{path}: cannot read the blockage {' '.join(words)}")
        (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in numbers]
        blockages[words[2]].append((x0, y0, x1, y1))
    design["blockages"] = blockages
    return design


# CHECKS
def edge_of(box, width, height):
    sides = []
    if box[0] <= 0:
        sides.append("west")
    if box[2] >= width:
        sides.append("east")
    if box[1] <= 0:
        sides.append("south")
    if box[3] >= height:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def microns(box, scale):
    return "(" + ", ".join(f"{value / scale:g}" for value in box) + ")"


def check(abstract, design, kit_macros, failures):
    scale = design["scale"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    if abstract["class"] != "BLOCK":
        failures.append(f"the abstract is of class {abstract['class']}, not BLOCK")
    if abstract["size"] != (width, height):
        size = abstract["size"] or (0, 0)
        failures.append(f"the abstract is {size[0] / scale:g} x {size[1] / scale:g} um, "
                        f"the routed die {width / scale:g} x {height / scale:g} um")
    if abstract["origin"] != (0, 0):
        failures.append(f"the abstract has its origin at {microns(abstract['origin'], scale)}")

    # PINS
    # The abstract counts from the die's lower left corner.
    def shifted(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    missing = sorted(set(design["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(design["pins"]))
    for name in missing:
        failures.append(f"{name}: missing from the abstract")
    for name in extra:
        failures.append(f"{name}: in the abstract but not a port of the routed design")

    groups = {}
    for name in sorted(set(design["pins"]) & set(abstract["pins"])):
        pin = abstract["pins"][name]
        routed = design["pins"][name]
        if pin["direction"] != routed["direction"]:
            failures.append(f"{name}: {pin['direction']} in the abstract, {routed['direction']} in the layout")
        if pin["use"] != routed["use"]:
            failures.append(f"{name}: use {pin['use']} in the abstract, {routed['use']} in the layout")
        wanted = sorted((layer, shifted(box)) for layer, box in routed["shapes"])
        found = sorted(pin["shapes"])
        if not found:
            failures.append(f"{name}: no shape in the abstract")
            continue
        if wanted != found:
            shown = "; ".join(f"{layer} {microns(box, scale)}" for layer, box in found[:2])
            expected = "; ".join(f"{layer} {microns(box, scale)}" for layer, box in wanted[:2])
            failures.append(f"{name}: {shown} in the abstract, {expected} in the layout")

        if name in SUPPLY_PINS:
            if pin["use"] != SUPPLY_PINS[name]:
                failures.append(f"{name}: use {pin['use']}, not {SUPPLY_PINS[name]}")
            continue
        layers = {layer for layer, box in found}
        sides = {edge_of(box, width, height) for layer, box in found}
        for pattern, side, layer in PORT_PLACES:
            if re.fullmatch(pattern, name):
                if sides != {side}:
                    edges = ", ".join(sorted(str(found_side) for found_side in sides))
                    failures.append(f"{name}: on the {edges} edge, not {side}")
                if layers != {layer}:
                    failures.append(f"{name}: on {', '.join(sorted(layers))}, not {layer}")
                break
        else:
            failures.append(f"{name}: no edge in the floorplan")
        bus = re.sub(r"\[\d+\]$", "", name)
        group = groups.setdefault(bus, {"direction": pin["direction"], "bits": 0, "layers": set(), "sides": set(),
                                        "low": None, "high": None})
        group["bits"] += 1
        group["layers"] |= layers
        group["sides"] |= sides
        for layer, box in found:
            along = (box[1], box[3]) if edge_of(box, width, height) in ("west", "east") else (box[0], box[2])
            group["low"] = along[0] if group["low"] is None else min(group["low"], along[0])
            group["high"] = along[1] if group["high"] is None else max(group["high"], along[1])

    # MONITOR KEEP-OUT
    if not design["blockages"]:
        failures.append(f"{design['path']}: no routing blockage, so the keep-out cannot be checked")
    keepout = {}
    for layer, boxes in sorted(design["blockages"].items()):
        for box in boxes:
            box = shifted(box)
            keepout.setdefault(box, []).append(layer)
            left = uncovered(box, abstract["obstructions"].get(layer, []))
            if left:
                failures.append(f"keep-out {microns(box, scale)} on {layer}: {area(left, scale):.1f} um2 not obstructed")
            for name, pin in abstract["pins"].items():
                for pin_layer, pin_box in pin["shapes"]:
                    if pin_layer == layer and uncovered(pin_box, [box]) != [pin_box]:
                        failures.append(f"{name}: pin on {layer} inside the keep-out {microns(box, scale)}")

    # MACROS
    macro_layers = {}
    for name, macro in sorted(design["macros"].items()):
        master = kit_macros[macro["master"]]
        if master["size"] is None:
            raise Failure(f"macro {macro['master']} has no size")
        box = shifted(footprint(macro["origin"], macro["orient"], master["size"]))
        layers = sorted(master["obstructions"])
        if not layers:
            raise Failure(f"macro {macro['master']} has no obstruction layers")
        macro_layers[name] = layers
        for layer in layers:
            left = uncovered(box, abstract["obstructions"].get(layer, []))
            if left:
                failures.append(f"{name} {microns(box, scale)} on {layer}: {area(left, scale):.1f} um2 not obstructed")
    if not design["macros"]:
        failures.append(f"{design['path']}: no macro of the kit's macro views is placed")
    return groups, keepout, macro_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--macro-lefs", nargs="+", required=True, help="LEF views of the macros inside the block")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    failures = []
    try:
        kit_macros = {}
        for path in args.macro_lefs:
            kit_macros.update(read_lef(path, 1000))
        design = read_def(args.def_path, set(kit_macros))
        if design["name"] != args.top:
            raise Failure(f"{args.def_path} is of {design['name']}, not {args.top}")
        scale = design["scale"]
        if scale != 1000:
            kit_macros = {}
            for path in args.macro_lefs:
                kit_macros.update(read_lef(path, scale))
        abstracts = read_lef(args.abstract, scale)
        if args.top not in abstracts:
            raise Failure(f"{args.abstract} has no macro {args.top}")
        groups, keepout, macro_layers = check(abstracts[args.top], design, kit_macros, failures)

        die = design["die"]
        print(f"outline: {(die[2] - die[0]) / scale:g} x {(die[3] - die[1]) / scale:g} um, "
              f"{len(design['pins'])} pins in the layout, {len(abstracts[args.top]['pins'])} in the abstract")
        print(f"{'port':14s} {'dir':6s} {'bits':>4s}  {'layer':5s} {'edge':5s}  span (um)")
        for bus, group in groups.items():
            print(f"{bus:14s} {group['direction'].lower():6s} {group['bits']:4d}  {','.join(sorted(group['layers'])):5s} "
                  f"{','.join(sorted(str(side) for side in group['sides'])):5s}  {group['low'] / scale:g} to {group['high'] / scale:g}")
        for box, layers in keepout.items():
            print(f"keep-out {microns(box, scale)} um on {', '.join(layers)}")
        for name, layers in macro_layers.items():
            print(f"macro {name}: obstructed on {', '.join(layers)}")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures.append(f"cannot check: {error!r}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_lef: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
