#!/usr/bin/env python3
"""Per-endpoint hold slack of the layout tool's timer against sign-off's, on the same endpoints."""

import argparse
import csv
import re
import statistics
import sys


def signoff_slacks(path):
    """Hold slacks in ps from a sign-off sta.tsv, whose times are in ns."""
    slacks = {}
    with open(path) as table:
        for line in table:
            if line.startswith("slack\tmin\t"):
                words = line.rstrip("\n").split("\t")
                slacks[words[5]] = float(words[4]) * 1e3
    return slacks


def kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    pin = re.sub(r"\[\d+\]$", "", endpoint.rsplit("/", 1)[1])
    return {"SI": "scan input", "D": "flop D"}.get(pin, f"{pin} pin" if pin in ("ENA",) else "SRAM pin")


def spread(label, pairs):
    if not pairs:
        print(f"{label:28} {0:6d}")
        return
    differences = sorted(layout - signoff for layout, signoff in pairs)
    count = len(differences)
    print(f"{label:28} {count:6d} {statistics.fmean(differences):+7.2f} {statistics.pstdev(differences):6.2f} "
          f"{differences[0]:+8.2f} {differences[count // 100]:+7.2f} {differences[count // 2]:+7.2f} "
          f"{differences[min(count - 1, count * 99 // 100)]:+7.2f} {differences[-1]:+8.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of one mode at the fast corner")
    parser.add_argument("--layout", required=True, help="hold_endpoints.tcl's table of the same mode")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack in ps below which an endpoint is near")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff)
    with open(args.layout) as table:
        layout = {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(table, delimiter="\t")}
    common = sorted(set(signoff) & set(layout))
    if not common:
        print(f"FAIL no endpoint in both {args.signoff} and {args.layout}")
        return 1
    print(f"endpoints: sign-off {len(signoff)}, layout tool {len(layout)}, both {len(common)}")
    print(f"worst: sign-off {min(signoff.values()):.2f} ps, layout tool {min(layout.values()):.2f} ps")
    print("difference, layout tool minus sign-off, in ps (positive: the layout tool sees more slack)")
    print(f"{'endpoints':28} {'count':>6} {'mean':>7} {'sigma':>6} {'min':>8} {'1%':>7} {'median':>7} {'99%':>7} {'max':>8}")
    spread("all", [(layout[name], signoff[name]) for name in common])
    near = [name for name in common if signoff[name] < args.near]
    spread(f"sign-off slack < {args.near:g} ps", [(layout[name], signoff[name]) for name in near])
    for label in sorted({kind(name) for name in near}):
        spread(f"  {label}", [(layout[name], signoff[name]) for name in near if kind(name) == label])
    return 0


if __name__ == "__main__":
    sys.exit(main())
