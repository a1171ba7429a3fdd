#!/usr/bin/env python3
"""Cell count of each unit in a hierarchical gate-level netlist.

Usage: unit_counts.py NETLIST TOP

A unit is a module instantiated in TOP; its count holds every kit cell below it.
Cells of TOP itself are listed as top-level logic, and SRAM macros separately.
"""
import re
import sys
from collections import Counter, defaultdict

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


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, top = sys.argv[1], sys.argv[2]
    modules = read_modules(open(netlist).read())
    if top not in modules:
        sys.exit(f"top {top} not found in {netlist}")
    memo = {}
    units = defaultdict(lambda: [0, Counter()])
    for cell in modules[top]:
        unit = re.sub(r"(\$\w+|__\w+)$", "", cell) if cell in modules else "top-level logic"
        units[unit][0] += 1
        units[unit][1].update(flatten(modules, cell, memo) if cell in modules else {cell: 1})
    total = Counter()
    print(f"{'unit':<24} {'instances':>9} {'cells':>8} {'flops':>7} {'macros':>6}")
    for unit in sorted(units):
        count, cells = units[unit]
        macros = sum(n for cell, n in cells.items() if cell.startswith("fakeram"))
        flops = sum(n for cell, n in cells.items() if cell.startswith(("DFF", "SDF")))
        print(f"{unit:<24} {count:>9} {sum(cells.values()) - macros:>8} {flops:>7} {macros:>6}")
        total.update(cells)
    macros = sum(n for cell, n in total.items() if cell.startswith("fakeram"))
    flops = sum(n for cell, n in total.items() if cell.startswith(("DFF", "SDF")))
    print(f"{'total':<24} {'':>9} {sum(total.values()) - macros:>8} {flops:>7} {macros:>6}")


if __name__ == "__main__":
    main()
