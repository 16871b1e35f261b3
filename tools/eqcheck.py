#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys


def strip_scan_outputs(source, target):
    text = source.read_text()
    text = re.sub(r"^\s*scan_out,\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out;\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=.*;\n", "", text, flags=re.M)
    # The output buffers that layout puts on the ports are left driving nothing.
    text = re.sub(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
    if re.search(r"\bscan_out\b", text):
        sys.exit("eqcheck.py: scan_out is still named in the netlist copy")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    top = design["top"]
    libraries = os.environ["KIT_SLOW_LIBS"].split()

    # eqcheck refuses paths through symbolic links and inputs in its working folder.
    work = pathlib.Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    reference = [
        "gatesyn", "ref", "--top", top, "--remove-port", "scan_out",
        "-o", str(inputs / "ref.v"), "--findings", str(inputs / "findings.txt"),
    ]
    for library in libraries:
        reference += ["--lib", library]
    reference += [os.path.realpath(path) for path in design["files"]]
    subprocess.run(reference, check=True)

    strip_scan_outputs(pathlib.Path(args.netlist), inputs / "netlist.v")
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'reg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if result.returncode != 0:
        sys.exit(f"eqcheck.py: exit {result.returncode}, see {work}/eqcheck.log")


if __name__ == "__main__":
    main()
