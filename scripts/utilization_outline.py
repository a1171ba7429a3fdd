#!/usr/bin/env python3
"""Utilization at first placement and the outline ratio of the die and core."""

import argparse
import re

from def_components import Layout, Unreadable, fail, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the wanted utilization and ratio")
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--ratio-tolerance", type=float, default=0.01)
    arguments = parser.parse_args()

    try:
        macros, sites = read_lef(arguments.lef)
        layout = Layout(arguments.layout, sites)
    except Unreadable as error:
        fail("utilization-outline", error)
    try:
        settings = dict(re.findall(r"^set ::settings\((\w+)\)\s+(\S+)", open(arguments.settings).read(), re.M))
        arguments.utilization = float(settings["utilization"])
        arguments.ratio = float(settings["aspect_ratio"])
    except (OSError, KeyError, ValueError) as error:
        fail("utilization-outline", f"no utilization and aspect ratio in {arguments.settings} ({error})")

    # Cells, taps and SRAMs over the core
    area = 0.0
    for name, master in layout.components:
        if master not in macros:
            fail("utilization-outline", f"master {master} of {name} is in no LEF")
        width, height, _ = macros[master]
        area += width * height
    left, bottom, right, top = layout.core
    utilization = area / ((right - left) * (top - bottom))
    core_ratio = (right - left) / (top - bottom)
    left, bottom, right, top = layout.die
    die_ratio = (right - left) / (top - bottom)
    die = f"{right - left:.3f} x {top - bottom:.3f} um"

    print(f"utilization {utilization:.1%} at first placement ({len(layout.components)} instances), "
          f"wanted {arguments.utilization:.0%} within {arguments.utilization_tolerance:.0%}")
    print(f"outline die {die} ({die_ratio:.3f}:1), core {core_ratio:.3f}:1, wanted {arguments.ratio:.0f}:1 "
          f"within {arguments.ratio_tolerance:.0%}")
    failed = False
    if abs(utilization - arguments.utilization) > arguments.utilization_tolerance:
        print(f"FAIL utilization-outline: utilization {utilization:.1%} is not within "
              f"{arguments.utilization_tolerance:.0%} of {arguments.utilization:.0%}")
        failed = True
    for name, ratio in (("die", die_ratio), ("core", core_ratio)):
        if abs(ratio / arguments.ratio - 1) > arguments.ratio_tolerance:
            print(f"FAIL utilization-outline: {name} ratio {ratio:.3f}:1 is off {arguments.ratio:.0f}:1 "
                  f"by more than {arguments.ratio_tolerance:.0%}")
            failed = True
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
