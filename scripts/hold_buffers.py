#!/usr/bin/env python3
"""Delay and area of candidate hold buffers, from one Liberty corner and the cell LEF."""

import argparse
import gzip
import re
import sys


def table(text, arc):
    found = re.search(arc + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                      text, re.S)
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
    return slews, loads, values


def lookup(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def delay(text, arc, slew, load):
    slews, loads, values = table(text, arc)
    row, across = lookup(slews, slew)
    column, along = lookup(loads, load)
    corner = [[values[row + i][column + j] for j in (0, 1)] for i in (0, 1)]
    low = corner[0][0] + along * (corner[0][1] - corner[0][0])
    high = corner[1][0] + along * (corner[1][1] - corner[1][0])
    return low + across * (high - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slew", type=float, default=10.0, help="input slew in the library's time unit")
    parser.add_argument("--load", type=float, default=1.44, help="output load in the library's capacitance unit")
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()

    opener = gzip.open if args.liberty.endswith(".gz") else open
    with opener(args.liberty, "rt") as liberty:
        library = liberty.read()
    with open(args.lef) as lef:
        layout = lef.read()
    print(f"{'cell':22} {'area_um2':>8} {'delay':>6} {'per_um2':>7}  (rise and fall mean at {args.slew:g} ps, {args.load:g} fF)")
    for cell in args.cells:
        start = library.find(f"cell ({cell})")
        size = re.search(r"MACRO " + re.escape(cell) + r"\s.*?SIZE ([\d.]+) BY ([\d.]+)", layout, re.S)
        if start < 0 or not size:
            print(f"FAIL {cell} is not in {args.liberty} and {args.lef}")
            return 1
        text = library[start:library.find("\n  cell (", start + 1)]
        area = float(size.group(1)) * float(size.group(2))
        mean = (delay(text, "cell_rise", args.slew, args.load) + delay(text, "cell_fall", args.slew, args.load)) / 2
        print(f"{cell:22} {area:8.4f} {mean:6.1f} {mean / area:7.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
