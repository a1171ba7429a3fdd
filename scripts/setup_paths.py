#!/usr/bin/env python3
"""Worst setup paths at the slow corner by class, from setup_paths.tcl's tables.

A class is a start unit and an end unit, the four lanes taken as one (the lanes seen are listed).
Every failed item prints a FAIL line and the script exits 1."""

import argparse
import csv
import math
import re
import statistics
import sys

NUMBERS = ["slack_ps", "launch_clock_ps", "capture_clock_ps", "setup_ps", "required_ps", "data_ps", "cell_ps",
           "wire_ps", "cell_share", "wire_share", "wire_cap_share", "length_um", "longest_wire_um", "hold_ps"]
COUNTS = ["depth", "buffers", "hold_cells", "cells", "lvt", "slvt", "regfile_read_cells"]
# The clock cost is "-" on paths from input ports.
OPTIONAL = ["clock_cost_ps"]
TEXTS = ["startpoint", "endpoint", "start_unit", "end_unit", "drives", "over_sram", "regfile_read"]
FIGURES = ["layout", "parasitics", "clocks", "period_ps", "setup_wns_ps", "setup_tns_ps", "failing_endpoints",
           "bound_ps", "endpoints_under_bound", "paths"]
ENDPOINT_COLUMNS = ["slack_ps", "startpoint", "endpoint", "start_unit", "end_unit"]
UNITS = {"lane0", "lane1", "lane2", "lane3", "regfile", "demapper", "combine", "coef_mem", "softbit_buf",
         "unpacker", "sequencer", "reset_sync", "port", "coef_sram", "softbit_sram", "sram", "other"}


LEGEND = """depth: cell stages after the launch (mean, range); data: launch clock pin or input port to endpoint, ps;
clock: the clock's cost to the check, launch less capture and common-path credit plus uncertainty, ps (none
from ports); wire%: the wire arcs' share of the data delay; wcap%: the wires' share of the load on the path's
nets; SLVT% and x1%: of the path's cells (x1% counts x1 and weaker); length: um of pin-to-pin wire; hop: the
longest; HB: paths with a hold cell; SRAM: paths with a wire over an SRAM; read: paths through a register-file
read port; lanes: the lanes at either end"""


class Failure(Exception):
    pass


def read_table(path, columns, numbers=(), counts=(), optional=()):
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            missing = [column for column in columns if column not in (reader.fieldnames or [])]
            if missing:
                raise Failure(f"{path} lacks the columns {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Failure(f"no paths in {path}")
    for number, row in enumerate(rows, 2):
        if None in row or any(row[column] is None for column in columns):
            raise Failure(f"{path} line {number} does not have the header's columns")
        try:
            for column in numbers:
                row[column] = float(row[column])
                if not math.isfinite(row[column]):
                    raise ValueError
            for column in counts:
                row[column] = int(row[column])
            for column in optional:
                row[column] = None if row[column] == "-" else float(row[column])
        except ValueError:
            raise Failure(f"{path} line {number}: {column} is '{row[column]}', not a number")
        for column in ("start_unit", "end_unit"):
            if row[column] not in UNITS:
                raise Failure(f"{path} line {number}: {column} is '{row[column]}', no unit")
    return rows


def read_figures(path):
    figures = {}
    try:
        with open(path) as lines:
            for line in lines:
                key, _, value = line.rstrip("\n").partition(" ")
                if key:
                    figures[key] = value
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    try:
        for key in ("period_ps", "setup_wns_ps", "setup_tns_ps", "bound_ps"):
            figures[key] = float(figures[key])
        for key in ("failing_endpoints", "endpoints_under_bound", "paths"):
            figures[key] = int(figures[key])
    except ValueError:
        raise Failure(f"{path}: {key} is '{figures[key]}', not a number")
    return figures


def fold(unit):
    return "lane" if re.fullmatch(r"lane\d", unit) else unit


def lane_of(unit):
    match = re.fullmatch(r"lane(\d)", unit)
    return match.group(1) if match else None


def class_of(row):
    return f"{fold(row['start_unit'])} -> {fold(row['end_unit'])}"


def register_of(pin):
    """The register group of a start or end pin: its instance less bus indices and the synthesis
    suffix, the lanes taken as one, or the port's name less its index."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"^g_lane\[\d+\]\.u_lane\.", "lane.", name)
    name = re.sub(r"^u_", "", name)
    return re.sub(r"\[\d+\]", "", name)


def grouped(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    return sorted(groups.items(), key=lambda item: (min(row["slack_ps"] for row in item[1]), item[0]))


def mean(rows, key):
    return statistics.fmean(row[key] for row in rows)


def lanes(rows):
    seen = sorted({lane for row in rows for lane in (lane_of(row["start_unit"]), lane_of(row["end_unit"])) if lane})
    return ",".join(seen) if seen else "-"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def drive_counts(rows):
    counts = {}
    for row in rows:
        if row["drives"] == "-":
            continue
        for item in row["drives"].split(","):
            drive, _, number = item.partition("=")
            counts[drive] = counts.get(drive, 0) + int(number)
    return counts


def drive_key(drive):
    # xp33 < xp5 < xp67 < x1 < x2 ... < x5p33 ...
    value = drive[1:]
    if value.startswith("p"):
        return float("0." + value[1:])
    return float(value.replace("p", "."))


def clock_cost(rows):
    costs = [row["clock_cost_ps"] for row in rows if row["clock_cost_ps"] is not None]
    return f"{statistics.fmean(costs):.1f}" if costs else "-"


def path_table(title, groups):
    width = max(34, len(title), *(len(label) for label, _ in groups))
    print(f"{title:{width}} {'paths':>5} {'worst':>7} {'median':>7} {'depth':>9} {'data':>6} {'clock':>5} {'wire%':>5} "
          f"{'wcap%':>5} {'SLVT%':>5} {'x1%':>4} {'length':>6} {'hop':>5} {'HB':>3} {'SRAM':>4} {'read':>4}  lanes")
    for label, rows in groups:
        cells = sum(row["cells"] for row in rows)
        x1 = sum(number for drive, number in drive_counts(rows).items() if drive in ("xp33", "xp5", "xp67", "x1"))
        depths = [row["depth"] for row in rows]
        print(f"{label:{width}} {len(rows):5d} {min(row['slack_ps'] for row in rows):7.1f} "
              f"{statistics.median(row['slack_ps'] for row in rows):7.1f} "
              f"{statistics.fmean(depths):4.1f} {min(depths):2d}-{max(depths):<2d} {mean(rows, 'data_ps'):6.1f} "
              f"{clock_cost(rows):>5} "
              f"{100 * mean(rows, 'wire_share'):5.1f} {100 * mean(rows, 'wire_cap_share'):5.1f} "
              f"{share(sum(row['slvt'] for row in rows), cells):5.1f} {share(x1, cells):4.0f} "
              f"{mean(rows, 'length_um'):6.1f} {max(row['longest_wire_um'] for row in rows):5.1f} "
              f"{sum(1 for row in rows if row['hold_cells']):3d} "
              f"{sum(1 for row in rows if row['over_sram'] != '-'):4d} "
              f"{sum(1 for row in rows if row['regfile_read'] != '-'):4d}  {lanes(rows)}")


def endpoint_table(rows, bound):
    limits = [0, 25, 50, bound]
    print(f"{'class (every endpoint)':34} " + " ".join(f"{'<' + format(limit, 'g'):>6}" for limit in limits)
          + f" {'worst':>7}")
    for label, group in grouped(rows, class_of):
        print(f"{label:34} " + " ".join(f"{sum(1 for row in group if row['slack_ps'] < limit):6d}" for limit in limits)
              + f" {min(row['slack_ps'] for row in group):7.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="setup_paths.tsv")
    parser.add_argument("--figures", required=True, help="setup_paths.figures")
    parser.add_argument("--structures", help="structures.tsv")
    parser.add_argument("--endpoints", help="endpoints.tsv")
    parser.add_argument("--samples", type=int, default=3, help="worst paths shown for each class")
    args = parser.parse_args()

    columns = NUMBERS + COUNTS + OPTIONAL + TEXTS
    paths = read_table(args.paths, columns, NUMBERS, COUNTS, OPTIONAL)
    figures = read_figures(args.figures)
    if figures["paths"] != len(paths):
        raise Failure(f"{args.paths} holds {len(paths)} paths, its figures {figures['paths']}")
    endpoints = None
    if args.endpoints:
        try:
            endpoints = read_table(args.endpoints, ENDPOINT_COLUMNS, ["slack_ps"])
        except Failure as failure:
            # No endpoint under the bound is an empty table, and a fair one.
            if not str(failure).startswith("no paths") or figures["endpoints_under_bound"]:
                raise
            endpoints = []
        if len(endpoints) != figures["endpoints_under_bound"]:
            raise Failure(f"{args.endpoints} holds {len(endpoints)} endpoints, its figures "
                          f"{figures['endpoints_under_bound']}")
        failing = sum(1 for row in endpoints if row["slack_ps"] < 0)
        if failing != figures["failing_endpoints"]:
            raise Failure(f"{args.endpoints} holds {failing} failing endpoints, its figures "
                          f"{figures['failing_endpoints']}")
    for row in paths:
        if abs(row["cell_ps"] + row["wire_ps"] - row["data_ps"]) > 0.2:
            raise Failure(f"the path to {row['endpoint']} has cell and wire delays that do not add up to its data delay")

    print(f"setup at SS on {figures['layout']}: {figures['parasitics']} parasitics, {figures['clocks']} clock, "
          f"period {figures['period_ps']:g} ps")
    print(f"failing endpoints {figures['failing_endpoints']}, TNS {figures['setup_tns_ps']:.1f} ps, "
          f"WNS {figures['setup_wns_ps']:.1f} ps (whole design)")
    if endpoints is not None:
        failing_rows = [row for row in endpoints if row["slack_ps"] < 0]
        classes = grouped(failing_rows, class_of)
        print("failing endpoints by class: "
              + (", ".join(f"{label} {len(rows)}" for label, rows in classes) if classes else "none"))
        print(f"endpoints under {figures['bound_ps']:g} ps: {len(endpoints)}")
    print()

    worst = paths
    print(f"The worst {len(worst)} paths, one an endpoint, slack {worst[0]['slack_ps']:.1f} to "
          f"{worst[-1]['slack_ps']:.1f} ps.")
    print(LEGEND)
    path_table("class", grouped(worst, class_of))
    print()
    path_table("floorplan crossing", grouped(worst, lambda row: (
        ("over SRAM" if row["over_sram"] != "-" else "clear of the SRAMs") + ", "
        + ("regfile read" if row["regfile_read"] != "-" else "no regfile read"))))
    print()

    path_table("start and end register", grouped(worst, lambda row: (
        f"{register_of(row['startpoint'])} -> {register_of(row['endpoint'])}")))
    print()

    cells = sum(row["cells"] for row in worst)
    lvt = sum(row["lvt"] for row in worst)
    slvt = sum(row["slvt"] for row in worst)
    drives = drive_counts(worst)
    holding = [row for row in worst if row["hold_cells"]]
    print(f"Cells on the worst {len(worst)} paths: {cells}, LVT {lvt} ({share(lvt, cells):.1f}%), "
          f"SLVT {slvt} ({share(slvt, cells):.1f}%), buffers and inverters {sum(row['buffers'] for row in worst)}, "
          f"hold cells {sum(row['hold_cells'] for row in worst)} on {len(holding)} paths"
          + (f" ({mean(holding, 'hold_ps'):.1f} ps a path)" if holding else ""))
    print("drives: " + ", ".join(f"{drive} {number} ({share(number, cells):.0f}%)"
                                 for drive, number in sorted(drives.items(), key=lambda item: drive_key(item[0]))))
    print(f"delay: cell {sum(row['cell_ps'] for row in worst):.0f} ps, wire {sum(row['wire_ps'] for row in worst):.0f}"
          f" ps ({share(sum(row['wire_ps'] for row in worst), sum(row['data_ps'] for row in worst)):.1f}% wire)")
    print()

    if endpoints:
        endpoint_table(endpoints, figures["bound_ps"])
        print()

    if args.structures:
        structures = read_table(args.structures, ["structure"] + columns, NUMBERS, COUNTS, OPTIONAL)
        path_table("structure (its worst paths)", grouped(structures, lambda row: row["structure"]))
        print()

    print(f"{'class':26} {'slack':>6} {'depth':>5} {'wire%':>5} {'SLVT':>4} {'length':>6}  endpoint <- startpoint")
    for label, rows in grouped(worst, class_of):
        for row in rows[:args.samples]:
            print(f"{label:26} {row['slack_ps']:6.1f} {row['depth']:5d} {100 * row['wire_share']:5.1f} "
                  f"{row['slvt']:2d}/{row['cells']:<2d} {row['length_um']:6.1f}  {row['endpoint']} <- {row['startpoint']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL setup-paths: {failure}")
        sys.exit(1)
