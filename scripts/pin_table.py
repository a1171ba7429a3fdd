#!/usr/bin/env python3
"""Pin and supply-strap tables of the integration notes, from a DEF."""

import argparse
import pathlib
import re
import sys

EDGES = ("west", "north", "south", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}

# A bus gets range rows only when every run of evenly spaced bits is at least this long.
# Shorter runs come from pins rounded onto alternate tracks, and one row per pin reads better there.
SHORTEST_RUN = 4


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL pin-table: {message}")
    sys.exit(1)


def section(text, keyword):
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    if not match:
        return None, None
    return int(match.group(1)), match.group(2)


# Shapes of a pin are given relative to its placement point and turned by its orientation
def transform(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise ParseError(f"unknown orientation {orientation}")
    return turns[orientation]


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError("a statement that is not a pin")
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    pending = []
    index = 2

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise ParseError("a point that is not ( x y )")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise ParseError(f"unexpected '{token}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            (x1, y1), (x2, y2) = point(index), point(index + 4)
            index += 8
            pending.append((layer, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = point(index)
            orientation = tokens[index + 4]
            index += 5
            if not pending:
                raise ParseError("a placement with no LAYER shape before it")
            for layer, x1, y1, x2, y2 in pending:
                corners = [transform(cx, cy, orientation) for cx, cy in ((x1, y1), (x2, y2))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
        elif keyword in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "MUSTJOIN",
                         "NETEXPR", "ANTENNAPINPARTIALMETALAREA", "ANTENNAMODEL"):
            raise ParseError(f"{keyword}, which the table does not handle")
        else:
            raise ParseError(f"unknown keyword '{keyword}'")
    if pin["net"] is None or pin["direction"] is None:
        raise ParseError("no NET or no DIRECTION")
    if pending or not pin["shapes"]:
        raise ParseError("a shape that is not placed")
    return pin


def read_def(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail(f"{path} has no DESIGN line")
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        fail(f"{path} has no DIEAREA line")
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    outline = (min(x for x, _ in points), min(y for _, y in points),
               max(x for x, _ in points), max(y for _, y in points))

    count, body = section(text, "PINS")
    if body is None:
        fail(f"{path} has no PINS section")
    statements = [part.strip() for part in body.split(";") if part.strip()]
    pins = []
    for statement in statements:
        try:
            pins.append(parse_pin(statement))
        except (ParseError, IndexError, ValueError) as error:
            name = statement.split()[1] if len(statement.split()) > 1 else statement
            fail(f"cannot parse pin {name}: {error}")
    if len(pins) != count:
        fail(f"PINS declares {count} pins, {len(pins)} were parsed")
    if not pins:
        fail(f"{path} has no pins")
    return design.group(1), int(units.group(1)), outline, pins


def edge_of(pin, outline):
    left, bottom, right, top = outline
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    touching = [edge for edge, hit in (("west", x1 == left), ("north", y2 == top),
                                       ("south", y1 == bottom), ("east", x2 == right)) if hit]
    if len(touching) != 1:
        fail(f"pin {pin['name']} touches {len(touching)} die edges, not one")
    edge = touching[0]
    position = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    return edge, position


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value, units):
    return f"{value / units:.3f}"


# Runs of one bus's bits in position order, with equal steps in position and index
def runs_of(bits):
    runs = [[bits[0]]]
    for bit in bits[1:]:
        run = runs[-1]
        if len(run) == 1:
            run.append(bit)
            continue
        step = run[1]["position"] - run[0]["position"]
        order = run[1]["index"] - run[0]["index"]
        if bit["position"] - run[-1]["position"] == step and bit["index"] - run[-1]["index"] == order:
            run.append(bit)
        else:
            runs.append([bit])
    return runs


def signal_rows(entries, units):
    groups = {}
    for entry in entries:
        base, index = split_bus(entry["name"])
        key = (base, entry["layer"], entry["direction"]) if index is not None else (entry["name"],)
        groups.setdefault(key, []).append(dict(entry, base=base, index=index))

    rows = []
    for key, members in groups.items():
        members.sort(key=lambda item: item["position"])
        runs = runs_of(members) if members[0]["index"] is not None and len(members) > 1 else [[m] for m in members]
        if any(len(run) < SHORTEST_RUN for run in runs):
            runs = [[member] for member in members]
        for run in runs:
            first, last = run[0], run[-1]
            if len(run) == 1:
                label, end, pitch = first["name"], "", ""
            else:
                label = f"{first['base']}[{first['index']}:{last['index']}]"
                end = microns(last["position"], units)
                pitch = microns(run[1]["position"] - first["position"], units)
            rows.append((first["position"], [label, first["direction"], first["layer"],
                                             microns(first["position"], units), end, pitch]))
    return [row for _, row in sorted(rows, key=lambda item: item[0])]


def supply_rows(pins, units):
    rows = []
    for pin in sorted(pins, key=lambda item: item["name"]):
        straps = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            vertical = (y2 - y1) >= (x2 - x1)
            centre = (x1 + x2) / 2 if vertical else (y1 + y2) / 2
            width = (x2 - x1) if vertical else (y2 - y1)
            span = (y1, y2) if vertical else (x1, x2)
            straps.setdefault((layer, vertical, width, span), []).append(centre)
        for (layer, vertical, width, span), centres in sorted(straps.items()):
            centres.sort()
            steps = {b - a for a, b in zip(centres, centres[1:])}
            runs = [centres] if len(steps) <= 1 else [[centre] for centre in centres]
            for run in runs:
                rows.append([pin["name"], layer, "north-south" if vertical else "east-west", str(len(run)),
                             microns(width, units), microns(run[0], units),
                             microns(run[-1], units) if len(run) > 1 else "",
                             microns(run[1] - run[0], units) if len(run) > 1 else "",
                             f"{'y' if vertical else 'x'} {microns(span[0], units)} to {microns(span[1], units)}"])
    return rows


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(header), rule, *map(line, rows), rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design, units, outline, pins = read_def(args.def_file)
    supplies = [pin for pin in pins if pin["special"] or pin["use"] in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin not in supplies]
    if not signals:
        fail(f"{args.def_file} has no signal pins")
    if not supplies:
        fail(f"{args.def_file} has no supply pins")

    by_edge = {edge: [] for edge in EDGES}
    for pin in signals:
        edge, position = edge_of(pin, outline)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        by_edge[edge].append({"name": pin["name"], "position": position, "layer": "+".join(layers),
                              "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower())})

    left, bottom, right, top = outline
    parts = [
        ".. Generated by scripts/pin_table.py from the final DEF. Do not edit by hand: run make pin-table.",
        f".. Design {design}, die {microns(right - left, units)} by {microns(top - bottom, units)} um, "
        f"{len(signals)} signal pins, {len(supplies)} supply pins.",
        "",
    ]
    header = ["Pins", "Direction", "Layer", "Position (um)", "Last bit (um)", "Pitch (um)"]
    for edge in EDGES:
        if by_edge[edge]:
            parts.append(table(f"{edge.capitalize()} edge, {len(by_edge[edge])} pins", header,
                               signal_rows(by_edge[edge], units)))
    parts.append(table("Supply pins", ["Net", "Layer", "Runs", "Straps", "Width (um)", "First (um)",
                                       "Last (um)", "Pitch (um)", "Extent (um)"], supply_rows(supplies, units)))

    text = "\n".join(parts)
    temporary = args.out.with_name(args.out.name + ".tmp")
    temporary.write_text(text)
    temporary.replace(args.out)
    counts = ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES if by_edge[edge])
    print(f"pin-table: {len(signals)} signal pins ({counts}) and {len(supplies)} supply pins, written to {args.out}")


if __name__ == "__main__":
    main()
