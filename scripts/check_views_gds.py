#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_views_netlist import Failure, digest, signed_off_layout  # noqa: E402


def die_area(path):
    """The routed design's name and die in um, from the head of its DEF."""
    name = scale = die = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("DESIGN "):
                name = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Failure(f"{path}: the die is not a rectangle")
                die = numbers
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    if name is None or scale is None or die is None:
        raise Failure(f"{path}: no DESIGN, UNITS or DIEAREA ahead of the components")
    return name, [value / scale for value in die]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="handed-off GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--signoff-dir", required=True, help="output folder of the whole sign-off run")
    parser.add_argument("--black-boxes", nargs="*", default=[], help="cells that the kit gives no layout")
    args = parser.parse_args()

    failures = []
    try:
        import klayout.db as db
    except ImportError:
        print("FAIL  no klayout module in this Python")
        print("check_views_gds: FAIL")
        return 1

    try:
        files, inputs = signed_off_layout(args.config, args.signoff_dir)
        name, die = die_area(files["def"])
        if name != args.top:
            raise Failure(f"{files['def']} is of {name}, not {args.top}")

        # SIGNED-OFF FILE
        layout_gds = files.get("gds")
        if layout_gds not in inputs:
            raise Failure(f"the sign-off run in {args.signoff_dir} read no GDS")
        handed = digest(args.gds)
        print(f"hand-off GDS {args.gds}: sha256 {handed}")
        if handed != inputs[layout_gds]:
            failures.append(f"{args.gds} is not the GDS that sign-off read ({layout_gds})")

        # TOP CELL AND OUTLINE
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        print(f"top cells: {', '.join(tops)}")
        if tops != [args.top]:
            failures.append(f"the GDS has the top cells {', '.join(tops)}, not {args.top} alone")
        top = layout.cell(args.top)
        if top is None:
            raise Failure(f"the GDS has no cell {args.top}")
        # Cells without layout
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.top)
        print(f"cells without layout: {', '.join(empty) or 'none'}")
        unexpected = [name for name in empty if name not in args.black_boxes]
        if unexpected:
            failures.append(f"cells without layout that the kit should fill: {', '.join(unexpected)}")

        box = top.dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        print(f"outline of {args.top}: ({', '.join(f'{value:g}' for value in outline)}) um, "
              f"routed die ({', '.join(f'{value:g}' for value in die)}) um")
        if any(abs(found - wanted) > layout.dbu for found, wanted in zip(outline, die)):
            failures.append(f"the outline of {args.top} is ({', '.join(f'{value:g}' for value in outline)}) um, "
                            f"not the routed die ({', '.join(f'{value:g}' for value in die)}) um")
    except Failure as failure:
        failures.append(str(failure))
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        failures.append(f"cannot check: {error!r}")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_views_gds: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
