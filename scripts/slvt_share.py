#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a layout."""

import argparse

from def_components import Layout, Unreadable, fail, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--limit", type=float, default=0.35)
    arguments = parser.parse_args()

    try:
        macros, sites = read_lef(arguments.lef)
        layout = Layout(arguments.layout, sites)
    except Unreadable as error:
        fail("slvt-share", error)

    # Taps, fillers and decaps are CORE WELLTAP or CORE SPACER and are left out
    cells = 0
    slvt = 0
    for name, master in layout.components:
        if master not in macros:
            fail("slvt-share", f"master {master} of {name} is in no LEF")
        if macros[master][2] != "CORE":
            continue
        cells += 1
        slvt += master.endswith("_SL")
    if cells == 0:
        fail("slvt-share", f"{arguments.layout} holds no logic cells")

    share = slvt / cells
    line = f"SLVT share {share:.1%} ({slvt} of {cells} cells), limit {arguments.limit:.0%}"
    if share > arguments.limit:
        fail("slvt-share", line)
    print(line)


if __name__ == "__main__":
    main()
