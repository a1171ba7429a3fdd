#!/usr/bin/env python3
"""Markers of a trial route by place: along each SRAM's pin edge, in the west column and elsewhere."""

import argparse
import re
import sys

BBOX = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*on Layer (\S+)")


def fail(message):
    print(f"FAIL trial-markers: {message}")
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def srams(def_path, sizes):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{def_path} has no UNITS line")
    scale = int(units.group(1))
    found = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        left, bottom = int(x) / scale, int(y) / scale
        # The kit's SRAMs have their pins on the west edge as drawn, so a mirrored one faces east
        side = "east" if orient in ("FN", "S") else "west"
        found.append({"name": name, "master": master, "box": (left, bottom, left + width, bottom + height),
                      "side": side})
    if not found:
        fail(f"no SRAM of {sorted(sizes)} placed in {def_path}")
    return found


def markers(report):
    text = open(report).read()
    count = len(re.findall(r"^\s*violation type:", text, re.M))
    boxes = [(float(a), float(b), float(c), float(d), layer) for a, b, c, d, layer in BBOX.findall(text)]
    if len(boxes) != count:
        fail(f"{report}: {count} violations but {len(boxes)} boxes parsed")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the SRAM masters' LEF files")
    parser.add_argument("--drc", required=True, help="the router's marker report")
    parser.add_argument("--band", type=float, default=7.0, help="width of the strip along a pin edge, um")
    arguments = parser.parse_args()

    placed = srams(arguments.def_path, macro_sizes(arguments.lef))
    boxes = markers(arguments.drc)
    west = [sram for sram in placed if sram["side"] == "east"]
    column_right = max(sram["box"][2] for sram in west) + arguments.band if west else 0.0
    column_top = max(sram["box"][3] for sram in west) if west else 0.0

    print(f"trial-markers: {len(boxes)} markers in {arguments.drc}")
    counted = set()
    for sram in sorted(placed, key=lambda entry: entry["box"][0]):
        left, bottom, right, top = sram["box"]
        if sram["side"] == "east":
            strip = (right, bottom, right + arguments.band, top)
        else:
            strip = (left - arguments.band, bottom, left, top)
        inside = [index for index, box in enumerate(boxes)
                  if strip[0] <= (box[0] + box[2]) / 2 <= strip[2] and strip[1] <= (box[1] + box[3]) / 2 <= strip[3]]
        counted.update(inside)
        print(f"trial-markers: {sram['name']} ({sram['master']}, pins {sram['side']}) "
              f"{len(inside)} within {arguments.band:g} um of its pin edge")
    column = [index for index, box in enumerate(boxes)
              if (box[0] + box[2]) / 2 <= column_right and (box[1] + box[3]) / 2 <= column_top]
    print(f"trial-markers: west column (x up to {column_right:.1f} um, y up to {column_top:.1f} um) {len(column)}, "
          f"elsewhere {len(boxes) - len(column)}")


if __name__ == "__main__":
    main()
