"""GATE.S.1 and GATE.ACTIVE.S.4 of the DRC deck, each alone over a layout, and blocks of kit cells"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

SITE_UM = 0.054
ROW_UM = 0.27
RULES = ("GATE.S.1", "GATE.ACTIVE.S.4")
BLOCK_RULE = "GATE.ACTIVE.S.4"

# Three rows a case, bottom row first, west to east; "|" is the column at which the rows line up.
# A row of fillers lies below and above them, so that no row of the case is at an open edge.
# A master may carry its flavour (/SL) and an orientation of its own (:FN). Case a is the
# neighbourhood of remap3046 in release 1.5's layout, rows 93 to 95 from x = 125.226 um.
AROUND_REMAP3046 = [
    ["FILLER", "FILLERxp5", "|", "FAx1", "INVx1/SL", "AO21x1"],
    ["FILLER/SL", "FILLER/SL", "FILLERxp5/SL", "|", "AO211x2", "FILLER", "FILLER", "FILLER", "FILLERxp5", "AO21x2/SL"],
    ["AO332x1/SL:S", "|", "AO22x1", "INVx1", "FILLER", "FILLER", "FILLERxp5", "INVx1", "INVx3/SL"],
]


def case_rows(replace):
    return [[replace.get(name, name) for name in row] for row in AROUND_REMAP3046]


CASES = {
    "a": ("LVT AO211x2 beside an SLVT FILLERxp5, as in release 1.5", 1, case_rows({})),
    "b": ("the same with LVT fillers to the west", 1,
          case_rows({"FILLER/SL": "FILLER", "FILLERxp5/SL": "FILLERxp5"})),
    "c": ("the same with an SLVT AO211x2", 1, case_rows({"AO211x2": "AO211x2/SL"})),
    "d": ("the same with the AO211x2 flipped (FN)", 1, case_rows({"AO211x2": "AO211x2:FN"})),
    "e": ("LVT AO211x2 between two LVT INVx1", 1, [[], ["INVx1", "|", "AO211x2", "INVx1"], []]),
    "f": ("LVT AO211x2 in an FS row beside an SLVT FILLERxp5", 1, [["FILLERxp5/SL", "|", "AO211x2"], [], []]),
    "g": ("the neighbours of case a with LVT fillers in place of the AO211x2", 0,
          case_rows({"AO211x2": "FILLER FILLER FILLER FILLER FILLER FILLER FILLER FILLERxp5 FILLERxp5"})),
    "h": ("SLVT FILLERxp5 beside LVT FILLER, LVT and SLVT cells side by side", 0,
          [[], ["INVx1/SL", "FILLERxp5/SL", "|", "FILLER", "INVx1", "FILLERxp5/SL", "INVx1"], []]),
}
CASE_ORIENTS = ["N", "FS", "N", "FS", "N"]
BAND_UM = 60.0
BAND_ROWS = 7
FLIPPED = {"N": "FN", "FS": "S"}

# The one kit master that GATE.ACTIVE.S.4 marks, in every flavour, placed alone or in a row
MARKED_MASTERS = re.compile(r"AO211x2_ASAP7_75t_")


def fail(message):
    print(f"FAIL gate-rules: {message}")
    sys.exit(1)


def lef_widths(paths):
    widths = {}
    for path in paths:
        macro = None
        with open(path) as library:
            for line in library:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    widths[macro] = float(words[1])
    return widths


def write_deck(flat_deck, rule, path):
    """The rule's line of the flat deck with the layers it needs, for a tiled run over a whole die."""
    with open(flat_deck) as deck:
        lines = deck.read().splitlines()
    defined = collections.defaultdict(list)
    for number, line in enumerate(lines):
        match = re.match(r"^([a-z_]\w*) = ", line)
        if match:
            defined[match.group(1)].append(number)
    found = [number for number, line in enumerate(lines) if f'.output("{rule}"' in line]
    if len(found) != 1:
        fail(f"{flat_deck} has {len(found)} lines that output {rule}, one expected")

    # Each name resolves to its last assignment above the line that uses it
    needed, pending = set(found), list(found)
    while pending:
        number = pending.pop()
        code = re.sub(r'"[^"]*"', '""', lines[number])
        for name in set(re.findall(r"\b[a-z_]\w*\b", code)):
            above = [line for line in defined.get(name, []) if line < number]
            if above and above[-1] not in needed:
                needed.add(above[-1])
                pending.append(above[-1])
    body = [lines[number] for number in sorted(needed)]
    if not any(re.search(r"= input\(", line) for line in body):
        fail(f"{rule} in {flat_deck} reads no layer")
    header = [f"# {rule} alone, from the kit's deck made flat; written by scripts/gate_rules.py",
              "source($in_gds)", f'report("{rule}", $report_file)',
              "tiles(20.um)", "tile_borders(0.5.um)", "threads($threads.to_i)"]
    with open(path, "w") as out:
        out.write("\n".join(header + body) + "\n")
    print(f"gate-rules: wrote {path}, {len(body)} lines of the kit's deck")


def read_markers(report, rule):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        fail(f"{report} cannot be read ({error})")
    if rule not in {category.name() for category in database.each_category()}:
        fail(f"{report} has no rule {rule}; was the deck run?")
    boxes = []
    for item in database.each_item():
        if database.category_by_id(item.category_id()).name() != rule:
            continue
        for value in item.each_value():
            if not value.is_polygon():
                fail(f"{report} holds a {rule} marker that is not a polygon: {value}")
            boxes.append(value.polygon().bbox())
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def places(boxes):
    """Markers that touch or overlap, within 1 nm, joined into places."""
    joined = []
    for box in boxes:
        grown = box.enlarged(0.001, 0.001)
        touching = [place for place in joined if place[0].overlaps(grown)]
        merged = [box, 1]
        for place in touching:
            joined.remove(place)
            merged = [merged[0] + place[0], merged[1] + place[1]]
        joined.append(merged)
    return sorted(joined, key=lambda place: (place[0].left, place[0].bottom))


def orientation(transformation):
    return {(False, 0): "N", (False, 180): "S", (True, 0): "FS", (True, 180): "FN"}.get(
        (transformation.is_mirror(), round(transformation.angle) % 360), str(transformation))


class Cells:
    """Kit cells of a layout's top cell, with their placed boxes and, from the DEF, their names."""

    def __init__(self, gds, def_path, widths):
        self.layout = db.Layout()
        try:
            self.layout.read(gds)
        except RuntimeError as error:
            fail(f"{gds} cannot be read ({error})")
        self.top = self.layout.top_cell()
        self.widths = widths
        self.names = {}
        if def_path:
            with open(def_path) as layout:
                text = layout.read()
            section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
            if not section or not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
                fail(f"{def_path} lacks COMPONENTS or UNITS of 1000 a micron")
            for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     section.group(1), re.M):
                name, master, x, y = match.groups()
                self.names[(master, int(x), int(y))] = name

    def around(self, box, reach):
        """(name, master, placed box, transformation) of the kit cells within reach of the box."""
        probe = box.enlarged(reach, 0).to_itype(self.layout.dbu)
        found = []
        for inst in self.top.each_overlapping_inst(probe):
            master = inst.cell.name
            if "_ASAP7_75t_" not in master:
                continue
            if master not in self.widths:
                fail(f"no LEF gives the size of {master}")
            transformation = inst.dcplx_trans
            placed = transformation * db.DBox(0, 0, self.widths[master], ROW_UM)
            if not placed.enlarged(reach, 0).overlaps(box) and not placed.enlarged(reach, 0).touches(box):
                continue
            key = (master, round(placed.left * 1000), round(placed.bottom * 1000))
            found.append((self.names.get(key, ""), master, placed, transformation))
        return sorted(found, key=lambda cell: (cell[2].bottom, cell[2].left))

    def label(self, cell):
        name, master, placed, transformation = cell
        return f"{(name + ' ') if name else ''}{master.replace('_ASAP7_75t', '')} {orientation(transformation)} " \
               f"at ({placed.left:.3f}, {placed.bottom:.3f})"

    def describe(self, box):
        """The cells that hold the marker, with the marker in their own frame, and their row neighbours."""
        holding = [cell for cell in self.around(box, 0.0) if cell[2].contains(box.center())]
        inside, beside = [], []
        for cell in holding:
            local = cell[3].inverted() * box
            inside.append(f"{self.label(cell)}, at x {local.left:.3f} to {local.right:.3f}, y {local.bottom:.3f} "
                          f"to {local.top:.3f} of the cell")
            for other in self.around(cell[2], 0.001):
                if other[2].bottom == cell[2].bottom and other[2] != cell[2] and other not in holding:
                    beside.append(self.label(other))
        return inside, beside


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def markers_command(arguments):
    widths = lef_widths(arguments.lefs)
    cells = Cells(arguments.gds, arguments.def_file, widths)
    limits = {}
    for entry in arguments.limit or []:
        rule, _, count = entry.partition("=")
        if rule not in RULES or not count.isdigit():
            fail(f"--limit {entry} is not RULE=COUNT with RULE one of {', '.join(RULES)}")
        limits[rule] = int(count)
    if len(arguments.reports) != len(RULES):
        fail(f"{len(arguments.reports)} reports given, one for each of {', '.join(RULES)} expected")

    status = 0
    for rule, report in zip(RULES, arguments.reports):
        boxes = read_markers(report, rule)
        for box in boxes:
            inside, beside = cells.describe(box)
            print(f"marker {rule} x {box.left:.3f} to {box.right:.3f}, y {box.bottom:.3f} to {box.top:.3f}: "
                  f"in {'; '.join(inside) or 'no kit cell'}; beside {', '.join(beside) or 'nothing'}")
        joined = places(boxes)
        for box, count in joined:
            inside, _ = cells.describe(box)
            print(f"place {rule} x {box.left:.3f} to {box.right:.3f}, y {box.bottom:.3f} to {box.top:.3f}: "
                  f"{plural(count, 'marker')} in {'; '.join(inside) or 'no kit cell'}")
        figure = re.sub(r"\.(?=\d)", "", rule).lower().replace(".", "_")
        print(f"FIGURE {figure}_markers {len(boxes)}")
        print(f"FIGURE {figure}_places {len(joined)}")
        limit = limits.get(rule, 0)
        if len(boxes) > limit:
            print(f"FAIL gate-rules: {rule} has {plural(len(boxes), 'marker')} in {plural(len(joined), 'place')}, "
                  f"more than {limit}")
            status = 1
    if status == 0:
        print("gate-rules: pass")
    sys.exit(status)


def write_block(path, cases, widths, top):
    """A DEF of the cases side by side in bands, each in rows of its own with a tap at both ends."""
    def width(entry):
        master, _, flavour = entry.split(":")[0].partition("/")
        name = f"{master}_ASAP7_75t_{flavour or 'L'}"
        if name not in widths:
            fail(f"no LEF gives the size of {name}")
        return widths[name]

    def padding(length):
        sites = round(length / SITE_UM)
        return ["FILLER"] * (sites // 2) + ["FILLERxp5"] * (sites % 2)

    tap = widths["TAPCELL_ASAP7_75t_L"]
    rows, components = [], []
    x0, bottom, right = 0.54, 2.43, 0.0
    for case, (_, _, case_rows) in cases.items():
        case_rows = [[]] + [[part for name in row for part in name.split()] for row in case_rows] + [[]]
        west = [sum(width(name) for name in row[:row.index("|")]) if "|" in row else 0.0 for row in case_rows]
        east = [sum(width(name) for name in row if name != "|") - before for row, before in zip(case_rows, west)]
        span = round((2 * tap + 4 * SITE_UM + max(west) + max(east)) / SITE_UM) * SITE_UM
        if x0 + span > BAND_UM:
            x0, bottom = 0.54, bottom + BAND_ROWS * ROW_UM
        column = x0 + tap + 2 * SITE_UM + max(west)
        for index, (cells, before) in enumerate(zip(case_rows, west)):
            y = bottom + ROW_UM * index
            orient = CASE_ORIENTS[index]
            rows.append(f"ROW ROW_{case}_{index} asap7sc7p5t {round(x0 * 1000)} {round(y * 1000)} {orient} "
                        f"DO {round(span / SITE_UM)} BY 1 STEP 54 0 ;")
            cells = [name for name in cells if name != "|"]
            west_fill = padding(column - before - x0 - tap)
            east_fill = padding(span - 2 * tap - (column - before - x0 - tap) - sum(width(name) for name in cells))
            placed = ["TAPCELL"] + west_fill + cells + east_fill + ["TAPCELL:" + FLIPPED[orient]]
            x = x0
            for number, entry in enumerate(placed):
                master, _, own = entry.partition(":")
                master, _, flavour = master.partition("/")
                components.append(f"- {case}_{index}_{number} {master}_ASAP7_75t_{flavour or 'L'} "
                                  f"+ PLACED ( {round(x * 1000)} {round(y * 1000)} ) {own or orient} ;")
                x += width(entry)
            if abs(x - (x0 + span)) > 1e-6:
                fail(f"row {index} of case {case} ends at {x:.3f}, not at {x0 + span:.3f}")
        right = max(right, x0 + span)
        x0 += span + 0.54
    die = (round((right + 0.54) * 1000), round((bottom + BAND_ROWS * ROW_UM) * 1000))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {top} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;", *rows,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gate-rules: wrote {path}, {len(cases)} cases, {len(components)} cells")


def master_cases(widths):
    """One case for each LVT and SLVT master, alone in a row between fillers."""
    cases = {}
    for name in sorted(widths):
        match = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", name)
        if match:
            master, flavour = match.groups()
            entry = master if flavour == "L" else f"{master}/{flavour}"
            cases[name] = (name, 1 if MARKED_MASTERS.match(name) else 0, [[], ["|", entry], []])
    return cases


def case_boxes(path):
    """{case: box} from the rows of a block's DEF."""
    boxes = {}
    with open(path) as layout:
        for line in layout:
            match = re.match(r"ROW ROW_(\w+)_\d+ \S+ (\d+) (\d+) \S+ DO (\d+)", line)
            if match:
                left, bottom = int(match.group(2)) / 1000, int(match.group(3)) / 1000
                row = db.DBox(left, bottom, left + int(match.group(4)) * SITE_UM, bottom + ROW_UM)
                boxes[match.group(1)] = boxes[match.group(1)] + row if match.group(1) in boxes else row
    return boxes


def check_command(arguments):
    """Markers of each case of a block against the case's own count."""
    widths = lef_widths(arguments.lefs)
    cases = master_cases(widths) if arguments.masters else CASES
    boxes = read_markers(arguments.report, BLOCK_RULE)
    cells = Cells(arguments.gds, arguments.def_file, widths)
    spans = case_boxes(arguments.def_file)
    status = 0
    counted = 0
    for case, (description, expected, _) in cases.items():
        if case not in spans:
            fail(f"{arguments.def_file} has no rows of case {case}")
        inside = [box for box in boxes if spans[case].contains(box.center())]
        counted += len(inside)
        if not arguments.masters or inside:
            print(f"case {case}, {description}: {plural(len(inside), 'marker')}")
        for box in inside:
            print(f"  marker x {box.left:.3f} to {box.right:.3f}: in {'; '.join(cells.describe(box)[0]) or 'no kit cell'}")
        if len(inside) != expected:
            print(f"FAIL gate-rules: case {case} ({description}) has {len(inside)} {BLOCK_RULE} markers, "
                  f"{expected} expected")
            status = 1
    if counted != len(boxes):
        print(f"FAIL gate-rules: {len(boxes) - counted} {BLOCK_RULE} markers lie outside every case")
        status = 1
    marked = sum(1 for _, expected, _ in cases.values() if expected)
    print(f"gate-rules: {len(boxes)} {BLOCK_RULE} markers over {len(cases)} cases, {marked} expected to be marked")
    if status == 0:
        print("gate-rules: pass")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck", help="write one rule of the flat deck as a tiled deck")
    deck.add_argument("flat_deck")
    deck.add_argument("rule", choices=RULES)
    deck.add_argument("deck_file")
    markers = commands.add_parser("markers", help="every marker of both rules and the cells there")
    markers.add_argument("gds")
    markers.add_argument("reports", nargs="+", help=f"one report for each of {', '.join(RULES)}, in that order")
    markers.add_argument("--def", dest="def_file", help="the layout's DEF, for the names of the cells")
    markers.add_argument("--lefs", nargs="+", required=True)
    markers.add_argument("--limit", action="append", metavar="RULE=COUNT", help="allow up to COUNT markers of RULE")
    block = commands.add_parser("block", help="write the DEF of a block of kit cells")
    block.add_argument("def_file")
    block.add_argument("--lefs", nargs="+", required=True)
    block.add_argument("--masters", action="store_true", help="every LVT and SLVT master alone")
    block.add_argument("--swap", action="store_true", help="case a without its AO211x2")
    check = commands.add_parser("check", help=f"{BLOCK_RULE} markers of a block's cases")
    check.add_argument("report")
    check.add_argument("gds")
    check.add_argument("def_file")
    check.add_argument("--lefs", nargs="+", required=True)
    check.add_argument("--masters", action="store_true")
    arguments = parser.parse_args()

    if arguments.command == "deck":
        write_deck(arguments.flat_deck, arguments.rule, arguments.deck_file)
    elif arguments.command == "markers":
        markers_command(arguments)
    elif arguments.command == "block":
        widths = lef_widths(arguments.lefs)
        cases = master_cases(widths) if arguments.masters else dict(CASES)
        if arguments.swap:
            description, expected, _ = cases["a"]
            cases["a"] = (description, expected, CASES["g"][2])
        write_block(arguments.def_file, cases, widths, "gate_active_block")
    else:
        check_command(arguments)


if __name__ == "__main__":
    main()
