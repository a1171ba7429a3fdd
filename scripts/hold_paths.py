#!/usr/bin/env python3
"""Hold slack before repair of the padded paths, by class, from hold_paths.tcl's tables."""

import argparse
import csv
import re
import statistics
import sys

CLASSES = ["scan", "data", "logic", "sram", "mixed"]


def read(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        for key in ("slack_ps", "skew_ps", "derate_ps", "crpr_ps", "hold_time_ps", "uncertainty_ps", "data_ps"):
            row[key] = float(row[key])
    return rows


def mean(rows, key):
    return statistics.fmean(row[key] for row in rows) if rows else float("nan")


def share(rows, test):
    return 100 * sum(1 for row in rows if test(row)) / len(rows) if rows else float("nan")


STAGES = ["none", "trunk", "upper tree", "tree leaf", "gate's tree"]


def stage_of(name):
    """Where in the clock network a buffer sits, from the names that the tree builder gives."""
    if name == "-":
        return "none"
    if re.search(r"__\d+_$", name):
        return "gate's tree"
    if name.startswith("clock_trunk") or name == "clkbuf_0_clk":
        return "trunk"
    if name.startswith("clkbuf_leaf"):
        return "tree leaf"
    return "upper tree"


def gated(row):
    return row["launch_gate"] != "-" or row["capture_gate"] != "-"


def summary(title, groups, margin):
    print(f"{title:10} {'paths':>6} {'slack':>7} {'<margin':>7} {'data':>6} {'skew':>6} {'derate':>6} "
          f"{'hold':>6} {'uncert':>6} {'gated%':>6} {'port%':>6}")
    for label, rows in groups:
        print(f"{label:10} {len(rows):6d} {mean(rows, 'slack_ps'):7.1f} "
              f"{share(rows, lambda row: row['slack_ps'] < margin):6.0f}% {mean(rows, 'data_ps'):6.1f} "
              f"{mean(rows, 'skew_ps'):6.1f} {mean(rows, 'derate_ps'):6.1f} {mean(rows, 'hold_time_ps'):6.1f} "
              f"{mean(rows, 'uncertainty_ps'):6.1f} {share(rows, gated):5.0f}% "
              f"{share(rows, lambda row: row['launch_net'] == 'port'):5.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--links")
    parser.add_argument("--samples", type=int, default=5)
    parser.add_argument("--margin", type=float, default=10.0, help="the repair's hold margin in ps")
    args = parser.parse_args()

    paths = read(args.paths)
    if not paths:
        print(f"FAIL no paths in {args.paths}")
        return 1
    print("Means in ps at the fast corner before repair. skew: capture minus launch clock arrival, both early;"
          " derate: the late capture clock's extra delay less the common-path credit.")
    summary("class", [(label, [row for row in paths if row["class"] == label]) for label in CLASSES], args.margin)

    print()
    print("Hold-repair cells by the worst path through each chain before repair")
    print(f"{'launch':9} {'endpoint':9} {'chains':>6} {'cells':>6} {'slack':>7} {'derate':>6} {'hold':>6}")
    groups = {}
    for row in paths:
        launch = "port" if row["launch_net"] == "port" else "register"
        pin = re.sub(r"\[\d+\]$", "", row["endpoint"].rsplit("/", 1)[-1])
        ending = "SRAM" if "u_macro/" in row["endpoint"] else pin
        groups.setdefault((launch, ending), []).append(row)
    for (launch, ending), rows in sorted(groups.items(), key=lambda item: -sum(int(row["chain_cells"]) for row in item[1])):
        print(f"{launch:9} {ending:9} {len(rows):6d} {sum(int(row['chain_cells']) for row in rows):6d} "
              f"{mean(rows, 'slack_ps'):7.1f} {mean(rows, 'derate_ps'):6.1f} {mean(rows, 'hold_time_ps'):6.1f}")

    print()
    print(f"{'class':6} {'slack':>6} {'data':>6} {'skew':>6} {'derate':>6} {'hold':>5}  endpoint | launch net, gate |"
          f" capture net, gate | shared stage")
    for label in CLASSES:
        rows = [row for row in paths if row["class"] == label]
        picked = [rows[index * len(rows) // args.samples] for index in range(min(args.samples, len(rows)))]
        for row in picked:
            print(f"{label:6} {row['slack_ps']:6.1f} {row['data_ps']:6.1f} {row['skew_ps']:6.1f} "
                  f"{row['derate_ps']:6.1f} {row['hold_time_ps']:5.1f}  {row['endpoint']} | {row['launch_net']}, "
                  f"{row['launch_gate']} | {row['capture_net']}, {row['capture_gate']} | {row['shared_stage']}")

    if args.links:
        links = read(args.links)
        padded = {row["endpoint"] for row in paths if row["class"] in ("scan", "mixed")}
        print()
        summary("scan link", [("padded", [row for row in links if row["endpoint"] in padded]),
                              ("unpadded", [row for row in links if row["endpoint"] not in padded])], args.margin)
        print(f"{'scan link':10} {'paths':>6} {'same gate':>9} {'one gated':>9} {'ungated':>8}")
        for label, rows in (("padded", [row for row in links if row["endpoint"] in padded]),
                            ("unpadded", [row for row in links if row["endpoint"] not in padded])):
            same = sum(1 for row in rows if row["launch_gate"] == row["capture_gate"] != "-")
            some = sum(1 for row in rows if gated(row)) - same
            print(f"{label:10} {len(rows):6d} {same:9d} {some:9d} {len(rows) - same - some:8d}")
        print()
        print("Scan links by the deepest clock stage that launch and capture share")
        print(f"{'scan link':10} {'shared':12} {'paths':>6} {'slack':>7} {'derate':>6}")
        for label, rows in (("padded", [row for row in links if row["endpoint"] in padded]),
                            ("unpadded", [row for row in links if row["endpoint"] not in padded])):
            for stage in STAGES:
                picked = [row for row in rows if stage_of(row["shared_stage"]) == stage]
                if picked:
                    print(f"{label:10} {stage:12} {len(picked):6d} {mean(picked, 'slack_ps'):7.1f} "
                          f"{mean(picked, 'derate_ps'):6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
