#!/usr/bin/env python3
import argparse
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
SESSION_TIMEOUT_S = 1800


class Failure(Exception):
    pass


# PORTS AND BUDGETS
def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{netlist} has no module {top}")
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = (kind, name, high, low)
            else:
                ports[name] = (kind, name, None, None)
    if not ports:
        raise Failure(f"{netlist}: module {top} declares no ports")
    return ports


def port_entries(limits_path, mode):
    limits = tomllib.loads(pathlib.Path(limits_path).read_text())
    entries = limits.get("timing", {}).get("port", [])
    if not entries:
        raise Failure(f"{limits_path} has no [[timing.port]] entries")
    return [entry for entry in entries if mode in entry.get("modes", [mode])]


def first_value(entries, port, keys):
    """The first entry that names the port and holds one of the keys binds, as sign-off reads the limits."""
    for entry in entries:
        if any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            for key in keys:
                if key in entry:
                    return key, entry[key]
    return None, None


def budgets(ports, entries):
    rows = []
    for port, (kind, *_) in ports.items():
        if kind not in ("input", "output"):
            continue
        key, value = first_value(entries, port, [f"{kind}_ns", f"{kind}_pct"])
        if key is None:
            continue
        low, high = value
        if key.endswith("_ns"):
            rows.append((port, kind, low * 1000.0, high * 1000.0, "ps"))
        else:
            rows.append((port, kind, float(low), float(high), "pct"))
    return rows


# SESSIONS
def run_session(session, environment, work):
    log = work / f"{session}.log"
    out = work / f"{session}.tsv"
    if out.exists():
        out.unlink()
    env = dict(os.environ, TIMING_SESSION=session, TIMING_OUT=str(out), TIMING_WORK=str(work), **environment)
    try:
        with open(log, "w") as channel:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(HERE / "parent_timing.tcl")], env=env,
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"the {session} session ran past {SESSION_TIMEOUT_S} s, see {log}")
    text = log.read_text()
    finished = f"parent timing: {session} session written" in text
    if status != 0 or not finished or not out.is_file():
        lines = [line for line in text.splitlines() if "rror" in line][:5] or text.splitlines()[-5:]
        raise Failure(f"the {session} session failed (exit {status}), see {log}: " + " | ".join(lines))
    return read_session(out)


def read_session(path):
    result = {"clocks": {}, "ports": {}, "held": {}, "derates": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock" and len(fields) == 7:
            result["clocks"][fields[1]] = {"period": float(fields[2]), "mean": float(fields[3])}
        elif fields[0] == "held" and len(fields) == 3:
            result["held"][fields[1]] = fields[2]
        elif fields[0] == "derate" and len(fields) == 3:
            result["derates"][fields[1]] = float(fields[2])
        elif fields[0] == "port" and len(fields) == 8:
            values = [None if field == "none" else float(field) for field in fields[4:]]
            result["ports"][fields[1]] = {"direction": fields[2], "clock": fields[3], "setup": values[0],
                                          "hold": values[1], "late": values[2], "early": values[3]}
        else:
            raise Failure(f"{path}:{number}: cannot read {line.strip()}")
    return result


# COMPARISON
def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(block, parent, tolerance, failures):
    for clock in block["clocks"]:
        if clock not in parent["clocks"]:
            failures.append(f"clock {clock} is missing at the parent")
    if not block["ports"]:
        failures.append("the routed block has no port with a budget")
    groups = {}
    for port, mine in block["ports"].items():
        theirs = parent["ports"].get(port)
        if theirs is None:
            failures.append(f"{port}: not timed at the parent")
            continue
        if mine["clock"] != theirs["clock"]:
            failures.append(f"{port}: on {mine['clock']} in the block, on {theirs['clock']} at the parent")
        for check in ("setup", "hold"):
            if mine[check] is None:
                failures.append(f"{port}: the routed block has no {check} path, so the model cannot be compared")
            elif theirs[check] is None:
                failures.append(f"{port}: no {check} check at the parent, the model has no arc for it")
            else:
                if theirs[check] < 0:
                    failures.append(f"{port}: {check} slack {theirs[check]:.1f} ps at the parent, the budget is missed")
                if theirs[check] - mine[check] > tolerance:
                    failures.append(f"{port}: the model reads {check} {theirs[check] - mine[check]:.1f} ps better "
                                    f"than the routed block")
        group = groups.setdefault((bus(port), mine["direction"]), [])
        group.append((mine, theirs))
    return groups


def worst(values, pick=min):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def shown(value):
    return "-" if value is None else f"{value:.1f}"


def table(corner, block, groups):
    clocks = ", ".join(f"{name} {clock['mean']:.1f} ps" for name, clock in block["clocks"].items())
    print(f"{corner}: mean clock arrival at the block's registers: {clocks}")
    print(f"{'ports':14s} {'dir':6s} {'setup block':>11s} {'parent':>7s} {'hold block':>10s} {'parent':>7s} "
          f"{'out late block':>14s} {'parent':>7s} {'out early block':>15s} {'parent':>7s} {'most apart':>10s}")
    for (name, direction), pairs in groups.items():
        mine = [pair[0] for pair in pairs]
        theirs = [pair[1] for pair in pairs]
        apart = []
        for one, other in pairs:
            for key in ("setup", "hold", "late", "early"):
                if one[key] is not None and other[key] is not None:
                    apart.append(other[key] - one[key])
        most = max(apart, key=abs) if apart else None
        print(f"{name:14s} {direction:6s} {shown(worst(m['setup'] for m in mine)):>11s} "
              f"{shown(worst(t['setup'] for t in theirs)):>7s} {shown(worst(m['hold'] for m in mine)):>10s} "
              f"{shown(worst(t['hold'] for t in theirs)):>7s} {shown(worst((m['late'] for m in mine), max)):>14s} "
              f"{shown(worst((t['late'] for t in theirs), max)):>7s} {shown(worst(m['early'] for m in mine)):>15s} "
              f"{shown(worst(t['early'] for t in theirs)):>7s} {shown(most):>10s}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--spef", required=True, help="hand-off parasitics of the corner")
    parser.add_argument("--sdc", required=True, help="hand-off constraints")
    parser.add_argument("--liberty", required=True, help="hand-off timing model of the corner")
    parser.add_argument("--libs", nargs="+", required=True, help="the kit's Liberty files of the corner")
    parser.add_argument("--limits", required=True, help="limits file with the port budgets, driver and load")
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which the model may read better")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    failures = []
    try:
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        for path in [args.netlist, args.spef, args.sdc, args.liberty, args.limits] + args.libs:
            if not pathlib.Path(path).is_file():
                raise Failure(f"no file {path}")

        ports = read_ports(args.netlist, args.top)
        entries = port_entries(args.limits, "func")
        rows = budgets(ports, entries)
        if not rows:
            raise Failure(f"{args.limits} gives no port of {args.top} a budget")
        (work / "budgets.tsv").write_text("".join("\t".join(str(field) for field in row) + "\n" for row in rows))
        _, driver = first_value(entries, "*", ["driver"])
        _, load = first_value(entries, "*", ["load_ff"])
        if driver is None or load is None:
            raise Failure(f"{args.limits} gives no driver or load for the ports")

        # A parent that holds the block alone, with every port wired straight through.
        declarations = []
        seen = set()
        for port, (kind, name, high, low) in ports.items():
            if name not in seen:
                seen.add(name)
                declarations.append(f"  {kind} {f'[{high}:{low}] ' if high else ''}{name};")
        names = list(dict.fromkeys(name for kind, name, high, low in ports.values()))
        connections = ",\n".join(f"    .{name}({name})" for name in names)
        parent_netlist = work / "parent.v"
        parent_netlist.write_text(f"module {args.top}_parent ({', '.join(names)});\n" + "\n".join(declarations) +
                                  f"\n\n  {args.top} u_block (\n{connections}\n  );\nendmodule\n")

        shared = {"TIMING_BUDGETS": str(work / "budgets.tsv")}
        block = run_session("block", dict(shared, TIMING_TOP=args.top, TIMING_NETLIST=args.netlist,
                                          TIMING_SPEF=args.spef, TIMING_SDC=args.sdc, TIMING_ROLE=args.corner,
                                          TIMING_LIBS=" ".join(args.libs)), work)
        parent = run_session("parent", dict(shared, TIMING_TOP=f"{args.top}_parent", TIMING_NETLIST=str(parent_netlist),
                                            TIMING_BLOCK=str(work / "block.tsv"), TIMING_DRIVER=driver,
                                            TIMING_LOAD=str(load), TIMING_LIBS=" ".join(args.libs + [args.liberty])), work)
        groups = compare(block, parent, args.tolerance, failures)
        table(args.corner, block, groups)
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        failures.append(f"cannot check: {error!r}")

    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if len(failures) > 40:
        print(f"FAIL  and {len(failures) - 40} more")
    print(f"parent_timing {args.corner}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
