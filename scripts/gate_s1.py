"""GATE.S.1 markers of the DRC deck, on a block of kit cells and on a whole layout"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

SITE_UM = 0.054
ROW_UM = 0.27
WIDTHS = {"TAPCELL": 0.108, "INVx1": 0.162, "AND3x1": 0.324, "FILLER": 0.108, "FILLERxp5": 0.054,
          "OA332x1": 0.594, "AO332x1": 0.594, "OA332x2": 0.648, "GAP": 0.054}

# Three rows a case, bottom row first, west to east after a tap. A master may carry its
# flavour (/SL) and an orientation of its own (:FN); PAD marks where the fillers go.
CASES = {
    "a": ("OA332x1 beside an INVx1", [["INVx1", "OA332x1", "INVx1"], [], []]),
    "b": ("OA332x1 FN against the row's end tap", [["PAD", "AND3x1", "OA332x1:FN"], [], []]),
    "c": ("OA332x1 beside a filler", [["FILLER", "OA332x1", "FILLER"], [], []]),
    "e": ("AO332x1 beside an INVx1", [["INVx1", "AO332x1", "INVx1"], [], []]),
    "f": ("OA332x1 in the middle row", [[], ["INVx1", "OA332x1", "INVx1"], []]),
    "g": ("OA332x1 in the top row", [[], [], ["INVx1", "OA332x1", "INVx1"]]),
    "h": ("OA332x2 beside an INVx1", [["INVx1", "OA332x2", "INVx1"], [], []]),
    "i": ("SLVT OA332x1 beside an SLVT INVx1", [["INVx1/SL", "OA332x1/SL", "INVx1/SL"], [], []]),
    "j": ("LVT and SLVT cells side by side", [["INVx1", "INVx1/SL", "FILLER/SL", "FILLER", "INVx1/SL", "INVx1"], [], []]),
}
MARKED = {"a", "b", "c", "e", "g", "i"}
GAP_CASE = ("d", ("OA332x1 after an empty site", [["GAP", "OA332x1"], [], []]))

# The first gate of these cells, 17 to 37 nm from the cell's west edge, stops 1.5 nm short of the
# row's top and bottom, where their other gates and those of most cells reach.
SHORT_GATE = re.compile(r"(OA|AO)332x1_ASAP7_75t_")
SHORT_GATE_UM = (0.017, 0.037)


def fail(message):
    print(f"FAIL gate-s1: {message}")
    sys.exit(1)


def write_block(path, gap, swap):
    cases = dict(CASES)
    if gap:
        cases.update([GAP_CASE])
    if swap:
        description, rows = cases["a"]
        cases["a"] = (description, [[name.replace("OA332x1", "OA332x2") for name in row] for row in rows])
    orients = ["N", "FS", "N"]
    mirrored = {"N": "FN", "FS": "S"}
    span = 1.62
    bottom = 2.16
    rows, components = [], []
    x0 = 0.54
    for case, (description, case_rows) in sorted(cases.items()):
        for index, cells in enumerate(case_rows):
            y = bottom + ROW_UM * index
            orient = orients[index]
            rows.append(f"ROW ROW_{case}_{index} asap7sc7p5t {round(x0 * 1000)} {round(y * 1000)} {orient} "
                        f"DO {round(span / SITE_UM)} BY 1 STEP 54 0 ;")

            # Taps at both ends and fillers up to the row's length
            cells = ["TAPCELL"] + list(cells)
            if "PAD" not in cells:
                cells.append("PAD")
            used = sum(WIDTHS[name.split(":")[0].split("/")[0]] for name in cells if name != "PAD")
            padding = []
            while used + 0.108 <= span - 0.108 + 1e-9:
                padding.append("FILLER")
                used += 0.108
            while used + 0.054 <= span - 0.108 + 1e-9:
                padding.append("FILLERxp5")
                used += 0.054
            at = cells.index("PAD")
            cells[at:at + 1] = padding
            cells.append("TAPCELL:" + mirrored[orient])

            x = x0
            for number, entry in enumerate(cells):
                master, _, own = entry.partition(":")
                master, _, flavour = master.partition("/")
                if master != "GAP":
                    components.append(f"- case_{case}_{index}_{number} {master}_ASAP7_75t_{flavour or 'L'} "
                                      f"+ PLACED ( {round(x * 1000)} {round(y * 1000)} ) {own or orient} ;")
                x += WIDTHS[master]
        x0 += span + 0.54
    die = (round(x0 * 1000), round((bottom + 3 * ROW_UM + 2.16) * 1000))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gate_s1_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;", *rows,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gate-s1: wrote {path}, {len(cases)} cases, {len(components)} cells")


def read_sites(report, gds):
    """[(box, [(cell name, box, transformation)])] for each site of GATE.S.1 markers."""
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        fail(f"{report} cannot be read ({error})")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} cannot be read ({error})")
    top = layout.top_cell()

    # Markers of one site share their x span and stack in y
    spans = collections.defaultdict(list)
    rules = {category.name() for category in database.each_category()}
    for item in database.each_item():
        if database.category_by_id(item.category_id()).name() != "GATE.S.1":
            continue
        for value in item.each_value():
            if not value.is_polygon():
                fail(f"{report} holds a GATE.S.1 marker that is not a polygon: {value}")
            box = value.polygon().bbox()
            spans[(round(box.left, 4), round(box.right, 4))].append(box)
    sites = []
    for (left, right), boxes in sorted(spans.items()):
        box = db.DBox(left, min(b.bottom for b in boxes), right, max(b.top for b in boxes))
        probe = db.DBox(left - 0.03, box.bottom, right + 0.03, box.top).to_itype(layout.dbu)
        cells = [(inst.cell.name, inst.dbbox(), inst.dcplx_trans) for inst in top.each_overlapping_inst(probe)
                 if "_ASAP7_75t_" in inst.cell.name]
        sites.append((box, len(boxes), cells))
    return sites, rules


def short_gate(name, transformation):
    """x span of the short first gate of an OA332x1 or AO332x1 placed by the transformation."""
    if not SHORT_GATE.match(name):
        return None
    ends = [transformation * db.DPoint(x, 0.1) for x in SHORT_GATE_UM]
    return min(point.x for point in ends), max(point.x for point in ends)


def judge(sites):
    """The sites that no OA332x1 or AO332x1 short gate explains."""
    others = []
    for box, count, cells in sites:
        explained = False
        for name, _, transformation in cells:
            gate = short_gate(name, transformation)
            if gate and box.left < gate[0] - 1e-4 and gate[1] + 1e-4 < box.right:
                explained = True
        if not explained:
            others.append(box)
    return others


def orientation(transformation):
    return {(False, 0): "N", (False, 180): "S", (True, 0): "FS", (True, 180): "FN"}.get(
        (transformation.is_mirror(), round(transformation.angle) % 360), str(transformation))


def describe(box, count, cells):
    row_cells = [f"{name.replace('_ASAP7_75t', '')} {orientation(transformation)} at "
                 f"({bbox.left:.3f}, {round(bbox.center().y / ROW_UM - 0.5) * ROW_UM:.2f})"
                 for name, bbox, transformation in sorted(cells, key=lambda c: (c[1].bottom, c[1].left))]
    return f"x {box.left:.3f} to {box.right:.3f}, y {box.bottom:.3f} to {box.top:.3f}: {count} markers; " + ", ".join(row_cells)


def exposed(def_path, lef_paths):
    """OA332x1 and AO332x1 whose first gate has no cell of another row above or below it."""
    widths = {}
    for lef in lef_paths:
        macro = None
        with open(lef) as library:
            for line in library:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    widths[macro] = round(float(words[1]) * 1000)
    cells = []
    with open(def_path) as layout:
        text = layout.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        fail(f"{def_path} lacks COMPONENTS or UNITS of 1000 a micron")
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        if master not in widths:
            fail(f"{def_path}: no LEF gives the size of {master}")
        cells.append((name, master, int(x), int(y), orient, widths[master]))

    # Each row's cells by their west edge; the SRAMs have no gates
    rows = collections.defaultdict(list)
    for cell in cells:
        if "_ASAP7_75t_" in cell[1]:
            rows[cell[3]].append((cell[2], cell[2] + cell[5], cell))
    for row in rows.values():
        row.sort()

    def covering(y, x):
        for left, right, cell in rows.get(y, []):
            if left <= x < right:
                return cell
        return None

    found = []
    for name, master, x, y, orient, width in cells:
        if not SHORT_GATE.match(master):
            continue
        gate, outside = (x + 27, x - 27) if orient in ("N", "FS") else (x + width - 27, x + width + 27)
        open_ends = [end for end, row in (("bottom", y - 270), ("top", y + 270)) if not covering(row, gate)]
        if open_ends:
            beside = covering(y, outside)
            found.append(f"{name} {master} {orient} at ({x / 1000:.3f}, {y / 1000:.3f}): first gate open at the "
                         f"{' and '.join(open_ends)}, beside {beside[1] + ' ' + beside[0] if beside else 'an empty site'}")
    total = sum(1 for cell in cells if SHORT_GATE.match(cell[1]))
    return found, total


def case_spans(path):
    """{case: (left, right)} in um from the rows of the block's DEF."""
    spans = {}
    with open(path) as layout:
        for line in layout:
            match = re.match(r"ROW ROW_(\w+)_\d+ \S+ (\d+) \d+ \S+ DO (\d+)", line)
            if match:
                left = int(match.group(2)) / 1000
                spans[match.group(1)] = (left, left + int(match.group(3)) * SITE_UM)
    return spans


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    block = commands.add_parser("block", help="write the DEF of the block of kit cells")
    block.add_argument("def_file")
    block.add_argument("--gap", action="store_true", help="add a case with an empty site")
    block.add_argument("--swap", action="store_true", help="case a with an OA332x2 in place of the OA332x1")
    sites = commands.add_parser("sites", help="GATE.S.1 sites of a report and the cells there")
    sites.add_argument("report")
    sites.add_argument("gds")
    sites.add_argument("--block", metavar="DEF", help="the block's DEF: check each case")
    sites.add_argument("--max-sites", type=int, help="fail on more sites than this")
    cells = commands.add_parser("exposed", help="OA332x1 and AO332x1 of a DEF with an open first gate")
    cells.add_argument("def_file")
    cells.add_argument("lefs", nargs="+")
    cells.add_argument("--max-cells", type=int, help="fail on more such cells than this")
    arguments = parser.parse_args()

    if arguments.command == "block":
        write_block(arguments.def_file, arguments.gap, arguments.swap)
        return
    if arguments.command == "exposed":
        found, total = exposed(arguments.def_file, arguments.lefs)
        for line in found:
            print("exposed " + line)
        print(f"gate-s1: {len(found)} of {total} OA332x1 and AO332x1 have a first gate open at a row's edge")
        if arguments.max_cells is not None and len(found) > arguments.max_cells:
            fail(f"{len(found)} OA332x1 and AO332x1 have a first gate open at a row's edge, "
                 f"more than {arguments.max_cells}")
        return

    found, rules = read_sites(arguments.report, arguments.gds)
    if "GATE.S.1" not in rules:
        fail(f"{arguments.report} has no rule GATE.S.1; was the deck run?")
    for site in found:
        print("site " + describe(*site))
    print(f"FIGURE gate_s1_sites {len(found)}")
    print(f"FIGURE gate_s1_markers {sum(count for _, count, _ in found)}")
    others = judge(found)
    for box in others:
        print(f"FAIL gate-s1: GATE.S.1 at x {box.left:.3f} to {box.right:.3f}, y {box.bottom:.3f}, "
              "not across the short gate of an OA332x1 or AO332x1")
    status = 1 if others else 0
    if arguments.max_sites is not None and len(found) > arguments.max_sites:
        print(f"FAIL gate-s1: {len(found)} GATE.S.1 sites, more than {arguments.max_sites}")
        status = 1

    if arguments.block:
        spans = case_spans(arguments.block)
        for case, (description, _) in sorted(CASES.items()):
            if case not in spans:
                fail(f"{arguments.block} has no rows of case {case}")
            left, right = spans[case]
            count = sum(1 for box, _, _ in found if left <= box.left and box.right <= right)
            expected = case in MARKED
            print(f"case {case}, {description}: {count} sites")
            if (count > 0) != expected:
                print(f"FAIL gate-s1: case {case} ({description}) has {count} sites, "
                      f"{'one' if expected else 'none'} expected")
                status = 1
    if status == 0:
        print("gate-s1: pass")
    sys.exit(status)


if __name__ == "__main__":
    main()
