#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib


class Failure(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signed_off_layout(config_path, signoff_dir):
    """The sign-off report, once its run is seen to have read the layout that is in the build now."""
    config = tomllib.loads(pathlib.Path(config_path).read_text())
    files = config.get("files", {})
    report_path = pathlib.Path(signoff_dir) / "report.json"
    if not report_path.is_file():
        raise Failure(f"no sign-off report in {signoff_dir}")
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    layout = files.get("def")
    if layout is None:
        raise Failure(f"{config_path} names no routed DEF under [files]")
    if layout not in inputs:
        raise Failure(f"the sign-off run in {signoff_dir} did not read {layout}")
    if digest(layout) != inputs[layout]:
        raise Failure(f"the sign-off run in {signoff_dir} read another {layout} than the one in the build")
    return files, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="handed-off netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--signoff-dir", required=True, help="output folder of the whole sign-off run")
    args = parser.parse_args()

    failures = []
    try:
        files, inputs = signed_off_layout(args.config, args.signoff_dir)
        synthesized = pathlib.Path(files["synth"]).resolve() if "synth" in files else None

        # The netlist that the gate-level simulation and the netlist comparison of the routed design read. The
        # frozen check of an ECO also reads the start layout's netlist, written under frozen/, which is not the
        # block's.
        start = (pathlib.Path(args.signoff_dir) / "frozen").resolve()
        read = {}
        for command in sorted(pathlib.Path(args.signoff_dir).rglob("*.cmd")):
            for path in re.findall(r'read_verilog\s+"([^"]+)"', command.read_text()):
                if pathlib.Path(path).resolve().parent == start:
                    continue
                if pathlib.Path(path).resolve() != synthesized:
                    read.setdefault(str(pathlib.Path(path).resolve()), []).append(
                        str(command.relative_to(args.signoff_dir)))
        if not read:
            raise Failure(f"the sign-off run in {args.signoff_dir} read no routed netlist")
        if len(read) > 1:
            raise Failure(f"the sign-off run read more than one routed netlist: {', '.join(read)}")
        (routed, commands), = read.items()
        if not pathlib.Path(routed).is_file():
            raise Failure(f"{routed}, which sign-off read, is gone")
        print(f"sign-off read {routed} in {', '.join(commands)}")

        handed = digest(args.netlist)
        signed = digest(routed)
        print(f"hand-off netlist {args.netlist}: sha256 {handed}")
        print(f"signed-off netlist: sha256 {signed}")
        if handed != signed:
            failures.append(f"{args.netlist} differs from {routed}, the netlist that sign-off simulated")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        failures.append(f"cannot check: {error!r}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_views_netlist: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
