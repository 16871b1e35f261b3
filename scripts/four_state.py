#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_models  # noqa: E402

TOP = "four_state_tb"
SIM_TIMEOUT = 900


class Failure(Exception):
    pass


def patched_copy(design, patch_path, out_dir):
    root = out_dir / "patched"
    if root.exists():
        shutil.rmtree(root)
    for name in design["files"]:
        target = root / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, target)
    with open(patch_path) as patch:
        result = subprocess.run(["patch", "-d", str(root), "-p1", "--forward", "--batch"], stdin=patch,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{patch_path} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return root


def run(label, template, files, out_dir):
    list_path = out_dir / f"{label}.f"
    list_path.write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(template.format(files=list_path, top=TOP))
    log_path = out_dir / f"{label}.log"
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: the simulation ran past {SIM_TIMEOUT} s")
    except FileNotFoundError:
        raise Failure(f"{label}: no simulator {command[0]}")
    seconds = time.monotonic() - started

    text = log_path.read_text()
    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "FAIL")):
            print(f"  {label}: {line}")
    summary = re.search(r"^checked (\d+) clk and (\d+) reg_clk cycles; (\d+) events, (\d+) verdicts, "
                        r"(\d+) requests, (\d+) acknowledges$", text, flags=re.M)
    digest = re.search(r"^digest ([0-9a-fx]{8})$", text, flags=re.M)
    passed = re.search(r"^FOUR-STATE PASS$", text, flags=re.M) is not None
    if "FOUR-STATE FAIL" in text or (summary and not passed):
        raise Failure(f"{label}: the bench failed, see {log_path}")
    if result.returncode != 0:
        raise Failure(f"{label}: the simulation exited with {result.returncode}, see {log_path}")
    if not (summary and digest and passed):
        raise Failure(f"{label}: no result in {log_path}")
    core, register, events, verdicts, requests, acknowledges = map(int, summary.groups())
    if events == 0 or requests == 0:
        raise Failure(f"{label}: no traffic was offered")
    print(f"{label}: PASS, {core} clk and {register} reg_clk cycles checked, {events} events and {verdicts} "
          f"verdicts, {requests} requests and {acknowledges} acknowledges, digest {digest.group(1)}, "
          f"{seconds:.0f} s")
    return digest.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tests/four_state/four_state_tb.sv")
    parser.add_argument("--simulator", required=True,
                        help="simulator command for RTL, with {files} for a file list and {top} for the top module")
    parser.add_argument("--gate-simulator", help="the same for a netlist with the kit's cell models")
    parser.add_argument("--netlist", help="synthesized netlist to run as well")
    parser.add_argument("--patch", help="runs a copy of the RTL with this patch applied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        models = scan_models.cell_library(out_dir / "models")
        memories = scan_models.macro_library(out_dir / "models")
        sources = [pathlib.Path(name) for name in design["files"]]
        if args.patch:
            root = patched_copy(design, args.patch, out_dir)
            sources = [root / name for name in design["files"]]
        rtl_digest = run("rtl", args.simulator, [*sources, memories, *models, args.bench], out_dir)

        if args.netlist:
            if not args.gate_simulator:
                raise Failure("a netlist run needs --gate-simulator")
            if not pathlib.Path(args.netlist).is_file():
                raise Failure(f"no netlist {args.netlist}")
            netlist_digest = run("netlist", args.gate_simulator, [args.netlist, memories, *models, args.bench],
                                 out_dir)
            if netlist_digest != rtl_digest:
                failures.append(f"the netlist gave digest {netlist_digest} against the RTL's {rtl_digest}")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError) as error:
        failures.append(f"cannot run: {error!r}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"four_state: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
