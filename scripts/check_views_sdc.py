#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import fnmatch
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from check_grade_rules import CLOCK_TRANSITION_MAX_NS, check_derates, derate_table, parse_derate  # noqa: E402

ROLES = ["slow", "typical", "fast"]
# Test inputs held by case analysis in each mode
MODE_CASES = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1", "test_mode": "1"},
}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups"}
# Commands that this check can judge
CONSTRAINTS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
               "set_output_delay", "set_max_delay", "set_false_path", "set_load", "set_driving_cell",
               "set_case_analysis", "set_timing_derate", "set_max_transition"}
SESSION_TIMEOUT_S = 600


class Failure(Exception):
    pass


# WRITTEN CONSTRAINTS
def words_of(text, where):
    """Words of one command, with each bracketed query given as 'kind:name name' or a list of those."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "[":
            depth = 0
            for end in range(index, len(text)):
                depth += {"[": 1, "]": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise Failure(f"{where}: unbalanced brackets in {text}")
            words.append(query(text[index + 1:end], where))
            index = end + 1
        elif char == "{":
            end = text.index("}", index)
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def query(text, where):
    kind, _, rest = text.strip().partition(" ")
    if kind == "current_design":
        return "design:"
    if kind == "list":
        return [item for item in words_of(rest, where)]
    if kind in ("get_ports", "get_clocks", "get_lib_cells", "get_pins", "get_cells", "get_nets"):
        names = words_of(rest, where)
        return f"{kind[4:]}:{' '.join(names)}"
    raise Failure(f"{where}: cannot read the query [{text}]")


def read_written(path):
    commands = []
    pending = ""
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = pending + line
        pending = ""
        where = f"{path}:{number}"
        words = words_of(text, where)
        commands.append((where, words[0], words[1:]))
    return commands


def flag(words, name):
    return name in words


def value_after(words, name):
    return words[words.index(name) + 1] if name in words else None


def objects(words):
    found = []
    for word in words:
        for item in (word if isinstance(word, list) else [word]):
            if isinstance(item, str) and re.match(r"(ports|clocks|lib_cells|pins|cells|nets|design):", item):
                kind, _, names = item.partition(":")
                found += [(kind, name) for name in names.split()] or [(kind, "")]
    return found


def number(words, where):
    values = [word for word in words if isinstance(word, str) and re.fullmatch(r"-?\d+(\.\d+)?(e-?\d+)?", word)]
    if len(values) != 1:
        raise Failure(f"{where}: cannot find the value among {words}")
    return float(values[0])


# RULES
def entries_for(config, key, mode):
    return [entry for entry in config.get("timing", {}).get(key, []) if mode in entry.get("modes", [mode])]


def first_value(entries, name, keys):
    for entry in entries:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            for key in keys:
                if key in entry:
                    return key, entry[key]
    return None, None


def check_session(label, mode, role, commands, limits, design, failures):
    known = CONSTRAINTS
    clocks = {}
    uncertainty = {}
    delays = {}
    bounds = []
    hold_cuts = []
    held = {}
    loads = {}
    drivers = {}
    derates = []
    transitions = []
    for where, command, words in commands:
        if command not in known:
            raise Failure(f"{where}: cannot judge {command}")
        if command == "create_clock":
            sources = [name for kind, name in objects(words) if kind == "ports"]
            clocks[value_after(words, "-name")] = (float(value_after(words, "-period")), sources)
        elif command == "set_clock_uncertainty":
            side = "setup" if flag(words, "-setup") else "hold" if flag(words, "-hold") else None
            names = [word for word in words if isinstance(word, str) and not word.startswith("-")
                     and not re.fullmatch(r"-?[\d.]+", word)] + [name for kind, name in objects(words) if kind == "clocks"]
            for name in names:
                for one in ([side] if side else ["setup", "hold"]):
                    uncertainty[(name, one)] = number(words, where)
        elif command in ("set_input_delay", "set_output_delay"):
            clock = [name for kind, name in objects(words) if kind == "clocks"]
            sides = [side for side in ("max", "min") if flag(words, f"-{side}")] or ["max", "min"]
            for kind, port in objects(words):
                if kind == "ports":
                    for side in sides:
                        delays[(port, command[4:-6], side)] = (number(words, where), clock[0] if clock else None)
        elif command == "set_max_delay":
            start = [item for item in objects(words[words.index("-from") + 1:words.index("-from") + 2])] if "-from" in words else []
            end = [item for item in objects(words[words.index("-to") + 1:words.index("-to") + 2])] if "-to" in words else []
            bounds.append((start, end, number([word for word in words if word not in ("-from", "-to")], where),
                           flag(words, "-ignore_clock_latency")))
        elif command == "set_false_path":
            start = objects(words[words.index("-from") + 1:words.index("-from") + 2]) if "-from" in words else []
            end = objects(words[words.index("-to") + 1:words.index("-to") + 2]) if "-to" in words else []
            if not flag(words, "-hold") or flag(words, "-setup"):
                failures.append(f"{label}: a false path that is not for hold alone ({where})")
            hold_cuts.append((start, end))
        elif command == "set_case_analysis":
            for kind, port in objects(words):
                held[port] = words[0]
        elif command == "set_load":
            for kind, port in objects(words):
                loads[port] = number(words, where)
        elif command == "set_driving_cell":
            for kind, port in objects(words):
                drivers[port] = value_after(words, "-lib_cell")
        elif command == "set_timing_derate":
            flat = []
            for word in words:
                if isinstance(word, str):
                    flat.append(word)
                else:
                    raise Failure(f"{where}: a derate on a list")
            derates.append(parse_derate(where, flat))
        elif command == "set_max_transition":
            transitions.append((where, words))

    # MODE
    if mode not in MODE_CASES:
        raise Failure(f"{label}: no case analysis is known for mode {mode}")
    for port, value in MODE_CASES[mode].items():
        if held.get(port) != value:
            failures.append(f"{label}: {port} held at {held.get(port)}, not {value}")

    # CLOCKS AND UNCERTAINTY
    clock_entries = entries_for(limits, "clock", mode)
    for name, (period, sources) in clocks.items():
        _, limit = first_value(clock_entries, name, ["period_ns"])
        _, margins = first_value(clock_entries, name, ["uncertainty_ns"])
        if limit is None or margins is None:
            failures.append(f"{label}: clock {name} has no period or uncertainty in the limits")
            continue
        if period > limit * 1000 + 0.01:
            failures.append(f"{label}: clock {name} period {period:g} ps, longer than {limit * 1000:g}")
        for side, least in (("hold", margins[0]), ("setup", margins[1])):
            found = uncertainty.get((name, side))
            if found is None or found < least * 1000 - 0.01:
                failures.append(f"{label}: clock {name} {side} uncertainty {found} ps, below {least * 1000:g}")
    for port in design["clock_ports"]:
        if not any(port in sources for period, sources in clocks.values()):
            failures.append(f"{label}: no clock on {port}")

    # DERATES AND TRANSITIONS
    # Derates are judged at the slow role alone, and shown at the others.
    judged = failures if role == "slow" else []
    figures = check_derates(label, derate_table(derates), design["macros"], set(), judged)
    data_limit = None
    clock_limits = {}
    for where, words in transitions:
        value = number(words, where)
        if flag(words, "-clock_path"):
            for kind, name in objects(words):
                clock_limits[name] = min(value, clock_limits.get(name, value))
        elif objects(words) == [("design", "")] and len(words) == 2:
            data_limit = value if data_limit is None else min(data_limit, value)
        else:
            raise Failure(f"{where}: cannot judge set_max_transition {words}")
    slew = limits.get("timing", {}).get("max_slew_ns")
    if slew is None:
        raise Failure("the limits give no max_slew_ns")
    if data_limit is None or data_limit > slew * 1000 + 0.01:
        failures.append(f"{label}: data transition limit {data_limit} ps, above {slew * 1000:g}")
    for name in clocks:
        if clock_limits.get(name) is None or clock_limits[name] > CLOCK_TRANSITION_MAX_NS * 1000 + 0.01:
            failures.append(f"{label}: clock path transition limit {clock_limits.get(name)} ps on {name}, "
                            f"above {CLOCK_TRANSITION_MAX_NS * 1000:g}")

    # PORT BUDGETS, DRIVER AND LOAD
    port_entries = entries_for(limits, "port", mode)
    clock_ports = {source for period, sources in clocks.values() for source in sources}
    bounded = {name for start, end, value, ignore in bounds for kind, name in start if kind == "ports"}
    for port, direction in design["ports"].items():
        if port in clock_ports:
            continue
        _, driver = first_value(port_entries, port, ["driver"])
        _, load = first_value(port_entries, port, ["load_ff"])
        if direction == "input" and driver and drivers.get(port) != driver:
            failures.append(f"{label}: {port} is driven by {drivers.get(port)}, not {driver}")
        if direction == "output" and load is not None and (loads.get(port) is None or loads[port] < load - 0.01):
            failures.append(f"{label}: {port} is loaded by {loads.get(port)} fF, not {load:g}")
        key, budget = first_value(port_entries, port, [f"{direction}_ns", f"{direction}_pct"])
        if key is None or port in bounded:
            continue
        late = delays.get((port, direction, "max"))
        early = delays.get((port, direction, "min"))
        if late is None or early is None:
            failures.append(f"{label}: {port} has no {direction} delay for its budget")
            continue
        scale = 1000.0 if key.endswith("_ns") else clocks[late[1]][0] / 100.0
        if late[0] < budget[1] * scale - 0.01 or early[0] > budget[0] * scale + 0.01:
            failures.append(f"{label}: {port} {direction} delay {early[0]:g} to {late[0]:g} ps on {late[1]}, "
                            f"budget {budget[0] * scale:g} to {budget[1] * scale:g}")

    # CROSSINGS AND RESETS
    bound = min(entry["period_ns"] for entry in entries_for(limits, "clock", "func") if "period_ns" in entry) * 1000
    names = sorted(clocks)
    for start in names:
        for end in names:
            if start == end:
                continue
            found = [value for begin, finish, value, ignore in bounds
                     if ("clocks", start) in begin and ("clocks", end) in finish and ignore]
            if not found or min(found) > bound + 0.01:
                failures.append(f"{label}: no bound of {bound:g} ps from {start} to {end}")
            if not any(("clocks", start) in begin and ("clocks", end) in finish for begin, finish in hold_cuts):
                failures.append(f"{label}: hold is timed from {start} to {end}")
    if mode == "func":
        for port in design["resets"]:
            found = [value for begin, finish, value, ignore in bounds if ("ports", port) in begin and not finish and ignore]
            if not found or min(found) > bound + 0.01:
                failures.append(f"{label}: the reset {port} has no bound of {bound:g} ps")
            if not any(("ports", port) in begin and not finish for begin, finish in hold_cuts):
                failures.append(f"{label}: the reset {port} keeps a hold check")
    return figures


def check_reasons(path, failures):
    """Every exception in the handed-off file carries its reason in a comment above it or on its line."""
    previous = ""
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        command = text.split()[0]
        if command in EXCEPTIONS and "#" not in text and not previous.startswith("#"):
            failures.append(f"{path}:{number}: {command} has no reason")
        previous = text


def check_standalone(path, failures):
    """A handed-off file holds constraints and comments alone: no variable, branch or sourced file."""
    other = None
    continued = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        follows, continued = continued, text.endswith("\\")
        if not text or text.startswith("#") or follows:
            continue
        command = text.split()[0]
        if command == "source":
            failures.append(f"{path}:{number}: sources {' '.join(text.split()[1:])}, so the file does not stand alone")
        elif command not in CONSTRAINTS and other is None:
            other = f"{path}:{number}: {command} is no constraint, so the file does not stand alone"
    if other:
        failures.append(other)


# SESSIONS
def read_session(sdc, mode, role, libs, netlist, top, work, name, spef=None):
    out = work / f"{name}.sdc"
    log = work / f"{name}.log"
    slack = work / f"{name}.slack.tsv"
    for path in (out, slack):
        if path.exists():
            path.unlink()
    env = {key: value for key, value in os.environ.items() if not key.startswith("SIGNOFF_")}
    env.update(SDC_LIBS=" ".join(libs), SDC_NETLIST=netlist, SDC_TOP=top, SDC_MODE=mode, SDC_ROLE=role,
               SDC_FILE=str(pathlib.Path(sdc).resolve()), SDC_OUT=str(out.resolve()), SDC_SPEF=spef or "",
               SDC_SLACK=str(slack.resolve()))
    try:
        with open(log, "w") as channel:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "check_views_sdc.tcl")], env=env,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{mode}/{role}: the timer ran past {SESSION_TIMEOUT_S} s, see {log}")
    text = log.read_text()
    reading = text.partition(f"READING ")[2].partition("\nREAD\n")
    timed = not spef or ("TIMED" in text and slack.is_file())
    if status != 0 or "WRITTEN" not in text or not out.is_file() or not reading[1] or not timed:
        lines = [line for line in text.splitlines() if "rror" in line][:3] or text.splitlines()[-3:]
        raise Failure(f"{mode}/{role}: the constraints could not be read, see {log}: {' | '.join(lines)}")
    complaints = [line for line in reading[0].splitlines()[1:] if line.startswith(("Warning", "Error"))]
    if complaints:
        raise Failure(f"{mode}/{role}: the timer complained while reading, see {log}: {complaints[0]}")
    return read_written(out), read_slack(slack) if spef else None


def read_slack(path):
    figures = {"worst": {}, "ports": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            figures["worst"][fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 4:
            figures["ports"][fields[1]] = (fields[2], fields[3])
        else:
            raise Failure(f"{path}:{number}: cannot read {line.strip()}")
    if set(figures["worst"]) != {"setup", "hold"} or not figures["ports"]:
        raise Failure(f"{path}: no worst slack or no port")
    return figures


# AGAINST THE SOURCE CONSTRAINTS
def port_delays(commands):
    """(port, input or output, min or max) -> (delay, clock, reference pin), as the timer wrote them back."""
    delays = {}
    for where, command, words in commands:
        if command not in ("set_input_delay", "set_output_delay"):
            continue
        clock = [name for kind, name in objects(words) if kind == "clocks"]
        pins = [name for kind, name in objects(words) if kind == "pins"]
        sides = [side for side in ("max", "min") if flag(words, f"-{side}")] or ["max", "min"]
        for kind, port in objects(words):
            if kind == "ports":
                for side in sides:
                    delays[(port, command[4:-6], side)] = (number(words, where), clock[0] if clock else None,
                                                           pins[0] if pins else None)
    return delays


def written_lines(commands):
    return [" ".join(str(word) for word in [command] + words) for where, command, words in commands]


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def named(ports):
    return ports[0] if len(ports) == 1 else f"{bus(ports[0])} ({len(ports)} bits)"


def pair(slack):
    return "none" if slack is None else f"setup {slack[0]}, hold {slack[1]}"


def compare(label, standalone, source, failures):
    """Budgets, worst slack and each port's slack must be those of the source constraints."""
    (mine, my_slack), (theirs, their_slack) = standalone, source
    budgets = port_delays(mine)
    wanted = port_delays(theirs)
    groups = {}
    for key in sorted(set(budgets) | set(wanted)):
        port, direction, side = key
        if budgets.get(key) != wanted.get(key):
            groups.setdefault((bus(port), direction, side, budgets.get(key), wanted.get(key)), []).append(port)
    for (name, direction, side, found, given), ports in groups.items():
        if found is None:
            failures.append(f"{label}: {named(ports)} has no {direction} {side} delay, the source constraints give one")
        elif given is None:
            failures.append(f"{label}: {named(ports)} has an {direction} {side} delay that the source constraints "
                            f"do not give")
        else:
            failures.append(f"{label}: {named(ports)} {direction} {side} delay {found[0]:g} ps on {found[1]} from "
                            f"{found[2]}, where the source constraints give {given[0]:g} ps on {given[1]} from {given[2]}")
    for side in ("setup", "hold"):
        if my_slack["worst"][side] != their_slack["worst"][side]:
            failures.append(f"{label}: worst {side} slack {my_slack['worst'][side]} ps, where the source constraints "
                            f"give {their_slack['worst'][side]} ps")
    differing = {}
    for port in sorted(set(my_slack["ports"]) | set(their_slack["ports"])):
        if my_slack["ports"].get(port) != their_slack["ports"].get(port):
            differing.setdefault(bus(port), []).append(port)
    for name, ports in differing.items():
        port = ports[0]
        failures.append(f"{label}: the slack of {named(ports)} differs, {port} {pair(my_slack['ports'].get(port))} ps "
                        f"where the source constraints give {pair(their_slack['ports'].get(port))} ps")
    mine_lines = collections.Counter(written_lines(mine))
    their_lines = collections.Counter(written_lines(theirs))
    if mine_lines != their_lines:
        extra = sorted((mine_lines - their_lines).elements())
        missing = sorted((their_lines - mine_lines).elements())
        failures.append(f"{label}: the timer writes back {len(extra)} constraints that the source constraints do not "
                        f"give and lacks {len(missing)} of theirs, first {(extra or missing)[0]}")


def session_of(path):
    match = re.search(r"_([a-z]+)_(slow|typical|fast)\.sdc$", pathlib.Path(path).name)
    if not match:
        raise Failure(f"{path}: the name does not end in _MODE_CORNER.sdc")
    return match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, help="handed-off constraints, one file a mode and corner")
    parser.add_argument("--source", help="the block's own constraints, read with the sign-off mean-arrival procedures")
    parser.add_argument("--spef", nargs="+", default=[], help="CORNER=FILE, handed-off parasitics of each corner")
    parser.add_argument("--only", help="MODE/CORNER, to check one file alone")
    parser.add_argument("--netlist", required=True, help="handed-off netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration, with its modes and limits")
    parser.add_argument("--design", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typical-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    try:
        for path in args.sdc + [args.netlist, args.config, args.design] + ([args.source] if args.source else []):
            if not pathlib.Path(path).is_file():
                raise Failure(f"no file {path}")
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        config = tomllib.loads(pathlib.Path(args.config).read_text())
        limits = {}
        includes = config.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            limits.update(tomllib.loads(pathlib.Path(include).read_text()))
        if "timing" in config:
            raise Failure(f"{args.config} has timing limits of its own, which this check does not merge")
        modes = [mode["name"] for mode in config.get("mode", [])]
        if not modes:
            raise Failure(f"{args.config} names no modes")
        design_file = json.loads(pathlib.Path(args.design).read_text())
        top = design_file["top"]
        ports = {}
        header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", pathlib.Path(args.netlist).read_text(), re.S | re.M)
        if not header:
            raise Failure(f"{args.netlist} has no module {top}")
        for kind, high, low, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
            for name in names.split(","):
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
                for bit in bits:
                    ports[name.strip() if bit is None else f"{name.strip()}[{bit}]"] = kind
        design = {
            "ports": ports,
            "macros": set(design_file["macros"]),
            "clock_ports": [clock["port"] for clock in design_file["clocks"]],
            "resets": [design_file["reset"]["port"]] + [reset["port"] for reset in design_file.get("more_resets", [])],
        }

        # FILES AND PARASITICS
        files = {}
        for path in args.sdc:
            session = session_of(path)
            if session in files:
                raise Failure(f"{path} and {files[session]} are both for {'/'.join(session)}")
            files[session] = path
        wanted = [(mode, role) for mode in modes for role in ROLES]
        if args.only:
            wanted = [tuple(args.only.split("/"))]
        for mode, role in wanted:
            if (mode, role) not in files:
                raise Failure(f"no constraints for mode {mode} at the {role} corner among {' '.join(args.sdc)}")
        spefs = dict(item.split("=", 1) for item in args.spef)
        if args.source:
            for mode, role in wanted:
                if not pathlib.Path(spefs.get(role, "")).is_file():
                    raise Failure(f"no parasitics for the {role} corner, so the source constraints cannot be compared")

        # SESSIONS
        # Each standalone file is read, and timed against the source constraints when those are given.
        libs = {"slow": args.slow_libs, "typical": args.typical_libs, "fast": args.fast_libs}
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for mode, role in wanted:
                spef = spefs.get(role) if args.source else None
                jobs[(mode, role, "standalone")] = pool.submit(
                    read_session, files[(mode, role)], mode, role, libs[role], args.netlist, top, work,
                    f"{mode}_{role}", spef)
                if args.source:
                    jobs[(mode, role, "source")] = pool.submit(
                        read_session, args.source, mode, role, libs[role], args.netlist, top, work,
                        f"{mode}_{role}_source", spef)
        results = {}
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except Failure as failure:
                failures.append(str(failure))

        for mode, role in wanted:
            label = f"{mode}/{role}"
            check_standalone(files[(mode, role)], failures)
            check_reasons(files[(mode, role)], failures)
            if (mode, role, "standalone") not in results:
                continue
            commands, slack = results[(mode, role, "standalone")]
            figures = check_session(label, mode, role, commands, limits, design, failures)
            if args.source and (mode, role, "source") in results:
                compare(label, results[(mode, role, "standalone")], results[(mode, role, "source")], failures)
            periods = ", ".join(f"{words[words.index('-name') + 1]} {float(words[words.index('-period') + 1]):g}"
                                for where, command, words in commands if command == "create_clock")
            timing = f"{slack['worst']['setup']:>8s} {slack['worst']['hold']:>8s}" if slack else f"{'-':>8s} {'-':>8s}"
            rows.append((label, figures, periods, timing))
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error!r}")

    print("mode/role      cell late  macro late    setup     hold  clock periods (ps)")
    for label, figures, periods, timing in rows:
        cell = figures.get("cell late")
        macro = figures.get("macro late")
        print(f"{label:13s}  {'-' if cell is None else f'{cell:.3f}':>9s}  {'-' if macro is None else f'{macro:.3f}':>10s}  "
              f"{timing}  {periods}")
    for failure in list(dict.fromkeys(failures))[:40]:
        print(f"FAIL  {failure}")
    print(f"check_views_sdc: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
