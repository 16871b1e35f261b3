#!/usr/bin/env python3
import sys

import klayout.db as db


# An M3 wire 10 nm wide and an M3 square of 400 nm2 in the window that the stand-in run checks: width and area
# faults in rules that no stock cell breaks.
M3 = (30, 0)


def main():
    source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(*M3))
    shapes.insert(db.DBox(x, y, x + 0.5, y + 0.010))
    shapes.insert(db.DBox(x, y + 0.3, x + 0.02, y + 0.32))
    layout.write(target)


if __name__ == "__main__":
    main()
