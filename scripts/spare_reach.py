#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import numpy as np

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "PROPERTY", "HALO", "ROUTINGHALO", "MASKSHIFT",
                     "GENERATE"}
STATEMENT = re.compile(r"\s*-\s")
FIRST_OPTION = re.compile(r"\s\+\s")
DEF_TO_DATABASE = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FE": "MYR90",
                   "FW": "MXR90"}
MAP_COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "cluster", "use"]
TRACE_STEPS = 64
CHUNK = 8192


class Refused(Exception):
    pass


def excerpt(statement):
    text = " ".join(statement.split())
    return text if len(text) <= 100 else text[:97] + "..."


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, errors="replace") as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise Refused(f"cannot read LEF {path} ({error.strerror})")
        macro = None
        pin = None
        in_properties = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
                continue
            if macro is None:
                if key == "MACRO":
                    if len(words) != 2:
                        raise Refused(f"{path}:{number}: cannot parse '{excerpt(line)}'")
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                continue
            if pin is not None:
                if key == "DIRECTION" and len(words) >= 2:
                    macro["pins"][pin] = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
                continue
            if key == "PIN" and len(words) >= 2:
                pin = words[1]
                macro["pins"][pin] = None
            elif key == "CLASS" and len(words) >= 2:
                macro["class"] = words[1]
            elif key == "SIZE":
                try:
                    if words[2] != "BY":
                        raise ValueError
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Refused(f"{path}:{number}: cannot parse '{excerpt(line)}'")
            elif key == "END" and words[1:2] == [macro["name"]]:
                macro = None
        if macro is not None:
            raise Refused(f"{path}: MACRO {macro['name']} has no END")
    if not masters:
        raise Refused("the LEF files define no MACRO")
    return masters


# DEF SECTIONS
def section(text, name, path):
    start = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if start is None:
        raise Refused(f"{path} has no {name} section")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, start.end())
    if end is None:
        raise Refused(f"{path}: the {name} section has no END {name}")
    return int(start.group(1)), text[start.end():end.start()]


def statements(body, name, path):
    found = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        if not STATEMENT.match(statement):
            raise Refused(f"{path}: cannot parse '{excerpt(statement)}' in {name}")
        found.append(statement)
    return found


def read_components(text, path, masters, units):
    declared, body = section(text, "COMPONENTS", path)
    entries = statements(body, "COMPONENTS", path)
    if len(entries) != declared:
        raise Refused(f"{path} declares {declared} components and lists {len(entries)}")

    components = {}
    places = {}
    for statement in entries:
        words = statement.split()
        if len(words) < 3:
            raise Refused(f"{path}: cannot parse '{excerpt(statement)}' in COMPONENTS")
        name, master = words[1], words[2]
        if name in components:
            raise Refused(f"{path}: component {name} is listed twice")
        if master not in masters:
            raise Refused(f"component {name} uses master {master}, which no LEF file defines")
        place = None
        index = 3
        while index < len(words):
            keyword = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
            if keyword in PLACEMENTS:
                try:
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        raise ValueError
                    x, y = int(words[index + 3]), int(words[index + 4])
                    orientation = words[index + 6]
                except (IndexError, ValueError):
                    raise Refused(f"{path}: cannot parse '{excerpt(statement)}' in COMPONENTS")
                if orientation not in ORIENTATIONS:
                    raise Refused(f"{path}: component {name} has no known orientation '{orientation}'")
                place = (x, y, orientation)
                index += 7
            elif keyword == "UNPLACED":
                raise Refused(f"component {name} is unplaced")
            elif keyword in COMPONENT_OPTIONS:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise Refused(f"{path}: cannot parse '{excerpt(statement)}' in COMPONENTS")
        if place is None:
            raise Refused(f"component {name} is unplaced")

        size = masters[master]["size"]
        if size is None:
            raise Refused(f"master {master} of {name} has no SIZE in the LEF files")
        width, height = size
        x, y, orientation = place
        if orientation in TURNED:
            width, height = height, width
        components[name] = (master, x / units + width / 2, y / units + height / 2)
        places[name] = place
    return components, places


# Only the connections ahead of the first option are read, because routed wiring follows it and its points
# look like connections.
def read_nets(text, path, masters, components):
    declared, body = section(text, "NETS", path)
    entries = statements(body, "NETS", path)
    if len(entries) != declared:
        raise Refused(f"{path} declares {declared} nets and lists {len(entries)}")

    ports = {}
    drivers = {}
    pin_net = {}
    members = {}
    for statement in entries:
        cut = FIRST_OPTION.search(statement)
        words = (statement[:cut.start()] if cut else statement).split()
        connections = words[2:]
        if len(words) < 2 or len(connections) % 4:
            raise Refused(f"{path}: cannot parse '{excerpt(statement)}' in NETS")
        net = words[1]
        for index in range(0, len(connections), 4):
            opening, owner, pin, closing = connections[index:index + 4]
            if opening != "(" or closing != ")" or owner == "*":
                raise Refused(f"{path}: cannot parse '{excerpt(statement)}' in NETS")
            members.setdefault(net, []).append((owner, pin))
            if owner == "PIN":
                ports.setdefault(net, []).append(pin)
                continue
            if owner not in components:
                raise Refused(f"net {net} connects {owner}, which is not in COMPONENTS")
            master = components[owner][0]
            pins = masters[master]["pins"]
            if pin not in pins:
                raise Refused(f"net {net} connects pin {pin} of {owner}, which {master} does not have")
            if pins[pin] == "OUTPUT":
                drivers.setdefault(net, []).append(owner)
            if pin in ("CLK", "A"):
                if (owner, pin) in pin_net:
                    raise Refused(f"{owner} {pin} is on two nets, {pin_net[(owner, pin)]} and {net}")
                pin_net[(owner, pin)] = net
    return ports, drivers, pin_net, members


# CLOCK DOMAINS
class Tracer:
    def __init__(self, masters, components, ports, drivers, pin_net):
        self.masters = masters
        self.components = components
        self.ports = ports
        self.drivers = drivers
        self.pin_net = pin_net
        self.known = {}

    # The trace ends at a port. Otherwise it follows the one driver of the net in through its CLK input, or
    # through its A input for a buffer or an inverter of the tree.
    def domain(self, name):
        here, pin = name, "CLK"
        visited = []
        for _ in range(TRACE_STEPS):
            net = self.pin_net.get((here, pin))
            if net is None:
                return self.settle(visited, (None, f"{here} {pin} is on no net"))
            if net in self.known:
                return self.settle(visited, self.known[net])
            visited.append(net)
            if net in self.ports:
                found = self.ports[net]
                if len(found) > 1:
                    return self.settle(visited, (None, f"net {net} connects ports {', '.join(found)}"))
                return self.settle(visited, (found[0], None))
            sources = self.drivers.get(net, [])
            if len(sources) != 1:
                return self.settle(visited, (None, f"net {net} has {len(sources)} drivers and no port"))
            here = sources[0]
            master = self.components[here][0]
            pins = self.masters[master]["pins"]
            if "CLK" in pins:
                pin = "CLK"
            elif "A" in pins:
                pin = "A"
            else:
                return self.settle(visited, (None, f"net {net} is driven by {here} ({master}), "
                                                   "which has neither a CLK nor an A input"))
        return self.settle(visited, (None, f"no port within {TRACE_STEPS} steps"))

    def settle(self, visited, result):
        for net in visited:
            self.known[net] = result
        return result


# DISTANCES
def nearest(targets, sources):
    distance = np.empty(len(targets))
    choice = np.empty(len(targets), dtype=int)
    for start in range(0, len(targets), CHUNK):
        block = targets[start:start + CHUNK]
        spans = np.abs(block[:, :1] - sources[:, 0])
        spans += np.abs(block[:, 1:] - sources[:, 1])
        picked = spans.argmin(axis=1)
        choice[start:start + len(block)] = picked
        distance[start:start + len(block)] = spans[np.arange(len(block)), picked]
    return distance, choice


# The distance to the farthest member of a cluster is the largest of four one-sided spans along x+y and x-y,
# so every cluster reduces to four numbers and no cell-by-member matrix is needed.
def nearest_whole(targets, clusters):
    plus = targets[:, 0] + targets[:, 1]
    minus = targets[:, 0] - targets[:, 1]
    spans = np.empty((len(targets), len(clusters)))
    for column, members in enumerate(clusters):
        member_plus = members[:, 0] + members[:, 1]
        member_minus = members[:, 0] - members[:, 1]
        spans[:, column] = np.maximum.reduce([plus - member_plus.min(), member_plus.max() - plus,
                                              minus - member_minus.min(), member_minus.max() - minus])
    choice = spans.argmin(axis=1)
    return spans[np.arange(len(targets)), choice], choice


def where(point):
    return f"({point[0]:.2f}, {point[1]:.2f})"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def listed(text, option):
    words = [word for word in text.split(",") if word] if text else []
    for word in words:
        if not re.fullmatch(r"[A-Za-z0-9_]+", word):
            raise Refused(f"{option} takes comma-separated names, not '{text}'")
    return words


def read_design(def_file, lef_files):
    masters = read_lefs(lef_files)
    try:
        with open(def_file, errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        raise Refused(f"cannot read DEF {def_file} ({error.strerror})")
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if units is None:
        raise Refused(f"{def_file} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    components, places = read_components(text, def_file, masters, units)
    ports, drivers, pin_net, members = read_nets(text, def_file, masters, components)
    layout = {"units": units, "places": places, "drivers": drivers, "members": members}
    return masters, components, layout, Tracer(masters, components, ports, drivers, pin_net)


def is_register(pins):
    return "CLK" in pins and "GCLK" not in pins


# SPARE MAP
def read_map(path):
    try:
        with open(path, newline="") as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        raise Refused(f"cannot read spare map {path} ({error.strerror})")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != MAP_COLUMNS:
        raise Refused(f"{path} does not start with the columns {','.join(MAP_COLUMNS)}")
    uses = {}
    places = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(MAP_COLUMNS):
            raise Refused(f"{path}: row {number} has {len(row)} fields, not {len(MAP_COLUMNS)}")
        name, cell, x, y, orientation, cluster, use = (field.strip() for field in row)
        if name in uses:
            raise Refused(f"{path}: {name} is listed twice")
        try:
            places[name] = (cell, float(x), float(y), orientation, cluster)
        except ValueError:
            raise Refused(f"{path}: cannot parse the place of {name} ('{x}', '{y}')")
        uses[name] = use
    if not uses:
        raise Refused(f"{path} lists no spare")
    return uses, places


def is_tie_net(net, masters, components, drivers):
    sources = drivers.get(net, [])
    if len(sources) != 1:
        return False
    pins = masters[components[sources[0]][0]]["pins"]
    return "INPUT" not in pins.values()


# The clock pins, and the scan pins of a flop, are wired on free spares too, so only the other inputs tell a
# used spare from a free one. A tie cell has no such input. It counts as wired when it drives a cell that is
# not a spare, and as idle when its output is on no net.
def map_faults(path, spares, masters, components, layout):
    uses, rows = read_map(path)
    faults = []
    units = layout["units"]
    for name, (cell, x, y, orientation, cluster) in rows.items():
        if name not in components:
            faults.append(f"{name} of the map is not in the DEF")
            continue
        if name not in spares:
            faults.append(f"{name} of the map is not a spare cell")
            continue
        master = components[name][0]
        if cell != master:
            faults.append(f"{name} is {master} in the DEF and {cell} in the map")
        place_x, place_y, place_orientation = layout["places"][name]
        if (round(x * units) != place_x or round(y * units) != place_y
                or orientation != DEF_TO_DATABASE[place_orientation]):
            faults.append(f"{name} is at ({place_x / units:.3f}, {place_y / units:.3f}) "
                          f"{DEF_TO_DATABASE[place_orientation]} in the DEF and at ({x:.3f}, {y:.3f}) {orientation} "
                          f"in the map")
        if cluster != f"c{spares[name][0]:02d}":
            faults.append(f"{name} is in cluster {cluster} in the map")
        if not uses[name]:
            faults.append(f"{name} has an empty use in the map")
    for name in spares:
        if name not in rows:
            faults.append(f"spare {name} of the DEF is missing from the map")
    if faults:
        return uses, faults

    pin_net = {}
    for net, connections in layout["members"].items():
        for owner, pin in connections:
            if owner in spares:
                pin_net[(owner, pin)] = net
    drivers = layout["drivers"]
    for name in spares:
        pins = masters[components[name][0]]["pins"]
        exempt = {"CLK", "SI", "SE"} if is_register(pins) else {"CLK"}
        inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT" and pin not in exempt)
        free = uses[name] == "free"
        if inputs:
            loose = [pin for pin in inputs
                     if not is_tie_net(pin_net.get((name, pin)), masters, components, drivers)]
            if free and loose:
                pin = loose[0]
                net = pin_net.get((name, pin))
                where_to = f"on net {net}, which no tie cell drives" if net else "on no net"
                faults.append(f"{name} is marked free but its input {pin} is {where_to}")
            elif not free and not loose:
                faults.append(f"{name} is marked used ({uses[name]}) but every input of it is still tied")
            continue
        outputs = [pin_net[(name, pin)] for pin, direction in pins.items()
                   if direction == "OUTPUT" and (name, pin) in pin_net]
        loads = [(owner, pin) for net in outputs for owner, pin in layout["members"][net]
                 if owner != name and owner not in spares]
        if free and loads:
            owner, pin = loads[0]
            shown = f"port {pin}" if owner == "PIN" else f"{owner} {pin}"
            faults.append(f"{name} is marked free but drives {shown}")
        elif not free and not outputs:
            faults.append(f"{name} is marked used ({uses[name]}) but its output is on no net")
    return uses, faults


def check(args):
    required = listed(args.types, "--types")
    domains = listed(args.domains, "--domains")
    masters, components, layout, tracer = read_design(args.def_file, args.lef)

    def centres(group):
        return np.array([components[name][1:] for name in group], dtype=float).reshape(-1, 2)

    # CELL GROUPS
    # Spares are told by name before the master is looked at, so that a spare on a physical master still counts.
    logic = []
    spares = []
    for name, (master, _, _) in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if match is None:
                raise Refused(f"{name} is named as a spare but not as spare_cNN_KIND_K")
            spares.append((name, int(match.group(1)), match.group(2)))
        elif masters[master]["class"] != "BLOCK" and not PHYSICAL.match(master):
            logic.append(name)
    if not spares:
        raise Refused(f"{args.def_file} has no spare cell (no component named spare_cNN_KIND_K)")
    if not logic:
        raise Refused(f"{args.def_file} has no logic cell")

    # USED SPARES
    # A used spare is logic now, but it sits inside its cluster and is left out of the figures altogether.
    placed = len(spares)
    if args.map:
        uses, faults = map_faults(args.map, {name: (number, kind) for name, number, kind in spares}, masters,
                                  components, layout)
        if faults:
            shown = [f"spare map {args.map} does not fit the DEF: {fault}" for fault in faults[:20]]
            if len(faults) > 20:
                shown.append(f"spare map {args.map}: {len(faults) - 20} more faults")
            return shown
        spares = [spare for spare in spares if uses[spare[0]] == "free"]
        print(f"spare map: {args.map}, {placed - len(spares)} used, {len(spares)} free")
        if not spares:
            raise Refused(f"the map {args.map} leaves no spare free")

    logic_at = centres(logic)
    spare_names = [spare[0] for spare in spares]
    spare_at = centres(spare_names)
    cluster_numbers = sorted({spare[1] for spare in spares})
    types = sorted({spare[2] for spare in spares} - {"tie"})
    counted = f"{len(spares)} free of {placed}" if args.map else f"{len(spares)}"
    print(f"spares: {counted} in {plural(len(cluster_numbers), 'cluster')}, types {' '.join(types)}")
    print(f"logic cells: {len(logic)}, reach {args.reach:g} um")
    spare_word = "free spare" if args.map else "spare"
    failures = [f"no cluster holds a {spare_word} {kind}" for kind in required if kind not in types]
    misses = []

    # WHOLE CLUSTERS
    clusters = [spare_at[[k for k, spare in enumerate(spares) if spare[1] == number]] for number in cluster_numbers]
    distance, choice = nearest_whole(logic_at, clusters)
    worst = int(distance.argmax())
    cluster = f"c{cluster_numbers[choice[worst]]:02d}"
    print(f"cluster: {distance[worst]:.1f} um from {logic[worst]} at {where(logic_at[worst])} "
          f"to the whole of {cluster}")
    if distance[worst] > args.reach:
        misses.append(f"{logic[worst]} at {where(logic_at[worst])} is {distance[worst]:.1f} um from the nearest "
                      f"whole cluster ({cluster}), over {args.reach:g} um")

    # GATE TYPES
    for kind in types:
        members = [k for k, spare in enumerate(spares) if spare[2] == kind]
        distance, choice = nearest(logic_at, spare_at[members])
        worst = int(distance.argmax())
        spare = spare_names[members[choice[worst]]]
        print(f"{kind}: {distance[worst]:.1f} um from {logic[worst]} at {where(logic_at[worst])} to {spare} "
              f"({plural(len(members), 'spare')})")
        if distance[worst] > args.reach:
            misses.append(f"{logic[worst]} at {where(logic_at[worst])} is {distance[worst]:.1f} um from the "
                          f"nearest {spare_word} {kind} ({spare}), over {args.reach:g} um")

    # CLOCK DOMAINS
    registers = {domain: [] for domain in domains}
    untraced = []
    for name in logic:
        if not is_register(masters[components[name][0]]["pins"]):
            continue
        domain, reason = tracer.domain(name)
        if domain is None:
            untraced.append(f"{name}: {reason}")
        elif domain not in registers:
            untraced.append(f"{name}: clocked from port {domain}, which is not a listed domain")
        else:
            registers[domain].append(name)
    if untraced:
        failures.append(f"the clock domain of {plural(len(untraced), 'register')} cannot be traced, "
                        f"first {untraced[0]}")
        return failures

    flops = {domain: [] for domain in domains}
    for name, _, kind in spares:
        master = components[name][0]
        if not is_register(masters[master]["pins"]):
            if kind == "flop":
                failures.append(f"spare flop {name} ({master}) is not a register")
            continue
        domain, reason = tracer.domain(name)
        if domain is None:
            failures.append(f"the clock domain of spare flop {name} cannot be traced ({reason})")
        elif domain not in flops:
            failures.append(f"spare flop {name} is clocked from port {domain}, which is not a listed domain")
        else:
            flops[domain].append(name)

    for domain in domains:
        if not registers[domain]:
            failures.append(f"no register is clocked from {domain}")
            continue
        if not flops[domain]:
            failures.append(f"domain {domain} has {plural(len(registers[domain]), 'register')} and no spare flop")
            continue
        register_at = centres(registers[domain])
        distance, choice = nearest(register_at, centres(flops[domain]))
        worst = int(distance.argmax())
        register = registers[domain][worst]
        spare = flops[domain][choice[worst]]
        print(f"domain {domain}: {distance[worst]:.1f} um from {register} at {where(register_at[worst])} to {spare} "
              f"({plural(len(registers[domain]), 'register')}, {plural(len(flops[domain]), 'spare flop')})")
        if distance[worst] > args.reach:
            misses.append(f"register {register} at {where(register_at[worst])} is {distance[worst]:.1f} um from "
                          f"the nearest {spare_word} flop of {domain} ({spare}), over {args.reach:g} um")

    # With --figures the distances are a record for the next fix, and only a map or DEF that can't be read fails.
    if args.figures:
        for miss in misses:
            print(f"beyond reach: {miss}")
        return failures
    return failures + misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance in um")
    parser.add_argument("--types", default="", help="spare types that must be present, comma-separated")
    parser.add_argument("--domains", default="clk,reg_clk", help="clock ports, comma-separated")
    parser.add_argument("--map", help="spare map of a metal fix, with a use column (free or the function served)")
    parser.add_argument("--figures", action="store_true", help="report distances over the reach without failing")
    args = parser.parse_args()

    try:
        failures = check(args)
    except Refused as error:
        failures = [str(error)]
    for failure in failures:
        print(f"SPARE REACH FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("spare reach: pass")


if __name__ == "__main__":
    main()
