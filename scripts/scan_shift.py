#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_models  # noqa: E402

CHAINS = 16
MAX_LENGTH = 1000
CHAIN_CLOCKS = {chain: "clk" for chain in range(15)} | {15: "reg_clk"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
FIRST_STAGE = re.compile(r"^(.*\.)stage1_q(\$.*)?$")
SIM_TIMEOUT = 1800


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, raw_name, master):
        self.name = name
        self.raw_name = raw_name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.parent = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[second] = first


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def reference():
        # one net: a name, a bit of a bus, or a constant
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            return "const:" + token
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets.extend(expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        if tokens[position] == ")":
            return []
        return [reference()]

    modules = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path}: more than one module, the netlist must be flat")
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    netlist.ports[name_of(tokens[position])] = (token, msb, lsb)
                position += 1
            position += 1
        elif token == "wire":
            position = tokens.index(";", position) + 1
        elif token == "assign":
            position += 1
            left = expression()
            if tokens[position] != "=":
                raise Failure(f"{path}: cannot read an assign near token {position}")
            position += 1
            right = expression()
            if len(left) != len(right):
                raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                netlist.join(second, first)
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            raw_name = tokens[position + 1]
            instance = Instance(name_of(raw_name), raw_name, master)
            position += 2
            if tokens[position] != "(":
                raise Failure(f"{path}: cannot read the statement at {master} {raw_name}")
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise Failure(f"{path}: {instance.name} has a connection by order, which is not read")
                pin = tokens[position + 1]
                position += 3
                instance.pins[pin] = expression()
                if tokens[position] != ")":
                    raise Failure(f"{path}: cannot read pin {pin} of {instance.name}")
                position += 1
            position += 2
            netlist.instances[instance.name] = instance
    if modules != 1:
        raise Failure(f"{path}: no module")
    return netlist


def port_bits(netlist, name):
    direction, msb, lsb = netlist.ports[name]
    if msb is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def output_pins(model_paths):
    outputs = {}
    for path in model_paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2)):
                names.update(word.strip() for word in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.port_loads = {}
        self.port_drivers = {}
        unknown = set()
        for instance in netlist.instances.values():
            if instance.master not in outputs:
                unknown.add(instance.master)
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    net = netlist.root(net)
                    if pin in outputs[instance.master]:
                        self.drivers.setdefault(net, []).append((instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        if unknown:
            raise Failure(f"no model for {len(unknown)} masters: {', '.join(sorted(unknown)[:5])}")
        for name, (direction, _, _) in netlist.ports.items():
            for bit in port_bits(netlist, name):
                net = netlist.root(bit)
                if direction == "input":
                    self.port_drivers[net] = bit
                else:
                    self.port_loads.setdefault(net, []).append(bit)

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1 or nets[0].startswith("const:"):
            return None
        return self.netlist.root(nets[0])

    def scan_sinks(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters, with parity."""
        sinks = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    sinks.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                if pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    following = self.net_of(instance, "Y")
                    if following is not None:
                        pending.append((following, parity ^ bool(INVERTER.match(instance.master))))
                elif pin == "SI" and SCAN_FLOP.match(instance.master):
                    sinks.append(("flop", instance, parity))
        return sinks

    def clock_source(self, instance):
        net = self.net_of(instance, "CLK")
        for _ in range(256):
            if net is None:
                return None
            if net in self.port_drivers:
                return self.port_drivers[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, _ = drivers[0]
            if BUFFER.match(driver.master) or INVERTER.match(driver.master):
                net = self.net_of(driver, "A")
            elif CLOCK_GATE.match(driver.master):
                net = self.net_of(driver, "CLK")
            else:
                return f"logic {driver.name}"
        return None


# CHAINS
def trace_chain(graph, chain):
    """Flops of one chain in shift order, and the inversions from scan_in to scan_out."""
    start = graph.netlist.root(f"scan_in[{chain}]")
    if start not in graph.port_drivers:
        raise Failure(f"chain {chain}: no port scan_in[{chain}]")
    flops = []
    seen = set()
    parity = 0
    net = start
    while True:
        sinks = graph.scan_sinks(net)
        where = flops[-1].name if flops else f"scan_in[{chain}]"
        if not sinks:
            raise Failure(f"chain {chain} breaks after {where}: it reaches no scan input or scan_out")
        if len(sinks) > 1:
            names = [sink[1] if sink[0] == "port" else sink[1].name for sink in sinks]
            raise Failure(f"chain {chain} forks after {where} into {', '.join(names[:4])}")
        kind, target, segment_parity = sinks[0]
        parity ^= segment_parity
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise Failure(f"chain {chain} ends at {target}")
            return flops, parity
        if target.name in seen:
            raise Failure(f"chain {chain} loops back to {target.name}")
        seen.add(target.name)
        flops.append(target)
        if "QN" in target.pins:
            parity ^= 1
            net = graph.net_of(target, "QN")
        else:
            net = graph.net_of(target, "Q")
        if net is None:
            raise Failure(f"chain {chain}: {target.name} drives no net")


def check_chains(graph):
    chains = []
    failures = []
    for port in ("scan_in", "scan_out"):
        if port not in graph.netlist.ports or len(port_bits(graph.netlist, port)) != CHAINS:
            raise Failure(f"the netlist has no {CHAINS}-bit port {port}")
    for chain in range(CHAINS):
        try:
            flops, parity = trace_chain(graph, chain)
        except Failure as failure:
            failures.append(str(failure))
            chains.append(None)
            continue
        clocks = {graph.clock_source(flop) for flop in flops}
        chains.append({"flops": flops, "parity": parity, "clocks": clocks})

    scan_flops = {name for name, instance in graph.netlist.instances.items() if SCAN_FLOP.match(instance.master)}
    stitched = set()
    for chain, record in enumerate(chains):
        if record is None:
            continue
        flops = record["flops"]
        names = [flop.name for flop in flops]
        stitched.update(names)
        if not flops:
            failures.append(f"chain {chain} holds no flop")
            continue
        if len(flops) > MAX_LENGTH:
            failures.append(f"chain {chain} holds {len(flops)} flops, over {MAX_LENGTH}")
        if record["clocks"] != {CHAIN_CLOCKS[chain]}:
            clocks = ", ".join(sorted(str(clock) for clock in record["clocks"]))
            failures.append(f"chain {chain} is clocked by {clocks}, not {CHAIN_CLOCKS[chain]} alone")
        for index, name in enumerate(names):
            match = FIRST_STAGE.match(name)
            if not match:
                continue
            if index == len(names) - 1:
                failures.append(f"chain {chain} ends on the first stage {name}")
            elif not names[index + 1].startswith(match.group(1) + "stage2_q"):
                failures.append(f"chain {chain}: first stage {name} is followed by {names[index + 1]}")
    first_stages = [name for name in stitched if FIRST_STAGE.match(name)]
    if not first_stages:
        failures.append("no synchronizer first stage (stage1_q) is in a chain, so their rule cannot be checked")
    missing = sorted(scan_flops - stitched)
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {', '.join(missing[:3])}")
    counted = sum(len(record["flops"]) for record in chains if record)
    if counted != len(stitched):
        failures.append("a flop is in more than one chain")
    return chains, len(scan_flops), len(first_stages), failures


# BROKEN CASES
def break_netlist(netlist_path, graph, case_path, out_path):
    case = tomllib.loads(pathlib.Path(case_path).read_text())
    flops, _ = trace_chain(graph, case["chain"])
    target = flops[case["position"]]
    text = pathlib.Path(netlist_path).read_text()

    def rewrite(instance, pin, net_text):
        found = re.search(r"\s" + re.escape(instance.raw_name) + r"\s+\(", text)
        if not found:
            raise Failure(f"case {case_path}: {instance.name} not found in the text")
        start = found.end()
        end = text.index(";", start)
        statement = text[start:end]
        changed, count = re.subn(r"\." + pin + r"\(\s*([^()]*?)\s*\)", f".{pin}({net_text})", statement)
        if count != 1:
            raise Failure(f"case {case_path}: {instance.name} has no single {pin} pin")
        return text[:start] + changed + text[end:]

    def net_text(instance, pin):
        net = instance.pins[pin][0]
        return ("\\" + net + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else net

    if case["edit"] == "swap_si_with_next":
        following = flops[case["position"] + 1]
        first, second = net_text(target, "SI"), net_text(following, "SI")
        text = rewrite(target, "SI", second)
        text = rewrite(following, "SI", first)
    elif case["edit"] == "tie_se_low":
        text = rewrite(target, "SE", "1'b0")
    else:
        raise Failure(f"case {case_path}: unknown edit {case['edit']}")
    pathlib.Path(out_path).write_text(text)
    print(f"case {pathlib.Path(case_path).name}: {case['edit']} at chain {case['chain']}, {target.name}")


# SHIFT SIMULATION
def simulate(args, chains, out_dir, netlist_path, model_paths):
    lengths = [len(record["flops"]) for record in chains]
    cycles = 2 * max(lengths) + 64
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_path = out_dir / "patterns.hex"
    with open(pattern_path, "w") as stream:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(CHAINS))
            stream.write(f"{word:04x}\n")

    files = [str(netlist_path), *map(str, model_paths), str(args.bench)]
    list_path = out_dir / "files.f"
    list_path.write_text("\n".join(files) + "\n")
    command = shlex.split(args.simulator.format(files=list_path, top="scan_shift_tb"))
    command += [f"+patterns={pattern_path}", f"+cycles={cycles}"]
    log_path = out_dir / "simulation.log"
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {SIM_TIMEOUT} s")
    except FileNotFoundError:
        raise Failure(f"no simulator {command[0]}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        raise Failure(f"the simulation exited with {result.returncode}, see {log_path}")

    samples = {}
    for line in open(log_path):
        match = re.match(r"^SCAN (\d+) ([01xXzZ]{16})$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if sorted(samples) != list(range(cycles)):
        raise Failure(f"the simulation printed {len(samples)} of {cycles} samples, see {log_path}")
    return patterns, samples, cycles, seconds


def compare(patterns, samples, cycles, chain, length, parity):
    """Checks the traced latency and inversion, and finds the ones that the outputs show."""
    stream = [samples[cycle][chain] for cycle in range(cycles)]
    pattern = patterns[chain]

    def mismatches(latency, inversion):
        wrong = []
        for cycle in range(latency - 1, cycles):
            expected = str(pattern[cycle - latency + 1] ^ inversion)
            if stream[cycle] != expected:
                wrong.append(cycle)
        return wrong

    wrong = mismatches(length, parity)
    seen = None
    for latency in range(1, cycles - 64):
        for inversion in (0, 1):
            if not mismatches(latency, inversion):
                seen = (latency, inversion)
                break
        if seen:
            break
    return wrong, cycles - length + 1, seen


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for a file list and {top} for the top module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-case", help="edits a copy of the netlist as the case file says, then checks it")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    failures = []
    try:
        netlist_path = pathlib.Path(args.netlist)
        if not netlist_path.is_file():
            raise Failure(f"no netlist {netlist_path}")
        model_paths = scan_models.cell_library(out_dir / "models") + [scan_models.macro_library(out_dir / "models")]
        outputs = output_pins(model_paths)
        graph = Graph(read_netlist(netlist_path), outputs)
        if args.break_case:
            broken_path = out_dir / "broken.v"
            break_netlist(netlist_path, graph, args.break_case, broken_path)
            netlist_path = broken_path
            graph = Graph(read_netlist(netlist_path), outputs)
        print(f"netlist {netlist_path}: {len(graph.netlist.instances)} instances, "
              f"read in {time.monotonic() - started:.0f} s")

        chains, scan_flop_count, first_stage_count, failures = check_chains(graph)
        traced = [record for record in chains if record]
        print(f"{scan_flop_count} scan flops, {sum(len(record['flops']) for record in traced)} in "
              f"{len(traced)} traced chains, {first_stage_count} synchronizer first stages")
        if any(record is None for record in chains):
            raise Failure("the chains cannot be simulated")

        patterns, samples, cycles, seconds = simulate(args, chains, out_dir, netlist_path, model_paths)
        print(f"shifted {cycles} cycles at 10 ns in {seconds:.0f} s")
        print("chain  clock    flops  inverted  compared  wrong  seen latency")
        for chain, record in enumerate(chains):
            length = len(record["flops"])
            wrong, compared, seen = compare(patterns, samples, cycles, chain, length, record["parity"])
            clocks = ",".join(sorted(str(clock) for clock in record["clocks"]))
            seen_text = f"{seen[0]}{' inverted' if seen[1] else ''}" if seen else "none"
            print(f"{chain:5d}  {clocks:7s}  {length:5d}  {'yes' if record['parity'] else 'no':8s}  "
                  f"{compared:8d}  {len(wrong):5d}  {seen_text}")
            if wrong:
                failures.append(f"chain {chain}: {len(wrong)} of {compared} bits wrong, the first after "
                                f"shift {wrong[0]} ({samples[wrong[0]][chain]})")
            if seen != (length, record["parity"]):
                failures.append(f"chain {chain}: the outputs show latency {seen_text}, the netlist {length}")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error!r}")

    for failure in dict.fromkeys(failures):
        print(f"FAIL  {failure}")
    print(f"scan_shift: {'FAIL' if failures else 'PASS'} in {time.monotonic() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
