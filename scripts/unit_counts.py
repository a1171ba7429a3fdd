#!/usr/bin/env python3
"""Cell count of each unit in a hierarchical gate-level netlist.

Usage: unit_counts.py NETLIST TOP [--macros MASTER..]

A unit is a module instantiated in TOP; its count holds every kit cell below it.
Cells of TOP itself are listed as top-level logic, and SRAM macros separately. The SRAM
masters are the level's (SRAM_MASTERS) unless --macros names them.
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def read_modules(text):
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        body = body[body.index(";") + 1:]
        modules[name] = [cell for cell, _ in INSTANCE.findall(body) if cell not in KEYWORDS]
    return modules


def flatten(modules, name, memo):
    if name not in memo:
        cells = Counter()
        for cell in modules.get(name, []):
            if cell in modules:
                cells.update(flatten(modules, cell, memo))
            else:
                cells[cell] += 1
        memo[name] = cells
    return memo[name]


def fail(message):
    print(f"FAIL unit-counts: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--macros", nargs="+", default=os.environ.get("SRAM_MASTERS", "").split())
    arguments = parser.parse_args()
    netlist, top, srams = arguments.netlist, arguments.top, set(arguments.macros)
    if not srams:
        fail("no SRAM master named: give --macros or SRAM_MASTERS")
    try:
        modules = read_modules(open(netlist).read())
    except OSError as error:
        fail(f"{netlist} cannot be read ({error.strerror})")
    if top not in modules:
        fail(f"top {top} not found in {netlist}")
    memo = {}
    units = defaultdict(lambda: [0, Counter()])
    for cell in modules[top]:
        unit = re.sub(r"(\$\w+|__\w+)$", "", cell) if cell in modules else "top-level logic"
        units[unit][0] += 1
        units[unit][1].update(flatten(modules, cell, memo) if cell in modules else {cell: 1})
    total = Counter()
    for cells in (cells for _, cells in units.values()):
        total.update(cells)
    others = sorted(cell for cell in total if cell not in srams and not KIT_CELL.search(cell))
    if others:
        fail(f"{others[0]} is neither a kit cell nor an SRAM master of the level ({len(others)} such masters)")
    missing = sorted(srams - set(total))
    if missing:
        fail(f"{netlist} has no instance of {', '.join(missing)}")
    print(f"{'unit':<24} {'instances':>9} {'cells':>8} {'flops':>7} {'macros':>6}")
    for unit in sorted(units):
        count, cells = units[unit]
        macros = sum(n for cell, n in cells.items() if cell in srams)
        flops = sum(n for cell, n in cells.items() if cell.startswith(("DFF", "SDF")))
        print(f"{unit:<24} {count:>9} {sum(cells.values()) - macros:>8} {flops:>7} {macros:>6}")
    macros = sum(n for cell, n in total.items() if cell in srams)
    flops = sum(n for cell, n in total.items() if cell.startswith(("DFF", "SDF")))
    print(f"{'total':<24} {'':>9} {sum(total.values()) - macros:>8} {flops:>7} {macros:>6}")


if __name__ == "__main__":
    main()
