#!/usr/bin/env python3
"""One-site gaps between logic cells at a row's open edge in a placed DEF, fillers taken as free"""

import argparse
import collections
import re
import sys

SITE = 54
ROW = 270


def fail(message):
    print(f"FAIL edge-gaps: {message}")
    sys.exit(1)


def widths(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path} cannot be read ({error.strerror})")
        for name, width in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY", text, re.M | re.S):
            sizes[name] = round(float(width) * 1000)
    if not sizes:
        fail(f"no sized macros in {' '.join(paths)}")
    return sizes


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEFs")
parser.add_argument("--out", help="table of the gaps")
parser.add_argument("--max-causes", type=int, help="fail on more GATE.S.1 causes than this")
options = parser.parse_args()

sizes = widths(options.lef)
try:
    text = open(options.def_file).read()
except OSError as error:
    fail(f"{options.def_file} cannot be read ({error.strerror})")
if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
    fail(f"{options.def_file} is not in units of 1000 a micron")

rows = collections.defaultdict(list)
for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    if int(step) != SITE:
        fail(f"a row of {options.def_file} steps {step}, not one site of {SITE}")
    rows[int(y)].append((int(x), int(x) + SITE * int(count), orient))
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not rows or not section:
    fail(f"{options.def_file} has no rows or no components")

# Cells of each row piece, fillers left out
pieces = collections.defaultdict(list)
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     section.group(2), re.M):
    x, y = int(x), int(y)
    if "_ASAP7_75t_" not in master or master.startswith("FILLER"):
        continue
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    for left, right, orient in rows.get(y, []):
        if left <= x < right:
            pieces[(y, left, orient)].append((x, x + sizes[master], name, master))
            break
    else:
        fail(f"{name} at ({x / 1000:.3f}, {y / 1000:.3f}) lies in no row")


def covered(y, x):
    return any(left <= x < right for left, right, _ in rows.get(y, []))


# The logic cells' gates reach 0.5 nm past the fillers' and taps' at the cell's top as drawn,
# which lies above an N row and below an FS row. Only where that edge is open does a one-site
# filler leave the 88 nm gate gap that GATE.S.1 marks (run record Release 1.6).
found = []
for (y, _, orient), cells in sorted(pieces.items()):
    cells.sort()
    for west, east in zip(cells, cells[1:]):
        if east[0] - west[1] != SITE or west[3].startswith("TAPCELL") or east[3].startswith("TAPCELL"):
            continue
        middle = west[1] + SITE // 2
        edges = [edge for edge, beyond in (("top", y + ROW), ("bottom", y - ROW)) if not covered(beyond, middle)]
        if not edges:
            continue
        drawn_top = "top" if orient in ("N", "FN") else "bottom"
        found.append((west[2], east[2], west[1], y, orient, edges, drawn_top in edges))

lines = [f"{'west':44} {'east':44} {'x_um':>9} {'y_um':>8} row open   cause"]
for west, east, x, y, orient, edges, cause in found:
    lines.append(f"{west:44} {east:44} {x / 1000:9.3f} {y / 1000:8.3f} {orient:3} {','.join(edges):6} "
                 f"{'yes' if cause else 'no'}")
if options.out:
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
causes = [gap for gap in found if gap[6]]
for west, east, x, y, orient, edges, _ in causes:
    print(f"cause {west} and {east} at ({x / 1000:.3f}, {y / 1000:.3f}), {orient} row open at the {' and '.join(edges)}")
print(f"FIGURE edge_gaps {len(found)}")
print(f"FIGURE edge_gap_causes {len(causes)}")
print(f"edge-gaps: {len(found)} one-site gaps between logic cells at a row's open edge in {options.def_file}, "
      f"{len(causes)} at the cells' drawn top")
if options.max_causes is not None and len(causes) > options.max_causes:
    fail(f"{len(causes)} one-site gaps are GATE.S.1 causes, more than {options.max_causes}")
