#!/usr/bin/env python3
"""Standard-cell power by class from sign-off's per-instance power table."""

import argparse
import collections
import json
import re
import sys

UNITS = [
    (r"g_lane\[", "lanes"),
    (r"u_regfile\.", "regfile"),
    (r"u_demapper\.", "demapper"),
    (r"u_combine\.", "combiner"),
    (r"u_unpacker\.", "unpacker"),
    (r"u_coef_mem\.", "coefficient memory"),
    (r"u_softbit_buf\.", "softbit buffer"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_reset_sync\.", "reset synchronizer"),
]

# Names that the layout stages give their cells
CLASSES = [
    (r"spare_", "spares"),
    (r"hold\d+$", "hold cells"),
    (r"rebuffer\d+$", "rebuffer cells"),
    (r"(input|output)\d+$", "port buffers"),
    (r"(clkbuf_|clock_trunk_|sram_clock_buffer_)", "clock tree buffers"),
]

ORDER = [f"flops, {unit}" for _, unit in UNITS] + ["clock tree buffers", "clock gates", "hold cells",
                                                   "rebuffer cells", "port buffers", "spares", "other logic"]


def classify(name, cell):
    for pattern, label in CLASSES:
        if re.match(pattern, name):
            return label
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        for pattern, unit in UNITS:
            if re.match(pattern, name):
                return f"flops, {unit}"
        raise SystemExit(f"FAIL flop {name} is in no known unit")
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, for its totals")
    parser.add_argument("--macro", default="fakeram_256x128")
    args = parser.parse_args()

    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = 0.0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise SystemExit(f"FAIL unexpected columns in {args.instances}: {header}")
        for line in table:
            name, cell, internal, switching, leakage = line.rstrip("\n").split("\t")[:5]
            if cell == args.macro:
                macros += float(internal) + float(switching) + float(leakage)
                continue
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            row = power[classify(name, cell)]
            row[0] += 1
            row[1] += float(internal) * 1e3
            row[2] += float(switching) * 1e3
            row[3] += float(leakage) * 1e3

    total = sum(sum(row[1:]) for row in power.values())
    print(f"{'class':32} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total_mw':>9} {'share':>6}")
    for label in ORDER:
        count, internal, switching, leakage = power[label]
        print(f"{label:32} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} "
              f"{internal + switching + leakage:9.3f} {100 * (internal + switching + leakage) / total:5.1f}%")
    sums = [sum(power[label][index] for label in ORDER) for index in range(4)]
    print(f"{'standard cells':32} {sums[0]:6d} {sums[1]:9.3f} {sums[2]:9.3f} {sums[3]:8.3f} {total:9.3f}")
    print(f"macros in the table: {macros * 1e3:.3f} mW")
    if args.report:
        with open(args.report) as report:
            figures = json.load(report)["figures"]
        print(f"report: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
              f"standard cells {figures['power_mw'] - figures['macro_power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
