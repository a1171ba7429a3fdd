#!/usr/bin/env python3
"""Congestion map of a placed layout from the router's guides, as a PNG and a table of every gcell."""

import argparse
import bisect
import math
import os
import re
import subprocess
import sys

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
IMAGE_WIDTH = 900
LEGEND_HEIGHT = 58


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL congestion-map: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")


# Routing directions as {layer: "H" or "V"}, macro sizes as {name: (width, height)} in um, and the
# names of the block macros
def read_lef(paths):
    directions = {}
    sizes = {}
    blocks = set()
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
            if direction:
                directions[name] = direction.group(1)[0]
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(name)
    if not directions:
        raise Unreadable(f"no routing layer with a direction in {' '.join(paths)}")
    return directions, sizes, blocks


class Layout:
    def __init__(self, path, sizes, masters):
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
        self.scale = int(units.group(1))
        die = re.search(r"^\s*DIEAREA\s+([^;]+);", text, re.M)
        if not die:
            raise Unreadable(f"{path} has no DIEAREA")
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) < 2:
            raise Unreadable(f"the DIEAREA of {path} has {len(points)} points")
        self.die = (min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points), max(y for _, y in points))
        if self.die[0] >= self.die[2] or self.die[1] >= self.die[3]:
            raise Unreadable(f"the DIEAREA of {path} is empty")

        # Track coordinates by layer and axis, merged because the DEF repeats some TRACKS lines
        tracks = {}
        for axis, start, count, step, layers in re.findall(
                r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);", text, re.M):
            start, count, step = int(start), int(count), int(step)
            for layer in layers.split():
                tracks.setdefault((layer, axis), set()).update(start + step * index for index in range(count))
        self.tracks = {key: sorted(coordinates) for key, coordinates in tracks.items()}

        # SRAM outlines in database units, each by its own master's size
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path} has no COMPONENTS")
        for master in masters:
            if master not in sizes:
                raise Unreadable(f"no LEF given has the size of {master}")
        self.srams = []
        self.counts = {master: 0 for master in masters}
        for name, master, entry in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(\s[^;]*);", section.group(1), re.M):
            if master not in self.counts:
                continue
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            if not place:
                raise Unreadable(f"{name} ({master}) of {path} is not placed")
            width, height = (round(side * self.scale) for side in sizes[master])
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            self.srams.append((x, y, x + width, y + height))
            self.counts[master] += 1
        for master, count in self.counts.items():
            if not count:
                raise Unreadable(f"{path} has no instance of {master}")


# Guides as a list of nets, each a list of (layer, xlo, ylo, xhi, yhi)
def read_guides(path):
    try:
        lines = open(path)
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")
    nets = []
    state = "name"
    with lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if state == "name" and len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
                state = "open"
            elif state == "open" and fields == ["("]:
                rectangles = []
                state = "rectangles"
            elif state == "rectangles" and fields == [")"]:
                nets.append((name, rectangles))
                state = "name"
            elif state == "rectangles" and len(fields) == 5:
                try:
                    xlo, ylo, xhi, yhi = (int(field) for field in fields[:4])
                except ValueError:
                    raise Unreadable(f"line {number} of {path} does not parse: {line.strip()}")
                if xlo >= xhi or ylo >= yhi:
                    raise Unreadable(f"line {number} of {path} is an empty rectangle: {line.strip()}")
                rectangles.append((fields[4], xlo, ylo, xhi, yhi))
            else:
                raise Unreadable(f"line {number} of {path} does not parse: {line.strip()}")
    if state != "name":
        raise Unreadable(f"{path} ends inside the guides of {name}")
    if not nets:
        raise Unreadable(f"{path} holds no guides")
    return nets


# Gcell grid from the die origin. The last column and row take what is left over, as the router's do.
class Grid:
    def __init__(self, die, size_x, size_y):
        self.die = die
        self.size_x = size_x
        self.size_y = size_y
        self.columns = max(1, (die[2] - die[0]) // size_x)
        self.rows = max(1, (die[3] - die[1]) // size_y)

    def column_edges(self, column):
        left = self.die[0] + column * self.size_x
        return left, self.die[2] if column == self.columns - 1 else left + self.size_x

    def row_edges(self, row):
        bottom = self.die[1] + row * self.size_y
        return bottom, self.die[3] if row == self.rows - 1 else bottom + self.size_y

    def column_of(self, x):
        return min((x - self.die[0]) // self.size_x, self.columns - 1)

    def row_of(self, y):
        return min((y - self.die[1]) // self.size_y, self.rows - 1)

    def on_grid(self, rectangle):
        _, xlo, ylo, xhi, yhi = rectangle
        return (self.column_edges(self.column_of(xlo))[0] == xlo
                and self.column_edges(self.column_of(xhi - 1))[1] == xhi
                and self.row_edges(self.row_of(ylo))[0] == ylo
                and self.row_edges(self.row_of(yhi - 1))[1] == yhi)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


# Dark through yellow to red at 100% and over
COLOUR_STOPS = ((0.0, (14, 14, 48)), (0.6, (240, 210, 20)), (1.0, (215, 20, 20)))


def colour(usage):
    if usage >= 1.0:
        return bytes(COLOUR_STOPS[-1][1])
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return bytes(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True, help="guide file of global routing")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF, and each SRAM master's LEF for its size")
    parser.add_argument("--macros", nargs="+", help="SRAM masters to outline; every block macro of the LEFs if not given")
    parser.add_argument("--out", required=True, help="prefix of the PNG and TSV written")
    arguments = parser.parse_args()

    # A failed run must leave no map of an earlier one
    table_path = arguments.out + ".tsv"
    png_path = arguments.out + ".png"
    for path in (table_path, png_path):
        if os.path.exists(path):
            os.remove(path)

    try:
        directions, sizes, blocks = read_lef(arguments.lef)
        masters = arguments.macros or sorted(blocks)
        if not masters:
            raise Unreadable(f"no SRAM master named and no block macro in {' '.join(arguments.lef)}")
        layout = Layout(arguments.layout, sizes, masters)
        nets = read_guides(arguments.guides)
    except Unreadable as error:
        fail(error)
    scale = layout.scale
    die = layout.die

    # Every layer named must have a direction and tracks across it
    def layer_tracks(layer):
        if not any((layer, axis) in layout.tracks for axis in "XY"):
            fail(f"layer {layer} has no tracks in {arguments.layout}")
        if layer not in directions:
            fail(f"layer {layer} has no routing direction in {' '.join(arguments.lef)}")
        axis = "Y" if directions[layer] == "H" else "X"
        if (layer, axis) not in layout.tracks:
            fail(f"layer {layer} has no {axis} tracks in {arguments.layout}")
        return layout.tracks[(layer, axis)]

    tracks = {layer: layer_tracks(layer) for layer in SIGNAL_LAYERS}
    named = {rectangle[0] for _, rectangles in nets for rectangle in rectangles}
    for layer in sorted(named):
        layer_tracks(layer)

    # Guides inside the die
    for net, net_rectangles in nets:
        for layer, xlo, ylo, xhi, yhi in net_rectangles:
            if xlo < die[0] or ylo < die[1] or xhi > die[2] or yhi > die[3]:
                fail(f"a guide of {net} at ({xlo} {ylo}) ({xhi} {yhi}) {layer} lies outside the die "
                     f"({die[0]} {die[1]}) ({die[2]} {die[3]})")
    rectangles = [rectangle for _, net_rectangles in nets for rectangle in net_rectangles]
    if not rectangles:
        fail(f"{arguments.guides} names nets but holds no rectangles")

    # Gcell size from the smallest sides of the guides
    grid = Grid(die, min(r[3] - r[1] for r in rectangles), min(r[4] - r[2] for r in rectangles))
    for rectangle in rectangles:
        if not grid.on_grid(rectangle):
            fail(f"a guide at ({' '.join(map(str, rectangle[1:]))}) {rectangle[0]} is off the "
                 f"{grid.size_x} x {grid.size_y} gcell grid")
    del rectangles

    # Capacity per gcell row of a horizontal layer, per column of a vertical one
    capacity = {}
    for layer in SIGNAL_LAYERS:
        coordinates = tracks[layer]
        if directions[layer] == "H":
            spans = [grid.row_edges(row) for row in range(grid.rows)]
        else:
            spans = [grid.column_edges(column) for column in range(grid.columns)]
        capacity[layer] = [bisect.bisect_left(coordinates, high) - bisect.bisect_left(coordinates, low)
                           for low, high in spans]

    # Demand from wire runs. A net counts once per gcell and layer, because its overlapping runs share a track.
    cells = grid.columns * grid.rows
    demand = {layer: [0] * cells for layer in SIGNAL_LAYERS}
    runs = {layer: 0 for layer in SIGNAL_LAYERS}
    single = 0
    across = {}
    elsewhere = {}
    for _, net_rectangles in nets:
        used = set()
        for layer, xlo, ylo, xhi, yhi in net_rectangles:
            first_column, last_column = grid.column_of(xlo), grid.column_of(xhi - 1)
            first_row, last_row = grid.row_of(ylo), grid.row_of(yhi - 1)
            if first_column == last_column and first_row == last_row:
                single += 1
                continue
            if layer not in demand:
                elsewhere[layer] = elsewhere.get(layer, 0) + 1
                continue
            if directions[layer] == "H" and first_row == last_row:
                runs[layer] += 1
                used.update((layer, first_row * grid.columns + column)
                            for column in range(first_column, last_column + 1))
            elif directions[layer] == "V" and first_column == last_column:
                runs[layer] += 1
                used.update((layer, row * grid.columns + first_column) for row in range(first_row, last_row + 1))
            else:
                across[layer] = across.get(layer, 0) + 1
        for layer, cell in used:
            demand[layer][cell] += 1

    # Usage per layer and gcell
    usage = {}
    for layer in SIGNAL_LAYERS:
        values = [0.0] * cells
        for cell, count in enumerate(demand[layer]):
            if not count:
                continue
            row, column = divmod(cell, grid.columns)
            tracks_here = capacity[layer][row if directions[layer] == "H" else column]
            if not tracks_here:
                low, high = grid.row_edges(row) if directions[layer] == "H" else grid.column_edges(column)
                fail(f"{count} wire runs cross a gcell of {layer} that no track passes "
                     f"({low / scale:.3f} to {high / scale:.3f} um)")
            values[cell] = count / tracks_here
        usage[layer] = values
    highest = [max(usage[layer][cell] for layer in SIGNAL_LAYERS) for cell in range(cells)]

    def direction_usage(direction):
        layers = [layer for layer in SIGNAL_LAYERS if directions[layer] == direction]
        values = [0.0] * cells
        for cell in range(cells):
            row, column = divmod(cell, grid.columns)
            total = sum(capacity[layer][row if direction == "H" else column] for layer in layers)
            if total:
                values[cell] = sum(demand[layer][cell] for layer in layers) / total
        return values

    horizontal = direction_usage("H")
    vertical = direction_usage("V")

    # Table
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(table_path, "w") as table:
        table.write("\t".join(["column", "row", "x_um", "y_um", "width_um", "height_um"]
                              + [f"{layer}_pct" for layer in SIGNAL_LAYERS]
                              + ["horizontal_pct", "vertical_pct", "highest_pct", "highest_layer"]) + "\n")
        for cell in range(cells):
            row, column = divmod(cell, grid.columns)
            left, right = grid.column_edges(column)
            bottom, top = grid.row_edges(row)
            worst = max(SIGNAL_LAYERS, key=lambda layer: usage[layer][cell])
            table.write("\t".join([str(column), str(row), f"{left / scale:.3f}", f"{bottom / scale:.3f}",
                                   f"{(right - left) / scale:.3f}", f"{(top - bottom) / scale:.3f}"]
                                  + [f"{usage[layer][cell] * 100:.1f}" for layer in SIGNAL_LAYERS]
                                  + [f"{horizontal[cell] * 100:.1f}", f"{vertical[cell] * 100:.1f}",
                                     f"{highest[cell] * 100:.1f}",
                                     worst if highest[cell] else "-"]) + "\n")

    # Map at the die's aspect ratio, north up
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    height = max(1, round(IMAGE_WIDTH * die_height / die_width))
    column_of_pixel = [grid.column_of(die[0] + int((x + 0.5) * die_width / IMAGE_WIDTH)) for x in range(IMAGE_WIDTH)]
    row_of_pixel = [grid.row_of(die[1] + int((height - y - 0.5) * die_height / height)) for y in range(height)]
    colours = [colour(value) for value in highest]
    pixels = bytearray()
    for row in row_of_pixel:
        base = row * grid.columns
        pixels += b"".join(colours[base + column] for column in column_of_pixel)

    def to_pixel(x, y):
        return (min(IMAGE_WIDTH - 1, int((x - die[0]) * IMAGE_WIDTH / die_width)),
                min(height - 1, int((die[3] - y) * height / die_height)))

    def paint(x, y, rgb=b"\xff\xff\xff"):
        offset = 3 * (y * IMAGE_WIDTH + x)
        pixels[offset:offset + 3] = rgb

    for xlo, ylo, xhi, yhi in layout.srams:
        left, top = to_pixel(xlo, yhi)
        right, bottom = to_pixel(xhi, ylo)
        for x in range(left, right + 1):
            paint(x, top)
            paint(x, bottom)
        for y in range(top, bottom + 1):
            paint(left, y)
            paint(right, y)

    # Legend strip with the colour bar and caption
    bar_left, bar_width, bar_top, bar_height, box_gap, box_width = 20, 320, 8, 12, 26, 24
    legend = bytearray(b"\x1e\x1e\x1e" * IMAGE_WIDTH * LEGEND_HEIGHT)
    for x in list(range(bar_width)) + list(range(bar_width + box_gap, bar_width + box_gap + box_width)):
        rgb = colour(min(1.0, x / bar_width))
        for y in range(bar_top, bar_top + bar_height):
            offset = 3 * (y * IMAGE_WIDTH + bar_left + x)
            legend[offset:offset + 3] = rgb
    image = b"P6\n%d %d\n255\n" % (IMAGE_WIDTH, height + LEGEND_HEIGHT) + bytes(pixels) + bytes(legend)

    # Text goes on in magick, which reads % as an escape
    label_top = height + bar_top + bar_height + 14
    labels = []
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        labels += ["-annotate", f"+{bar_left + round(share * bar_width) - (4 if share == 0 else 14)}+{label_top}",
                   f"{share:.0%}"]
    labels += ["-annotate", f"+{bar_left + bar_width + box_gap - 1}+{label_top}", "over"]
    caption_left = bar_left + bar_width + box_gap + box_width + 30
    captions = (f"Highest usage of the layers {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} "
                f"in each {grid.size_x / scale:.2f} um gcell,",
                "as wire runs of the guides over tracks. SRAMs in white.")
    for line, caption in enumerate(captions):
        labels += ["-annotate", f"+{caption_left}+{height + bar_top + 10 + 18 * line}", caption]
    labels = [label.replace("%", "%%") for label in labels]
    command = ["magick", "-limit", "thread", "2", "ppm:-", "-font", "DejaVu-Sans", "-pointsize", "12",
               "-fill", "white"] + labels + [png_path]
    try:
        result = subprocess.run(command, input=image, capture_output=True)
    except OSError as error:
        fail(f"magick cannot be run ({error.strerror})")
    if result.returncode != 0 or not os.path.isfile(png_path):
        fail(f"magick did not write {png_path}: {result.stderr.decode(errors='replace').strip()}")

    # Summary
    print(f"gcell {grid.size_x / scale:.3f} x {grid.size_y / scale:.3f} um, grid {grid.columns} x {grid.rows} "
          f"(last column {(die[2] - grid.column_edges(grid.columns - 1)[0]) / scale:.3f} um wide, "
          f"last row {(die[3] - grid.row_edges(grid.rows - 1)[0]) / scale:.3f} um tall), "
          f"die {die_width / scale:.3f} x {die_height / scale:.3f} um")
    print(f"{len(nets)} nets, {sum(runs.values())} wire runs on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}, "
          f"{single} single-gcell guides (vias and pins) not counted")
    for name, counts in (("wire runs on other layers", elsewhere), ("runs across the layer's direction", across)):
        if counts:
            print(f"not counted, {name}: " + ", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)))
    print(f"{'layer':6}{'direction':>11}{'tracks':>8}{'runs':>8}{'mean':>8}{'p99':>8}{'max':>8}")
    for layer in SIGNAL_LAYERS:
        mean_tracks = sum(capacity[layer]) / len(capacity[layer])
        values = usage[layer]
        print(f"{layer:6}{'horizontal' if directions[layer] == 'H' else 'vertical':>11}{mean_tracks:8.1f}"
              f"{runs[layer]:8d}{sum(values) / cells:8.1%}{percentile(values, 0.99):8.1%}{max(values):8.1%}")
    for name, values in (("horizontal", horizontal), ("vertical", vertical), ("highest", highest)):
        print(f"{name:17}{'':8}{'':8}{sum(values) / cells:8.1%}{percentile(values, 0.99):8.1%}{max(values):8.1%}")
    print(f"gcells over 80%: {sum(value > 0.8 for value in highest)}, over 100%: "
          f"{sum(value > 1.0 for value in highest)} (of {cells})")
    worst = max(range(cells), key=highest.__getitem__)
    row, column = divmod(worst, grid.columns)
    layer = max(SIGNAL_LAYERS, key=lambda name: usage[name][worst])
    left, right = grid.column_edges(column)
    bottom, top = grid.row_edges(row)
    print(f"worst gcell: {highest[worst]:.1%} on {layer} ({demand[layer][worst]} runs, "
          f"{capacity[layer][row if directions[layer] == 'H' else column]} tracks) at "
          f"({left / scale:.3f}, {bottom / scale:.3f}) to ({right / scale:.3f}, {top / scale:.3f}) um")
    print(f"congestion-map: {len(layout.srams)} SRAMs outlined ("
          + ", ".join(f"{count} {master}" for master, count in layout.counts.items()) + f"), wrote {png_path} "
          f"({IMAGE_WIDTH} x {height} px map) and {table_path}")


if __name__ == "__main__":
    main()
