#!/usr/bin/env python3
import argparse
import re
import sys

PIN_SIDES = [
    (r"event_.*|verdict_.*|rst_n|clk", "west"),
    (r"reg_.*", "north"),
    (r"scan_.*|test_mode", "south"),
]
PIN_LAYERS = [
    (r"clk", "M6"),
    (r"event_.*|verdict_.*|rst_n", "M4"),
]
MACRO_ORIENTATIONS = {"N", "FN"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_FREE_LAYERS = {"M6", "M7"}


class Failure(Exception):
    pass


# SETTINGS
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise Failure(f"flow settings have no {name}")
    return kind(settings[name])


# LEF
def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        name = None
        pin = None
        via = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros, vias


# DEF
def def_statements(path, section):
    text = open(path).read()
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    if not rows:
        raise Failure(f"{path}: no rows")
    design["rows"] = rows

    components = {}
    statements = def_statements(path, "COMPONENTS")
    if statements is None:
        raise Failure(f"{path}: no COMPONENTS section")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / scale
                component["y"] = int(words[index + 3]) / scale
                component["orient"] = words[index + 5]
            elif word == "UNPLACED":
                component["status"] = word
        components[words[1]] = component
    design["components"] = components

    pins = {}
    statements = def_statements(path, "PINS")
    if statements is None:
        raise Failure(f"{path}: no PINS section")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            continue
        pin = {"net": None, "layer": None, "box": None, "at": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                pin["box"] = [value / scale for value in numbers[:4]]
            elif word in ("PLACED", "FIXED") and pin["at"] is None:
                pin["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    statements = def_statements(path, "NETS")
    if statements is None:
        raise Failure(f"{path}: no NETS section")
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement)
        nets[words[1]] = {"connections": connections, "layers": set(wires), "text": statement}
    design["nets"] = nets

    blockages = []
    for statement in def_statements(path, "BLOCKAGES") or []:
        numbers = [int(value) / scale for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
        if statement.startswith("- LAYER"):
            blockages.append((statement.split()[2], numbers[:4]))
        elif statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
            blockages.append(("PLACEMENT", numbers[:4]))
    design["blockages"] = blockages

    vias = {}
    for statement in def_statements(path, "VIAS") or []:
        words = statement.split()
        layers = set(re.findall(r"RECT\s+(\S+)", statement))
        layers_match = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers_match:
            layers |= set(layers_match.groups())
        vias[words[1]] = layers
    design["vias"] = vias

    special = []
    statements = def_statements(path, "SPECIALNETS")
    if statements is None:
        raise Failure(f"{path}: no SPECIALNETS section")
    for statement in statements:
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            words = segment.split()
            layer = words[0]
            width = int(words[1]) / scale
            points = [(word_x, word_y) for word_x, word_y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)]
            via = None
            after = segment.rsplit(")", 1)[-1].split()
            if after and not after[0].startswith("+"):
                via = after[0]
            shape = re.search(r"\+ SHAPE (\w+)", segment)
            if shape and shape.group(1) == "DRCFILL" and via is None:
                layer = layer + ":fill"
            special.append((layer, width, points, via))
    design["special"] = special
    return design


# GEOMETRY
def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other, slack=1e-3):
    return (box[0] <= other[0] + slack and box[1] <= other[1] + slack
            and box[2] >= other[2] - slack and box[3] >= other[3] - slack)


def segment_boxes(layer, width, points, scale):
    boxes = []
    previous = None
    for raw_x, raw_y in points:
        x = int(raw_x) / scale if raw_x != "*" else previous[0]
        y = int(raw_y) / scale if raw_y != "*" else previous[1]
        if previous:
            half = width / 2
            boxes.append((min(previous[0], x) - half, min(previous[1], y) - half, max(previous[0], x) + half, max(previous[1], y) + half))
        previous = (x, y)
    if len(points) == 1:
        boxes.append((previous[0], previous[1], previous[0], previous[1]))
    return boxes


# The core is the die less the margin of the settings, and every row must lie inside it.
def core_box(settings, design):
    margin = setting(settings, "core_margin")
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    for site, x, y, width in design["rows"]:
        if not covers(core, (x, y, x + width, y + 0.27)):
            raise Failure(f"a row at ({x}, {y}) lies outside the core {core}")
    return core


# CHECKS
def check_outline(settings, design, macros, results):
    width = setting(settings, "core_width")
    height = setting(settings, "core_height")
    aspect = width / height
    target = setting(settings, "target_aspect")
    tolerance = setting(settings, "aspect_tolerance")
    x0, y0, x1, y1 = core_box(settings, design)
    built = (x1 - x0) / (y1 - y0)
    results.append(("aspect ratio", abs(aspect - target) <= tolerance and abs(built - target) <= tolerance,
                    f"settings {aspect:.3f}, layout {built:.3f}, target {target} +- {tolerance}"))


def utilization(settings, design, macros):
    x0, y0, x1, y1 = core_box(settings, design)
    keepout = setting(settings, "keepout_size")
    free = (x1 - x0) * (y1 - y0) - keepout * keepout
    area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None:
            raise Failure(f"no LEF size for {component['master']} ({name})")
        if master["class"].startswith("CORE SPACER"):
            continue
        area += master["size"][0] * master["size"][1]
    return 100.0 * area / free


def check_utilization(settings, floorplan, placed, macros, results):
    target = setting(settings, "target_utilization")
    tolerance = setting(settings, "utilization_tolerance")
    ceiling = setting(settings, "placed_utilization_max")
    start = utilization(settings, floorplan, macros)
    results.append(("starting utilization", abs(start - target) <= tolerance,
                    f"{start:.1f}% at the floorplan, target {target}% +- {tolerance}"))
    now = utilization(settings, placed, macros)
    results.append(("placed utilization", now <= ceiling, f"{now:.1f}%, at most {ceiling}%"))


def keepout_box(settings, design):
    size = setting(settings, "keepout_size")
    die = design["die"]
    return (die[2] - size, die[1], die[2], die[1] + size)


def check_keepout(settings, design, macros, vias, results):
    box = keepout_box(settings, design)
    layers = settings.get("keepout_layers", "").split()
    if not layers:
        raise Failure("flow settings have no keepout_layers")

    inside = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps(box, (component["x"], component["y"], component["x"] + width, component["y"] + height)):
            inside.append(name)
    results.append(("keep-out free of cells", not inside, f"{len(inside)} inside, such as {inside[:3]}" if inside else "none inside"))

    rows = [row for row in design["rows"] if overlaps(box, (row[1], row[2], row[1] + row[3], row[2] + 0.27))]
    results.append(("keep-out free of rows", not rows, f"{len(rows)} rows reach it" if rows else "none reach it"))

    shapes = []
    for layer, width, points, via in design["special"]:
        touched = {layer.split(":")[0]}
        if via:
            touched = design["vias"].get(via) or vias.get(via)
            if touched is None:
                raise Failure(f"via {via} is not defined")
        if not touched & set(layers):
            continue
        for shape in segment_boxes(layer, width, points, design["scale"]):
            if overlaps(box, shape):
                shapes.append(f"{'/'.join(sorted(touched & set(layers)))} at ({shape[0]:.2f}, {shape[1]:.2f})")
    for name, net in design["nets"].items():
        if net["layers"] & set(layers):
            for layer, width, points, via in parse_net_wires(net["text"]):
                for shape in segment_boxes(layer, width, points, design["scale"]):
                    if layer in layers and overlaps(box, shape):
                        shapes.append(f"{layer} of {name}")
    results.append(("keep-out free of M1 to M7", not shapes, f"{len(shapes)} shapes, such as {shapes[:3]}" if shapes else "no shapes"))

    blocked = {layer for layer, rect in design["blockages"] if len(rect) == 4 and covers(rect, box)}
    missing = [layer for layer in layers + ["PLACEMENT"] if layer not in blocked]
    results.append(("keep-out blockages", not missing, f"missing on {missing}" if missing else f"placement and {layers[0]} to {layers[-1]}"))


def parse_net_wires(text):
    wires = []
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        words = segment.split()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        wires.append((words[0], 0.0, points, None))
    return wires


def check_pins(design, results):
    die = design["die"]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None or pin["box"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        x0, y0, x1, y1 = x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3]
        side = None
        if x0 <= die[0] + 1e-3:
            side = "west"
        elif x1 >= die[2] - 1e-3:
            side = "east"
        elif y0 <= die[1] + 1e-3:
            side = "south"
        elif y1 >= die[3] - 1e-3:
            side = "north"
        bare = re.sub(r"\\?\[\d+\\?\]$", "", name)
        for pattern, wanted in PIN_SIDES:
            if re.fullmatch(pattern, bare):
                if side != wanted:
                    wrong.append(f"{name} on {side}, not {wanted}")
                break
        else:
            wrong.append(f"{name} has no side in the floorplan")
        for pattern, layer in PIN_LAYERS:
            if re.fullmatch(pattern, bare):
                if pin["layer"] != layer:
                    wrong.append(f"{name} on {pin['layer']}, not {layer}")
                break
    results.append(("pins placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}" if unplaced else f"{len(design['pins'])} pins"))
    results.append(("pin sides and layers", not wrong, "; ".join(wrong[:6]) if wrong else "as planned"))


def check_macros(design, macros, results):
    found = {name: component for name, component in design["components"].items()
             if macros[component["master"]]["class"].startswith("BLOCK")}
    wrong = [f"{name} {component['orient']}" for name, component in found.items()
             if component["orient"] not in MACRO_ORIENTATIONS or component["status"] not in ("FIXED", "PLACED")]
    results.append(("macro orientation", len(found) == 10 and not wrong,
                    f"{len(found)} macros" + (f", wrong: {wrong}" if wrong else ", all R0 or MY")))


def driver_of(design, macros, net):
    for instance, pin in design["nets"][net]["connections"]:
        if instance == "PIN":
            return ("PIN", pin)
        master = macros[design["components"][instance]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (instance, pin)
    return None


def clock_port(design, macros, pin_nets, instance):
    for _ in range(64):
        net = pin_nets.get((instance, "CLK")) or pin_nets.get((instance, "A"))
        if net is None:
            return None
        driver = driver_of(design, macros, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return design["pins"][driver[1]]["net"] and driver[1]
        instance = driver[0]
    return None


def check_chains(settings, design, macros, results):
    core_chains = setting(settings, "core_chains", int)
    longest = setting(settings, "max_chain_length", int)
    pin_nets = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            pin_nets[(instance, pin)] = net
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in macros[component["master"]]["pins"] and "SE" in macros[component["master"]]["pins"]}
    # What a net shifts into, through repeaters: the scan inputs and the ports that it reaches.
    def reach(net):
        flops, ports, todo, done = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in done or current not in design["nets"]:
                continue
            done.add(current)
            for instance, pin in design["nets"][current]["connections"]:
                if instance == "PIN":
                    ports.append(pin.replace("\\", ""))
                elif pin == "SI" and instance in scan_flops:
                    flops.append(instance)
                elif pin == "A" and set(macros[design["components"][instance]["master"]]["pins"]) - {"VDD", "VSS"} == {"A", "Y"}:
                    todo.append(pin_nets.get((instance, "Y")))
        return flops, ports

    faults = []
    chains = []
    seen = set()
    for index in range(core_chains + 1):
        scan_in = f"scan_in[{index}]"
        net = design["pins"].get(scan_in, {}).get("net")
        if net is None:
            faults.append(f"{scan_in} missing")
            continue
        chain = []
        while True:
            loads, ports = reach(net)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in seen:
                faults.append(f"{flop} shifts twice")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
            if net is None:
                break
        if f"scan_out[{index}]" not in ports:
            faults.append(f"chain {index} does not end at scan_out[{index}]")
        chains.append(chain)

    for index, chain in enumerate(chains):
        if len(chain) > longest:
            faults.append(f"chain {index} has {len(chain)} flops")
        wanted = "reg_clk" if index == core_chains else "clk"
        clocks = {clock_port(design, macros, pin_nets, flop) for flop in chain}
        if clocks != {wanted}:
            faults.append(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}, not {wanted}")
        for position, flop in enumerate(chain):
            if "stage1_q" in flop:
                following = chain[position + 1] if position + 1 < len(chain) else None
                if following != flop.replace("stage1_q", "stage2_q"):
                    faults.append(f"{flop} is followed by {following}")
    left = scan_flops - seen
    if left:
        faults.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[:2]}")
    lengths = ", ".join(str(len(chain)) for chain in chains)
    results.append(("scan chains", not faults and len(chains) == core_chains + 1,
                    f"{len(chains)} chains of {lengths} flops" + (f"; {'; '.join(faults[:5])}" if faults else "")))


def check_layers(settings, design, results):
    faults = []
    for name in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(name, "").partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            faults.append(f"{name} {settings.get(name)} outside M1 to M7")
    for name, net in design["nets"].items():
        above = net["layers"] - set(SIGNAL_LAYERS)
        if above:
            faults.append(f"{name} routed on {sorted(above)}")
    straps = sum(1 for layer, width, points, via in design["special"] if layer in STRAP_FREE_LAYERS and via is None)
    if straps:
        faults.append(f"{straps} supply wires on M6 or M7")
    results.append(("routing layers", not faults, "; ".join(faults[:5]) if faults else "signals on M1 to M7, no straps on M6 or M7"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    results = []
    try:
        settings = read_settings(args.settings)
        macros, vias = read_lef(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        check_outline(settings, placed, macros, results)
        check_utilization(settings, floorplan, placed, macros, results)
        check_keepout(settings, placed, macros, vias, results)
        check_pins(placed, results)
        check_macros(placed, macros, results)
        check_chains(settings, placed, macros, results)
        check_layers(settings, placed, results)
    except (Failure, KeyError, ValueError, IndexError, OSError) as error:
        results.append(("reading the layout", False, f"{type(error).__name__}: {error}"))

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not results or not all(passed for _, passed, _ in results):
        print("check_floorplan: FAIL")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
