#!/usr/bin/env python3
# TopMetal2 lines drawn into a copy of a layout

import argparse
import sys

import klayout.db as db

# Pairs of horizontal lines: lower and upper width, gap and length in um
# The first two pairs break TM2.bR, the second with only one wide line.
# The others stand just clear of it (a wider gap, a shorter run, narrow
# lines), so a check must report exactly two pairs.
PAIRS = (
    (10.0, 10.0, 3.0, 200.0),
    (10.0, 3.0, 3.0, 200.0),
    (10.0, 10.0, 6.0, 200.0),
    (10.0, 10.0, 3.0, 40.0),
    (4.0, 4.0, 3.0, 200.0),
)


def main():
    parser = argparse.ArgumentParser(description="draw TopMetal2 line pairs into a copy of a layout")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--origin", type=float, nargs=2, default=(100.0, 100.0), metavar=("X", "Y"))
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cells()[0]
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    index = layout.layer(layer, datatype)
    unit = layout.dbu

    # Stack the pairs upwards from the origin
    x, y = arguments.origin
    for lower, upper, gap, length in PAIRS:
        top.shapes(index).insert(db.DBox(x, y, x + length, y + lower).to_itype(unit))
        top.shapes(index).insert(db.DBox(x, y + lower + gap, x + length, y + lower + gap + upper).to_itype(unit))
        print(f"tm2-bad: drew lines {lower:g} and {upper:g} um wide, {gap:g} um apart, {length:g} um long at y = {y:g} um")
        y += lower + gap + upper + 40.0

    layout.write(arguments.copy)
    print(f"tm2-bad: wrote {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
