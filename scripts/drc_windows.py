"""Windows of the die that sign-off's DRC draws covered, from the cut GDS files of each draw, and
those that the wires of listed nets cross."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# The sign-off command cuts the die into squares of about 10 um and writes each drawn square, with
# every shape near it kept whole, as windowN.gds. The square is the one whose neighbourhood every
# wire and via of the file touches, or else the one they lie nearest. Cells are left out, since
# each file also holds the tap nearest to its window, and so are M8 and M9, whose straps cross
# the die.
WINDOW_UM = 10.0
NEAR_UM = 2.5
CLEAR_UM = 0.5
WIRE_LAYERS = range(20, 80)


def fail(message):
    print(f"FAIL drc-windows: {message}")
    sys.exit(1)


def grid(die):
    columns = math.ceil(die.width() / WINDOW_UM)
    lines = math.ceil(die.height() / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / lines
    return columns, lines, width, height


def window_of(path, die_layer):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if layout.get_info(index).layer == die_layer:
            die = region.bbox().to_dtype(layout.dbu)
            continue
        if layout.get_info(index).layer not in WIRE_LAYERS:
            continue
        boxes.extend(polygon.bbox().to_dtype(layout.dbu) for polygon in region.each())
    if die is None:
        fail(f"{path} has no die boundary on layer {die_layer}")
    if not boxes:
        fail(f"{path} holds no wires")

    columns, lines, width, height = grid(die)
    lowest_right = min(box.right for box in boxes)
    highest_left = max(box.left for box in boxes)
    lowest_top = min(box.top for box in boxes)
    highest_bottom = max(box.bottom for box in boxes)
    reach = []
    for column in range(columns):
        for line in range(lines):
            left = die.left + column * width
            bottom = die.bottom + line * height
            needed = max(0.0, left - lowest_right, highest_left - (left + width),
                         bottom - lowest_top, highest_bottom - (bottom + height))
            reach.append((needed, (column, line)))
    reach.sort()
    best, square = reach[0]
    if best > NEAR_UM:
        fail(f"{path} has wires {best:.2f} um from its nearest window")
    if reach[1][0] < best + CLEAR_UM:
        fail(f"{path} fits windows {square} and {reach[1][1]} alike, so its place cannot be told")
    return square, (columns, lines)


def read_nets(path):
    """Net names from the first column of a listing, past its heading."""
    try:
        with open(path) as listing:
            names = [line.split()[0] for line in listing if line.strip()]
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    names = [name for name in names if name != "net"]
    if not names:
        fail(f"{path} lists no net")
    return names


def net_windows(path, names, shape):
    """{window: [nets]} for the windows that the wires and vias of the named nets in a DEF cross."""
    try:
        with open(path) as layout:
            text = layout.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or NETS")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    columns, lines, width, height = grid(db.DBox(left, bottom, right, top))
    if (columns, lines) != shape:
        fail(f"{path} gives a die of {(columns, lines)} windows, the draws {shape}")

    def square(x, y):
        return (min(columns - 1, max(0, math.floor((x - left) / width))),
                min(lines - 1, max(0, math.floor((y - bottom) / height))))

    wanted = set(names)
    crossed = {}
    found = set()
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split(maxsplit=1)[0]
        if name not in wanted:
            continue
        found.add(name)
        routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\b(.*)", entry, re.S)
        if not routing:
            continue
        # A point is a corner of the wire or a via; RECT patches are offsets from the point before
        squares = set()
        previous = None
        patch = False
        for token in re.findall(r"\([^)]*\)|\S+", routing.group(1)):
            if token in ("NEW", "ROUTED", "FIXED", "COVER"):
                previous = None
            elif token == "RECT":
                patch = True
            elif token.startswith("("):
                values = token.strip("()").split()
                if patch:
                    patch = False
                    continue
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                start = previous or (x, y)
                first, last = square(min(start[0], x), min(start[1], y)), square(max(start[0], x), max(start[1], y))
                for column in range(first[0], last[0] + 1):
                    for line in range(first[1], last[1] + 1):
                        squares.add((column, line))
                previous = (x, y)
        for place in squares:
            crossed.setdefault(place, []).append(name)
    missing = wanted - found
    if missing:
        fail(f"{path} has no net {sorted(missing)[0]} ({len(missing)} of the listed nets are missing)")
    return crossed


def square_of(x, y, die, shape):
    columns, lines = shape
    width, height = die.width() / columns, die.height() / lines
    return (min(columns - 1, max(0, math.floor((x - die.left) / width))),
            min(lines - 1, max(0, math.floor((y - die.bottom) / height))))


def die_of(path, die_layer):
    layout = db.Layout()
    layout.read(path)
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == die_layer:
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox().to_dtype(layout.dbu)
    fail(f"{path} has no die boundary on layer {die_layer}")


def probe(arguments):
    """Windows of draws stopped once cut, and a greedy pick of draws that adds the most windows
    after the first folder and holds every listed place."""
    draws = {}
    total = None
    die = None
    for folder in arguments.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            fail(f"{folder} has no window files")
        squares = set()
        for path in paths:
            square, shape = window_of(path, arguments.die_layer)
            if total is not None and shape != total:
                fail(f"{path} is cut from a die of {shape} windows, the others from {total}")
            total = shape
            squares.add(square)
        die = die or die_of(paths[0], arguments.die_layer)
        # A die of over 36 windows is drawn on 36 of them or a fifth, whichever is more
        expected = max(36, math.ceil(total[0] * total[1] / 5)) if total[0] * total[1] > 36 else total[0] * total[1]
        if len(paths) < expected:
            fail(f"{folder} holds {len(paths)} window files, under the {expected} that a draw cuts")
        draws[folder] = squares
        print(f"windows {folder}: {len(squares)} " + " ".join(f"{c},{l}" for c, l in sorted(squares)))

    places = []
    for text in arguments.place:
        try:
            x, y = (float(value) for value in text.split(","))
        except ValueError:
            fail(f"--place {text} is not X,Y in um")
        places.append(((x, y), square_of(x, y, die, total)))
    if arguments.layout or arguments.nets:
        if not (arguments.layout and arguments.nets):
            fail("--def and --nets go together")
        crossed = net_windows(arguments.layout, read_nets(arguments.nets), total)
        for square in sorted(crossed):
            middle_x = die.left + (square[0] + 0.5) * die.width() / total[0]
            middle_y = die.bottom + (square[1] + 0.5) * die.height() / total[1]
            places.append(((round(middle_x, 3), round(middle_y, 3)), square))
            print(f"window {square[0]},{square[1]} crossed by {', '.join(sorted(crossed[square]))}")
    for (x, y), square in places:
        holding = [folder for folder, squares in draws.items() if square in squares]
        print(f"place {x},{y} in window {square[0]},{square[1]}: drawn by {len(holding)} of {len(draws)} "
              + " ".join(holding))

    if not arguments.pick:
        return
    first = arguments.folders[0]
    picked = [first]
    covered = set(draws[first])
    for (x, y), square in places:
        if square in covered:
            continue
        holding = [folder for folder in draws if square in draws[folder]]
        if not holding:
            fail(f"no draw holds the window {square[0]},{square[1]} of place {x},{y}")
        best = max(holding, key=lambda folder: len(draws[folder] - covered))
        picked.append(best)
        covered |= draws[best]
    while len(picked) < arguments.pick:
        rest = [folder for folder in draws if folder not in picked]
        if not rest:
            break
        best = max(rest, key=lambda folder: (len(draws[folder] - covered), -rest.index(folder)))
        picked.append(best)
        covered |= draws[best]
    for folder in picked:
        print(f"pick {folder}")
    print(f"FIGURE drc_windows_picked {len(covered)}")
    print(f"FIGURE drc_windows_total {total[0] * total[1]}")
    if len(covered) < arguments.windows:
        fail(f"the picked draws cover {len(covered)} windows, under {arguments.windows}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, one a draw")
    parser.add_argument("--die-layer", type=int, default=235)
    parser.add_argument("--share", type=float, default=0.8, help="share of the windows to be covered")
    parser.add_argument("--windows", type=int, default=0, help="number of windows to be covered")
    parser.add_argument("--def", dest="layout", help="DEF whose listed nets must lie in drawn windows")
    parser.add_argument("--nets", help="listing of those nets, one a line")
    parser.add_argument("--map", action="store_true", help="print the drawn windows, north row first")
    parser.add_argument("--cut-only", action="store_true",
                        help="the folders are of draws stopped once their windows were cut: list and pick them")
    parser.add_argument("--place", action="append", default=[], metavar="X,Y",
                        help="a place in um whose window the picked draws must hold")
    parser.add_argument("--pick", type=int, default=0, help="draws to pick, the first folder always among them")
    arguments = parser.parse_args()
    if arguments.cut_only:
        probe(arguments)
        return

    covered = set()
    total = None
    for folder in arguments.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            fail(f"{folder} has no window files")
        squares = set()
        for path in paths:
            square, shape = window_of(path, arguments.die_layer)
            if total is not None and shape != total:
                fail(f"{path} is cut from a die of {shape} windows, the others from {total}")
            total = shape
            squares.add(square)
        new = len(squares - covered)
        covered |= squares
        markers = {}
        violations = os.path.join(folder, "violations.txt")
        if not os.path.exists(violations):
            fail(f"{folder} has no violations.txt")
        with open(violations) as listing:
            for line in listing:
                if line.strip():
                    rule = line.split()[0]
                    markers[rule] = markers.get(rule, 0) + 1
        print(f"markers {folder}: " + ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())))
        print(f"draw {folder}: {len(squares)} windows, {new} new, {len(covered)} of {total[0] * total[1]} covered")

    columns, lines = total
    share = len(covered) / (columns * lines)
    print(f"FIGURE drc_windows_covered {len(covered)}")
    print(f"FIGURE drc_windows_total {columns * lines}")
    print(f"FIGURE drc_windows_share {share:.3f}")
    missing = sorted(set((column, line) for column in range(columns) for line in range(lines)) - covered)
    if arguments.map:
        for line in reversed(range(lines)):
            print("map " + "".join("#" if (column, line) in covered else "." for column in range(columns)))
    if len(covered) < arguments.windows:
        print(f"drc-windows: {len(missing)} windows never drawn")
        fail(f"the draws cover {len(covered)} windows, under {arguments.windows}")
    if share < arguments.share:
        print(f"drc-windows: {len(missing)} windows never drawn")
        fail(f"the draws cover {share:.1%} of the windows, under {arguments.share:.0%}")

    if arguments.layout or arguments.nets:
        if not (arguments.layout and arguments.nets):
            fail("--def and --nets go together")
        crossed = net_windows(arguments.layout, read_nets(arguments.nets), total)
        undrawn = sorted(set(crossed) - covered)
        print(f"FIGURE drc_net_windows {len(crossed)}")
        print(f"FIGURE drc_net_windows_drawn {len(crossed) - len(undrawn)}")
        for place in sorted(crossed):
            state = "drawn" if place in covered else "never drawn"
            print(f"window {place}: {state}, crossed by {', '.join(sorted(crossed[place]))}")
        if undrawn:
            fail(f"{len(undrawn)} of the {len(crossed)} windows that the listed nets cross were never drawn: "
                 + " ".join(f"({column}, {line})" for column, line in undrawn))
    print("drc-windows: pass")


if __name__ == "__main__":
    main()
