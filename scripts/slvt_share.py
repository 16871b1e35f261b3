#!/usr/bin/env python3
import argparse
import re
import sys

# Taps, fill and decap are no logic, and macros have no flavour, so they stay out of the count.
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def components(path):
    inside = False
    count = None
    found = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                count = int(words[1])
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                found.append((words[1], words[2]))
    if count is None:
        sys.exit(f"SLVT SHARE FAIL: {path} has no COMPONENTS section")
    if len(found) != count:
        sys.exit(f"SLVT SHARE FAIL: {path} declares {count} components and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cells, which are left out")
    args = parser.parse_args()

    flavours = {"R": 0, "L": 0, "SL": 0}
    for name, master in components(args.def_file):
        if master in args.macros or LEFT_OUT.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            sys.exit(f"SLVT SHARE FAIL: {name} is a {master}, of no known flavour")
        flavours[match.group(1)] += 1

    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"SLVT SHARE FAIL: {args.def_file} has no standard cells")
    share = 100.0 * flavours["SL"] / cells
    print(f"slvt: {flavours['SL']} of {cells} cells ({share:.1f}%, limit {args.limit:g}%); "
          f"LVT {flavours['L']}, RVT {flavours['R']}")
    if share > args.limit:
        sys.exit(f"SLVT SHARE FAIL: {share:.1f}% of the cells are SLVT, over {args.limit:g}%")
    print("SLVT SHARE PASS")


if __name__ == "__main__":
    main()
