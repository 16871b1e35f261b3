#!/usr/bin/env python3
import argparse
import re
import sys


# NETS SECTION
def net_entries(path):
    """The NETS section of a DEF as a list of (name, text) and the text before and after it."""
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"splice_nets.py: no NETS section in {path}")
    entries = []
    for entry in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", match.group(1), re.M | re.S):
        entries.append((entry.group(1), entry.group(0)))
    return text[: match.start(1)], entries, text[match.end(1):]


def connections(entry):
    return " ".join(entry.split("+ ROUTED")[0].split()).rstrip(" ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = set()
    for path in args.nets:
        names.update(open(path).read().split())
    head, placed, tail = net_entries(args.placed)
    _, routed, _ = net_entries(args.routed)
    routed = dict(routed)

    missing = sorted(names - routed.keys())
    if missing:
        sys.exit(f"splice_nets.py: {len(missing)} changed nets are not in {args.routed}: {' '.join(missing[:5])}")
    spliced = []
    count = 0
    for name, entry in placed:
        if name in names:
            if connections(entry) != connections(routed[name]):
                sys.exit(f"splice_nets.py: {name} connects other pins in {args.routed}")
            if "+ ROUTED" not in routed[name]:
                sys.exit(f"splice_nets.py: {name} is not routed in {args.routed}")
            entry = routed[name]
            count += 1
        spliced.append(entry)
    if count != len(names):
        sys.exit(f"splice_nets.py: {len(names) - count} changed nets are not in {args.placed}")

    with open(args.out, "w") as out:
        out.write(head + "\n".join(spliced) + "\n" + tail)
    print(f"splice_nets.py: wiring of {count} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
