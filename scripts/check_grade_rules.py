#!/usr/bin/env python3
import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

# Long-life grade, from the specification's timing and power budgets. Derates are judged at the slow corner,
# transition limits at every corner.
CELL_LATE_MIN = 1.11
MACRO_LATE_MIN = 1.16
CLOCK_TRANSITION_MAX_NS = 0.060

DERATE_FLAGS = {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-rise", "-fall", "-clock", "-data"}
EDGES = [(transition, path) for transition in ("rise", "fall") for path in ("clock", "data")]


class Failure(Exception):
    pass


# SIGN-OFF FILES
def read_vars(script_path):
    text = script_path.read_text()
    match = re.search(r"^set ::so::vars \[list (.*)\]$", text, flags=re.M)
    if not match:
        raise Failure(f"{script_path}: no variable list")
    words = re.findall(r'"([^"]*)"', match.group(1))
    values = dict(zip(words[0::2], words[1::2]))
    sdc = re.search(r"^set ::so::sdc \[list (.*)\]$", text, flags=re.M)
    values["sdc"] = re.findall(r'"([^"]*)"', sdc.group(1)) if sdc else []
    return values


def read_constraints(tsv_path):
    rows = []
    ended = False
    for number, line in enumerate(open(tsv_path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "sdc":
            if len(fields) < 2:
                raise Failure(f"{tsv_path}:{number}: an sdc row with no command")
            rows.append((number, fields[1], [field for field in fields[2:] if field != ""]))
    if not ended:
        raise Failure(f"{tsv_path}: no end row, the file is cut short")
    return rows


# DERATES
def parse_derate(where, words):
    flags = set()
    value = None
    objects = []
    for word in words:
        if word in DERATE_FLAGS:
            flags.add(word)
        elif value is None:
            try:
                value = float(word)
            except ValueError:
                raise Failure(f"{where}: cannot read set_timing_derate {' '.join(words)}")
        else:
            objects.append(word)
    if value is None or len(objects) > 1:
        raise Failure(f"{where}: cannot read set_timing_derate {' '.join(words)}")
    kinds = {flag[1:] for flag in flags & {"-cell_delay", "-net_delay", "-cell_check"}}
    if not kinds:
        kinds = {"cell_delay", "net_delay", "cell_check"}
    senses = {flag[1:] for flag in flags & {"-early", "-late"}} or {"early", "late"}
    transitions = {flag[1:] for flag in flags & {"-rise", "-fall"}} or {"rise", "fall"}
    paths = {flag[1:] for flag in flags & {"-clock", "-data"}} or {"clock", "data"}
    scope = ("design", "")
    if objects:
        match = re.fullmatch(r"(lib_cells|cells|nets):(.+)", objects[0])
        if not match:
            raise Failure(f"{where}: cannot read the object {objects[0]}")
        scope = (match.group(1), match.group(2))
    return {"kinds": kinds, "senses": senses, "transitions": transitions, "paths": paths,
            "scope": scope, "value": value}


def derate_table(derates):
    """Latest value for every scope, kind, sense and edge, as the timer applies them in order."""
    table = {}
    for derate in derates:
        for name in derate["scope"][1].split() or [""]:
            for kind in derate["kinds"]:
                for sense in derate["senses"]:
                    for transition in derate["transitions"]:
                        for path in derate["paths"]:
                            table[(derate["scope"][0], name, kind, sense, transition, path)] = derate["value"]
    return table


def effective(table, kind, sense, scopes):
    """Derate on every edge for the first scope that sets it; none where a scope leaves an edge unset."""
    values = []
    for transition, path in EDGES:
        value = None
        for scope, name in scopes:
            value = table.get((scope, name, kind, sense, transition, path))
            if value is not None:
                break
        values.append(value)
    return values


def check_derates(label, table, macros, macro_instances, failures):
    figures = {}

    def judge(name, values, bound, late):
        if any(value is None for value in values):
            failures.append(f"{label}: {name} is not set on every edge")
            figures[name] = None
            return
        worst = min(values) if late else max(values)
        figures[name] = worst
        if (late and worst < bound) or (not late and worst > bound):
            relation = "below" if late else "above"
            failures.append(f"{label}: {name} {worst:.3f} is {relation} {bound:.2f}")

    design = [("design", "")]
    judge("cell late", effective(table, "cell_delay", "late", design), CELL_LATE_MIN, True)

    macro_late = []
    for macro in macros:
        scopes = [("lib_cells", f"{macro}/{macro}")] + design
        macro_late += effective(table, "cell_delay", "late", scopes)
    judge("macro late", macro_late, MACRO_LATE_MIN, True)

    # Narrower scopes may only tighten.
    for (scope, name, kind, sense, _, _), value in table.items():
        if scope == "design":
            continue
        if kind == "cell_delay":
            is_macro = (scope == "lib_cells" and name.split("/")[-1] in macros) or \
                       (scope == "cells" and name in macro_instances)
            if sense == "late" and value < (MACRO_LATE_MIN if is_macro else CELL_LATE_MIN):
                failures.append(f"{label}: {scope} {name} has a late cell derate of {value:.3f}")
    return figures


# TRANSITIONS
def check_transitions(label, rows, clocks, scale, failures):
    data_limit = None
    clock_limits = {}
    for number, command, words in rows:
        if command != "set_max_transition":
            continue
        where = f"{label} row {number}"
        flags = [word for word in words if word.startswith("-")]
        rest = [word for word in words if not word.startswith("-")]
        if len(rest) != 2 or any(flag not in ("-clock_path", "-data_path", "-rise", "-fall") for flag in flags):
            raise Failure(f"{where}: cannot read set_max_transition {' '.join(words)}")
        try:
            value = float(rest[0]) / scale
        except ValueError:
            raise Failure(f"{where}: cannot read set_max_transition {' '.join(words)}")
        target = rest[1]
        if "-clock_path" in flags:
            if not target.startswith("clocks:"):
                raise Failure(f"{where}: a clock path limit on {target}")
            for clock in target[len("clocks:"):].split():
                clock_limits[clock] = min(value, clock_limits.get(clock, value))
        elif target == ":" and "-data_path" not in flags and not {"-rise", "-fall"} & set(flags):
            data_limit = value if data_limit is None else min(data_limit, value)
    for clock in clocks:
        limit = clock_limits.get(clock)
        if limit is None:
            failures.append(f"{label}: clock {clock} has no clock path transition limit")
        elif limit > CLOCK_TRANSITION_MAX_NS:
            failures.append(f"{label}: clock {clock} path transition limit {limit * 1000:.0f} ps")
    limits = [clock_limits.get(clock) for clock in clocks]
    worst_clock = None if None in limits or not limits else max(limits)
    return data_limit, worst_clock


# MAIN
def clock_periods(config_path):
    config = tomllib.loads(pathlib.Path(config_path).read_text())
    entries = list(config.get("timing", {}).get("clock", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += tomllib.loads(pathlib.Path(include).read_text()).get("timing", {}).get("clock", [])
    return config, entries


def time_scale(label, rows, mode, clock_entries):
    """Units of the file against the configuration's nanoseconds, from the clock periods."""
    periods = {}
    for number, command, words in rows:
        if command == "create_clock":
            if "-name" not in words or "-period" not in words:
                raise Failure(f"{label} row {number}: cannot read create_clock {' '.join(words)}")
            periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
    scales = set()
    for clock, period in periods.items():
        for entry in clock_entries:
            if "period_ns" in entry and mode in entry.get("modes", [mode]) and \
                    any(fnmatch.fnmatchcase(clock, name) for name in entry["name"]):
                scales.add(round(period / entry["period_ns"], 3))
                break
    if len(scales) != 1 or scales - {1.0, 1000.0}:
        raise Failure(f"{label}: cannot tell the time unit from the clock periods {periods}")
    return scales.pop(), sorted(periods)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--early", required=True, help="out folder of the early sign-off run")
    parser.add_argument("--config", required=True, help="sign-off configuration that the run read")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    failures = []
    table_rows = []
    try:
        config, clock_entries = clock_periods(args.config)
        design = json.loads(pathlib.Path(args.design).read_text())
        macros = set(design["macros"])
        modes = [mode["name"] for mode in config.get("mode", [])]
        if not modes:
            raise Failure(f"{args.config}: no modes")
        timing_dir = pathlib.Path(args.early) / "timing"
        for mode in modes:
            corners = sorted(path for path in (timing_dir / mode).glob("*") if path.is_dir())
            if not corners:
                raise Failure(f"no corners under {timing_dir / mode}")
            slow_seen = False
            for corner_dir in corners:
                label = f"{mode}/{corner_dir.name}"
                tsv = corner_dir / "sta.tsv"
                script = corner_dir / "sta.tcl"
                if not tsv.is_file() or not script.is_file():
                    raise Failure(f"{label}: no sta.tsv or sta.tcl in {corner_dir}")
                variables = read_vars(script)
                role = variables.get("SIGNOFF_ROLE")
                if variables.get("SIGNOFF_MODE") != mode or role not in ("slow", "typical", "fast"):
                    raise Failure(f"{label}: the run's variables name mode {variables.get('SIGNOFF_MODE')} "
                                  f"and role {role}")
                rows = read_constraints(tsv)
                scale, clocks = time_scale(label, rows, mode, clock_entries)
                macro_instances = set()
                for line in open(tsv):
                    if line.startswith("macro_pin\t"):
                        macro_instances.add(line.split("\t")[1].strip().rsplit("/", 1)[0])
                data_limit, clock_limit = check_transitions(label, rows, clocks, scale, failures)
                figures = {}
                if role == "slow":
                    slow_seen = True
                    derates = [parse_derate(f"{label} row {number}", words)
                               for number, command, words in rows if command == "set_timing_derate"]
                    figures = check_derates(label, derate_table(derates), macros, macro_instances, failures)
                table_rows.append((label, role, figures, data_limit, clock_limit,
                                   ", ".join(pathlib.Path(path).name for path in variables["sdc"])))
            if not slow_seen:
                failures.append(f"mode {mode} has no slow corner")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error!r}")

    def shown(value, form="{:.3f}"):
        return "-" if value is None else form.format(value)

    print("mode/corner  role     cell late  macro late  clock ps  sdc")
    for label, role, figures, data_limit, clock_limit, sdc in table_rows:
        print(f"{label:11s}  {role:7s}  {shown(figures.get('cell late')):>9s}  {shown(figures.get('macro late')):>10s}  "
              f"{shown(clock_limit and clock_limit * 1000, '{:.0f}'):>8s}  {sdc}")
    for failure in dict.fromkeys(failures):
        print(f"FAIL  {failure}")
    print(f"check_grade_rules: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
