#!/usr/bin/env python3
"""Cross-check of the hand-off views against each other and the final DEF."""

import argparse
import re
import sys
from collections import defaultdict

CHECK = "check-views"

# Arcs whose tables are delays or periods, so the fast view must hold smaller values. Setup and
# hold at the block's pins take off the clock tree's delay, which also shrinks at FF, so they may
# move either way and are only counted.
FASTER = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
          "three_state_enable", "three_state_disable", "min_clock_tree_path", "max_clock_tree_path",
          "minimum_period", "min_pulse_width"}
DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ports_from_bits(bits, source):
    """{port: (direction, msb, lsb)} from {bit name: direction}, with buses gathered and checked whole."""
    indices = defaultdict(dict)
    for name, direction in bits.items():
        base, index = bus_of(name)
        indices[base][index] = direction
    ports = {}
    for base, members in indices.items():
        directions = set(members.values())
        if len(directions) != 1:
            raise Unreadable(f"{source}: bits of {base} have directions {sorted(directions)}")
        if None in members:
            if len(members) > 1:
                raise Unreadable(f"{source}: {base} is both a bus and a single pin")
            ports[base] = (directions.pop(), None, None)
            continue
        low, high = min(members), max(members)
        if len(members) != high - low + 1:
            raise Unreadable(f"{source}: bus {base} has {len(members)} bits between {low} and {high}")
        ports[base] = (directions.pop(), high, low)
    return ports


# Verilog: the ports of the top module
def read_netlist(path, top):
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path}: no module {top}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if sorted(listed) != sorted(ports):
        raise Unreadable(f"{path}: the port list of {top} and its declarations differ")
    return ports


# LEF: size, pins with direction, use and shapes, and obstructions
def read_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not (macro and units):
        raise Unreadable(f"{path}: no MACRO {top} or no database units")
    body = macro.group(1)
    scale = int(units.group(1))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: {top} has no SIZE")

    def shapes(block, where):
        found = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6 or words[5] != ";":
                    raise Unreadable(f"{path}: unreadable shape in {where}: {line.strip()}")
                found.append((layer, tuple(round(float(value) * scale) for value in words[1:5])))
            elif words[0] not in ("PORT", "END", "CLASS") or where == "OBS":
                raise Unreadable(f"{path}: unexpected line in {where}: {line.strip()}")
        return found

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)
        if not (direction and use and ports):
            raise Unreadable(f"{path}: pin {name} lacks DIRECTION, USE or PORT")
        pins[name] = (direction.group(1), use.group(1), [shape for port in ports for shape in shapes(port, name)])
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstructions:
        raise Unreadable(f"{path}: {top} has no obstructions")
    return {
        "size": (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)),
        "scale": scale,
        "pins": pins,
        "obstructions": shapes(obstructions.group(1), "OBS"),
    }


# DEF: die, pins with their shapes placed, and the layers that wires use
def orient(rect, orientation):
    left, bottom, right, top = rect
    corners = [(left, bottom), (right, top)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    if orientation not in turn:
        raise Unreadable(f"unknown orientation {orientation}")
    points = [turn[orientation](x, y) for x, y in corners]
    return (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
    left, bottom = int(die.group(1)), int(die.group(2))
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            rects = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not (place and rects):
                raise Unreadable(f"{path}: pin {name} has no placed shape")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in rects:
                box = orient(tuple(int(value) for value in corners), place.group(3))
                shapes.append((layer, (box[0] + x - left, box[1] + y - bottom, box[2] + x - left, box[3] + y - bottom)))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} pins, {len(pins)} were read")
    layers = {}
    for name in ("SPECIALNETS", "NETS"):
        nets = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not nets:
            raise Unreadable(f"{path} has no {name}")
        layers[name] = set(re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)", nets.group(1)))
    return {
        "scale": int(units.group(1)),
        "size": (int(die.group(3)) - left, int(die.group(4)) - bottom),
        "pins": pins,
        "signal_layers": layers["NETS"],
        "supply_layers": layers["SPECIALNETS"],
    }


# Liberty: a small reader of groups, simple and complex attributes
def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(outer=False):
        nonlocal position
        node = {"attributes": {}, "complex": defaultdict(list), "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                if outer:
                    raise Unreadable(f"{path}: a brace closes no group")
                position += 1
                return node
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["name"] = arguments[0] if arguments else ""
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["complex"][name].append(arguments)
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if not outer:
            raise Unreadable(f"{path}: a group is not closed")
        return node

    if tokens[:2] != ["library", "("]:
        raise Unreadable(f"{path} does not begin with a library group")
    root = group(outer=True)
    if root["attributes"] or root["complex"] or len(root["groups"]) != 1:
        raise Unreadable(f"{path}: text after the library group")
    return root["groups"][0]


def numbers(text, source):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise Unreadable(f"{source}: '{text}' holds something that is not a number")


class Table:
    """A lookup table with its axes by variable name, interpolated as a timer does between points."""

    def __init__(self, group, templates, source):
        template = templates.get(group["name"])
        if group["name"] == "scalar":
            template = {"variables": [], "indices": []}
        if template is None:
            raise Unreadable(f"{source}: no template {group['name']}")
        self.variables = template["variables"]
        self.axes = []
        for number, variable in enumerate(self.variables, 1):
            own = group["complex"].get(f"index_{number}")
            axis = numbers(own[0][0], source) if own else template["indices"][number - 1]
            if axis != sorted(axis):
                raise Unreadable(f"{source}: index of {variable} is not in order")
            self.axes.append(axis)
        rows = [numbers(row, source) for arguments in group["complex"].get("values", []) for row in arguments]
        if len(self.axes) == 2:
            shape_ok = len(rows) == len(self.axes[0]) and all(len(row) == len(self.axes[1]) for row in rows)
        else:
            rows = [value for row in rows for value in row]
            shape_ok = len(rows) == (len(self.axes[0]) if self.axes else 1)
        if not shape_ok:
            raise Unreadable(f"{source}: values do not fit the table's indices")
        self.rows = rows

    @staticmethod
    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0.0
        index = max(0, min(len(axis) - 2, sum(1 for point in axis[1:-1] if point <= value)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def at(self, point):
        if not self.axes:
            return self.rows[0]
        if len(self.axes) == 1:
            index, weight = self.locate(self.axes[0], point[self.variables[0]])
            upper = self.rows[min(index + 1, len(self.rows) - 1)]
            return self.rows[index] + weight * (upper - self.rows[index])
        first, across = self.locate(self.axes[0], point[self.variables[0]])
        second, along = self.locate(self.axes[1], point[self.variables[1]])

        def cell(row, column):
            return self.rows[min(row, len(self.rows) - 1)][min(column, len(self.rows[0]) - 1)]

        low = cell(first, second) + along * (cell(first, second + 1) - cell(first, second))
        high = cell(first + 1, second) + along * (cell(first + 1, second + 1) - cell(first + 1, second))
        return low + across * (high - low)


def common_points(slow, fast):
    """Points of both tables' indices that lie in the range both cover. An index end that lies past
    the other table's by under 1% of the range is taken at that table's end."""
    if sorted(slow.variables) != sorted(fast.variables):
        return None
    grids = []
    for variable in slow.variables:
        axes = (slow.axes[slow.variables.index(variable)], fast.axes[fast.variables.index(variable)])
        low = max(axis[0] for axis in axes)
        high = min(axis[-1] for axis in axes)
        if high < low:
            return None
        slack = 0.01 * (high - low)
        grids.append((variable, sorted({min(high, max(low, value)) for axis in axes for value in axis
                                        if low - slack <= value <= high + slack})))
    points = [{}]
    for variable, values in grids:
        points = [dict(point, **{variable: value}) for point in points for value in values]
    return points


def read_liberty(path, top):
    library = parse_liberty(path)
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == top]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")
    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            variables = [group["attributes"][f"variable_{number}"] for number in (1, 2, 3)
                         if f"variable_{number}" in group["attributes"]]
            indices = [numbers(group["complex"][f"index_{number}"][0][0], f"{path} {group['name']}")
                       for number in range(1, len(variables) + 1)]
            if len(variables) > 2:
                raise Unreadable(f"{path}: template {group['name']} has {len(variables)} variables")
            templates[group["name"]] = {"variables": variables, "indices": indices}

    bits = {}
    buses = {}
    arcs = {}
    supplies = {group["name"]: group["attributes"].get("pg_type") for group in cells[0]["groups"] if group["kind"] == "pg_pin"}

    def pin(group, direction):
        name = group["name"]
        direction = group["attributes"].get("direction", direction)
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no direction")
        bits[name] = direction
        for timing in (child for child in group["groups"] if child["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            key = (name, timing["attributes"].get("related_pin", ""), kind, "early" if "sdf_cond" in timing["attributes"] else "late")
            for table in (child for child in timing["groups"] if child["kind"] in DELAY_TABLES):
                arcs[key + (table["kind"],)] = Table(table, templates, f"{path} {name} {kind} {table['kind']}")

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pin(group, None)
        elif group["kind"] == "bus":
            kind = types.get(group["attributes"].get("bus_type"))
            if not kind:
                raise Unreadable(f"{path}: bus {group['name']} has no type")
            buses[group["name"]] = (int(kind["bit_from"]), int(kind["bit_to"]))
            for member in group["groups"]:
                if member["kind"] == "pin":
                    pin(member, group["attributes"].get("direction"))
    ports = ports_from_bits(bits, path)
    for name, (high, low) in buses.items():
        direction, msb, lsb = ports.get(name, (None, None, None))
        if (msb, lsb) != (max(high, low), min(high, low)):
            raise Unreadable(f"{path}: bus {name} is typed [{high}:{low}] but has pins [{msb}:{lsb}]")
        ports[name] = (direction, high, low)
    return ports, supplies, arcs


# SPEF: the capacitance unit and the total capacitance of every net
def read_spef(path):
    names = {}
    totals = {}
    unit = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    unit = " ".join(line.split()[1:])
                elif line.startswith("*D_NET"):
                    words = line.split()
                    totals[words[1]] = float(words[2])
                elif not totals and re.match(r"^\*\d+\s", line):
                    key, value = line.split()[:2]
                    names[key] = value
    except (OSError, ValueError, IndexError) as error:
        raise Unreadable(f"{path} cannot be read ({error})")
    if not (totals and unit):
        raise Unreadable(f"{path} has no nets or no capacitance unit")
    return unit, {names.get(key, key): value for key, value in totals.items()}


def same_extraction(first, second):
    """The first line at which two SPEF files differ, their *DATE lines aside, or None."""
    try:
        with open(first) as one, open(second) as other:
            lines = (line for line in one if not line.startswith("*DATE"))
            others = (line for line in other if not line.startswith("*DATE"))
            for number, (left, right) in enumerate(zip(lines, others), 1):
                if left != right:
                    return f"line {number} ({left.strip()[:60]} against {right.strip()[:60]})"
            left, right = next(lines, None), next(others, None)
            if left is not None or right is not None:
                return "length"
    except OSError as error:
        raise Unreadable(f"{first} or {second} cannot be read ({error.strerror})")
    return None


# Technology LEF: the widest spacing that each routing layer asks of a wide shape
def read_spacing(path):
    text = read_text(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    spacing = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.M | re.S)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
                values.extend(float(value) for value in row.split()[1:])
        if not values:
            raise Unreadable(f"{path}: routing layer {name} has no spacing")
        spacing[name] = max(values)
    if not (units and spacing):
        raise Unreadable(f"{path} has no database units or no routing layer")
    return int(units.group(1)), spacing


# The block's own timing of the compared arcs: mode, corner, kind, port, edge, value in ps
def read_block_timing(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("\t")
        try:
            mode, corner, kind, port, edge, value = words
            rows.append((mode, corner.lower(), kind, port, edge, float(value)))
        except ValueError:
            raise Unreadable(f"{path} line {number} is not mode, corner, kind, port, edge and value: {line}")
    if not rows:
        raise Unreadable(f"{path} holds no arc")
    return rows


# A session that read one mode's constraints at one corner
def read_sdc_log(path):
    text = read_text(path)
    begin = re.search(r"^views-sdc: reading (\S+)$", text, re.M)
    end = re.search(r"^views-sdc: read (\S+) at (\S+)$", text, re.M)
    counts = re.search(r"^views-sdc: (\d+) clocks, (\d+) inputs, (\d+) outputs$", text, re.M)
    if not (begin and end and counts and begin.end() < end.start()):
        raise Unreadable(f"{path}: the session did not read its constraints to the end")
    messages = [line for line in text[begin.end():end.start()].splitlines()
                if re.search(r"warning|error|stopped", line, re.I)]
    return end.group(1), end.group(2).lower(), messages, tuple(int(value) for value in counts.groups())


# GDS: the top cells and the top cell's extent in microns
def read_gds(path):
    try:
        import klayout.db
    except ImportError:
        raise Unreadable("the GDS cannot be read: Python has no klayout module")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} cannot be read ({error})")
    tops = layout.top_cells()
    if not tops:
        raise Unreadable(f"{path} has no cell")
    box = tops[0].dbbox()
    return [cell.name for cell in tops], (box.left, box.bottom, box.right, box.top)


def union_area(rects):
    edges = sorted({x for box in rects for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in rects if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def describe(port):
    direction, msb, lsb = port
    return f"{direction} [{msb}:{lsb}]" if msb is not None else direction


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        print(f"FAIL {CHECK}: {message}")
        self.failures += 1

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")


def compare_ports(report, views):
    reference_name, reference = views[0]
    for name, ports in views[1:]:
        for port in sorted(set(reference) | set(ports)):
            if port not in ports:
                report.fail(f"{port} is in the {reference_name} but not in the {name}")
            elif port not in reference:
                report.fail(f"{port} is in the {name} but not in the {reference_name}")
            elif ports[port] != reference[port]:
                report.fail(f"{port} is {describe(reference[port])} in the {reference_name} "
                            f"but {describe(ports[port])} in the {name}")
    bits = sum(1 if msb is None else abs(msb - lsb) + 1 for _, msb, lsb in reference.values())
    report.figure("ports", len(reference))
    report.figure("port_bits", bits)
    report.figure("port_views_compared", len(views))


# Kinds of the block's own timing: the view's timing type, its early or late group and its tables
COMPARED = {
    "setup": ("setup_rising", "late", "constraint"),
    "hold": ("hold_rising", "late", "constraint"),
    "clock_to_output_late": ("rising_edge", "late", "cell"),
    "clock_to_output_early": ("rising_edge", "early", "cell"),
    "minimum_period": ("minimum_period", "late", "constraint"),
}


def table_point(table, point):
    """The table's value at a point that must lie on its indices, or None."""
    for variable, axis in zip(table.variables, table.axes):
        if variable not in point or not any(abs(value - point[variable]) < 1e-6 for value in axis):
            return None
    return table.at(point)


def rect_distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--netlist", required=True, help="the simulation netlist")
    parser.add_argument("--lvs-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="MODE:CORNER=PATH for each timing view")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], help="slow corner first")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signoff-spef", nargs="*", default=[], help="sign-off's extractions of the same layout")
    parser.add_argument("--block-timing", nargs="*", default=[])
    parser.add_argument("--sdc-logs", nargs="*", default=[])
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--data-slew", type=float, required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--no-arc", nargs="*", default=[], help="ports that have no arc in any view")
    parser.add_argument("--supplies", nargs="+", default=["VDD:POWER", "VSS:GROUND"])
    arguments = parser.parse_args()

    report = Report()
    supplies = dict(item.split(":") for item in arguments.supplies)
    wanted = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    try:
        layout = read_def(arguments.layout)
        lef = read_lef(arguments.lef, arguments.top)
        scale, spacing = read_spacing(arguments.tech_lef)
        netlist = read_netlist(arguments.netlist, arguments.top)
        lvs_netlist = read_netlist(arguments.lvs_netlist, arguments.top)
        libraries = {}
        for item in arguments.liberty:
            match = re.fullmatch(r"(\w+):(\w+)=(.+)", item)
            if not match:
                raise Unreadable(f"--liberty {item} is not MODE:CORNER=PATH")
            libraries[(match.group(1), match.group(2).lower())] = read_liberty(match.group(3), arguments.top)
        spef_unit, spef = read_spef(arguments.spef)
        block_rows = [row for path in arguments.block_timing for row in read_block_timing(path)]
        sdc_reads = [read_sdc_log(path) + (path,) for path in arguments.sdc_logs]
        gds_tops, gds_box = read_gds(arguments.gds)
    except Unreadable as error:
        print(f"FAIL {CHECK}: {error}")
        sys.exit(1)
    for key in wanted:
        if key not in libraries:
            report.fail(f"no Liberty view of mode {key[0]} at {key[1].upper()}")
    for key in set(libraries) - set(wanted):
        report.fail(f"a Liberty view of mode {key[0]} at {key[1].upper()} is not among the modes and corners")
    libraries = {key: value for key, value in libraries.items() if key in wanted}
    names = {key: f"{key[0]} {key[1].upper()} Liberty" for key in libraries}

    # Ports, directions and bus ranges
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin[1] not in ("POWER", "GROUND")}
    direction_words = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    try:
        lef_ports = ports_from_bits({name: direction_words.get(pin[0], pin[0]) for name, pin in lef_signals.items()},
                                    arguments.lef)
    except Unreadable as error:
        report.fail(str(error))
        lef_ports = {}
    lvs_signals = {name: port for name, port in lvs_netlist.items() if name not in supplies}
    compare_ports(report, [("simulation netlist", netlist), ("LVS netlist", lvs_signals), ("LEF", lef_ports)]
                  + [(names[key], libraries[key][0]) for key in sorted(libraries)])

    # Supplies
    for name, use in supplies.items():
        pin = lef["pins"].get(name)
        if not pin or pin[1] != use:
            report.fail(f"the LEF has no {use} pin {name}")
        if name not in lvs_netlist:
            report.fail(f"the LVS netlist has no port {name}")
        if name in netlist:
            report.fail(f"the simulation netlist has a port {name}")
        for key, (_, found, _) in sorted(libraries.items()):
            if name not in found:
                report.fail(f"the {names[key]} has no pg_pin {name}")

    # Outline and pins against the final DEF
    if lef["scale"] != layout["scale"]:
        report.fail(f"the LEF counts {lef['scale']} units a micron, the DEF {layout['scale']}")
    scale = layout["scale"]
    width, height = (value / scale for value in layout["size"])
    report.figure("die_um", f"{width:.3f}x{height:.3f}")
    if lef["size"] != layout["size"]:
        report.fail(f"the LEF size {lef['size'][0] / scale:.3f} x {lef['size'][1] / scale:.3f} um is not the die "
                    f"{width:.3f} x {height:.3f} um")
    matched = 0
    for name in sorted(set(layout["pins"]) | set(lef["pins"])):
        if name not in lef["pins"]:
            report.fail(f"DEF pin {name} is not in the LEF")
            continue
        if name not in layout["pins"]:
            report.fail(f"LEF pin {name} is not in the DEF")
            continue
        direction, use, _ = layout["pins"][name]
        if (direction, use) != lef["pins"][name][:2]:
            report.fail(f"pin {name} is {' '.join(lef['pins'][name][:2])} in the LEF but {direction} {use} in the DEF")
            continue
        expected = sorted(layout["pins"][name][2])
        found = sorted(lef["pins"][name][2])
        if expected != found:
            layer, box = (expected or [("none", (0, 0, 0, 0))])[0]
            shown = (found or [("none", (0, 0, 0, 0))])[0]
            report.fail(f"pin {name} is {shown[0]} {[value / scale for value in shown[1]]} in the LEF "
                        f"but {layer} {[value / scale for value in box]} in the DEF")
            continue
        matched += 1
    report.figure("lef_pins_on_def", matched)

    # Obstructions: signal layers blocked whole but for their pins, supply layers blocked or pins, and
    # every pin clear of the obstructions of its layer by the spacing that a wide shape needs
    obstructions = defaultdict(list)
    for layer, box in lef["obstructions"]:
        obstructions[layer].append(box)
    pin_layers = {layer for _, _, shapes in lef["pins"].values() for layer, _ in shapes}
    die_area = layout["size"][0] * layout["size"][1]
    for layer in sorted(layout["signal_layers"]):
        share = union_area(obstructions[layer]) / die_area
        report.figure(f"obstruction_share_{layer}", f"{share:.4f}")
        if share < 0.99:
            report.fail(f"the DEF routes signals on {layer} but the LEF blocks only {share:.1%} of the die there")
    for layer in sorted(layout["supply_layers"] - layout["signal_layers"]):
        if not obstructions[layer] and layer not in pin_layers:
            report.fail(f"the DEF has supply wires on {layer} but the LEF has neither obstruction nor pin there")
    closest = {}
    for name, (_, _, shapes) in sorted(lef["pins"].items()):
        for layer, box in shapes:
            if layer not in spacing:
                report.fail(f"pin {name} is on {layer}, which the technology LEF does not route")
                break
            needed = spacing[layer] * scale
            gap = min((rect_distance(box, other) for other in obstructions[layer]), default=None)
            if gap is None:
                continue
            closest[layer] = min(gap, closest.get(layer, gap))
            if gap < needed - 0.5:
                report.fail(f"pin {name} is {gap / scale:.3f} um from an obstruction on {layer}, "
                            f"where a wide shape needs {spacing[layer]:.3f} um")
                break
    for layer, gap in sorted(closest.items()):
        report.figure(f"pin_clearance_{layer}_um", f"{gap / scale:.3f} (needed {spacing[layer]:.3f})")

    # GDS: one top cell of the block's name, with the LEF's size
    report.figure("gds_top_cells", ",".join(gds_tops))
    if gds_tops != [arguments.top]:
        report.fail(f"the GDS has top cells {', '.join(gds_tops)}, not {arguments.top} alone")
    box = tuple(round(value * scale) for value in gds_box)
    report.figure("gds_extent_um", "x".join(f"{value:.3f}" for value in gds_box))
    if box != (0, 0) + lef["size"]:
        report.fail(f"the GDS extends over {', '.join(f'{value:.3f}' for value in gds_box)} um, "
                    f"not the LEF's 0, 0, {lef['size'][0] / scale:.3f}, {lef['size'][1] / scale:.3f} um")

    # The fast view against the slow one, mode by mode, value by value on the same table points
    slow_corner, fast_corner = arguments.corners[0], arguments.corners[-1]
    for mode in arguments.modes:
        if (mode, slow_corner) not in libraries or (mode, fast_corner) not in libraries:
            continue
        slow_arcs = libraries[(mode, slow_corner)][2]
        fast_arcs = libraries[(mode, fast_corner)][2]
        compared = 0
        constraint_tables = 0
        worst = None
        for key in sorted(set(slow_arcs) & set(fast_arcs)):
            if key[2] not in FASTER:
                constraint_tables += 1
                continue
            slow, fast = slow_arcs[key], fast_arcs[key]
            points = common_points(slow, fast)
            if not points:
                report.fail(f"arc {' '.join(key)} of {mode} has no table point in common at SS and FF")
                continue
            compared += 1
            for point in points:
                slow_value, fast_value = slow.at(point), fast.at(point)
                if slow_value <= 0:
                    report.fail(f"arc {' '.join(key)} of {mode} is {slow_value:.2f} at SS")
                    break
                ratio = fast_value / slow_value
                if worst is None or ratio > worst[0]:
                    worst = (ratio, key, fast_value, slow_value)
                if fast_value >= slow_value:
                    report.fail(f"arc {' '.join(key)} of {mode} is {fast_value:.2f} at FF against {slow_value:.2f} at SS")
                    break
        only = len(set(slow_arcs) ^ set(fast_arcs))
        if only:
            report.fail(f"{only} arc tables of {mode} are in only one of its Liberty views")
        report.figure(f"arc_tables_compared_{mode}", compared)
        report.figure(f"arc_tables_setup_hold_{mode}", constraint_tables)
        if not compared:
            report.fail(f"no arc of the {mode} Liberty views could be compared")
        else:
            ratio, key, fast, slow = worst
            report.figure(f"worst_ff_ss_ratio_{mode}", f"{ratio:.3f}")
            report.figure(f"worst_ff_ss_arc_{mode}", f"{key[1]}->{key[0]}:{key[2]}:{key[3]}:{key[4]}:{fast:.2f}/{slow:.2f}")

    # Every signal port has an arc in some view, but for those listed
    bits = set()
    for name, (_, msb, lsb) in netlist.items():
        if msb is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1))
    timed = {key[0] for _, _, arcs in libraries.values() for key in arcs}
    untimed = sorted(bits - timed)
    report.figure("ports_without_arcs", ",".join(untimed) or "none")
    for name in untimed:
        if bus_of(name)[0] not in arguments.no_arc:
            report.fail(f"port {name} has no arc in any Liberty view")
    for name in arguments.no_arc:
        if any(bus_of(bit)[0] == name for bit in bits & timed):
            report.fail(f"port {name} is listed as having no arc but has one")
        if not any(bus_of(bit)[0] == name for bit in bits):
            report.fail(f"port {name} is listed as having no arc but is no port")

    # Parasitics: sign-off's extraction, as handed over
    report.figure("spef_nets", len(spef))
    report.figure("spef_capacitance", f"{sum(spef.values()):.3f} {spef_unit.replace(' ', '')}")
    for path in arguments.signoff_spef:
        try:
            difference = same_extraction(arguments.spef, path)
        except Unreadable as error:
            report.fail(str(error))
            continue
        if difference:
            report.fail(f"the hand-off SPEF and {path} differ at {difference}")
    report.figure("spef_equal_to_signoff", len(arguments.signoff_spef))
    if not arguments.signoff_spef:
        report.fail("the hand-off SPEF was compared with no extraction of sign-off's")

    # Arcs of each view against the block's own timing at the same table point
    point = {"related_pin_transition": arguments.clock_slew, "constrained_pin_transition": arguments.data_slew,
             "input_net_transition": arguments.clock_slew, "total_output_net_capacitance": arguments.load}
    measured = defaultdict(int)
    worst = None
    for mode, corner, kind, port, edge, value in block_rows:
        if (mode, corner) not in libraries:
            report.fail(f"the block was timed in {mode} at {corner.upper()}, which has no view")
            continue
        if kind not in COMPARED or edge not in ("rise", "fall"):
            report.fail(f"unknown arc {kind} {edge} in the block's timing")
            continue
        timing_type, group, prefix = COMPARED[kind]
        table_kind = f"{edge}_{prefix}" if prefix == "constraint" else f"cell_{edge}"
        arcs = libraries[(mode, corner)][2]
        table = arcs.get((port, "clk", timing_type, group, table_kind))
        if table is None:
            report.fail(f"the {names[(mode, corner)]} has no {timing_type} {table_kind} arc on {port}")
            continue
        viewed = table_point(table, point)
        if viewed is None:
            report.fail(f"the {kind} table of {port} in the {names[(mode, corner)]} has no index at the compared point")
            continue
        difference = viewed - value
        measured[(mode, corner)] += 1
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, mode, corner, kind, port, edge, viewed, value)
        if abs(difference) > arguments.tolerance_ps:
            report.fail(f"{kind} {port} {edge} is {viewed:.2f} ps in the {names[(mode, corner)]} "
                        f"against {value:.2f} ps in the block's own timing")
    for key in wanted:
        kinds = {row[2] for row in block_rows if (row[0], row[1]) == key}
        if set(COMPARED) - kinds:
            report.fail(f"the block's timing in {key[0]} at {key[1].upper()} lacks {', '.join(sorted(set(COMPARED) - kinds))}")
        report.figure(f"arcs_against_block_{key[0]}_{key[1]}", measured[key])
    if worst:
        difference, mode, corner, kind, port, edge, viewed, value = worst
        report.figure("arc_difference_worst_ps", f"{difference:+.2f} ({mode} {corner.upper()} {kind} {port} {edge}, "
                                                 f"{viewed:.2f} against {value:.2f})")

    # Each mode's constraints read at each corner with only that corner's libraries
    read = set()
    for mode, corner, messages, counts, path in sdc_reads:
        read.add((mode, corner))
        for message in messages[:5]:
            report.fail(f"reading the {mode} constraints at {corner.upper()}: {message.strip()}")
        if counts[0] < 1:
            report.fail(f"the {mode} constraints read at {corner.upper()} create no clock")
    for key in wanted:
        if key not in read:
            report.fail(f"the {key[0]} constraints were not read at {key[1].upper()}")
    report.figure("sdc_reads", len(read & set(wanted)))

    if report.failures:
        print(f"check-views: {report.failures} misses")
        sys.exit(1)
    print(f"check-views: {len(netlist)} ports agree in the netlists, the LEF and {len(libraries)} Liberty views, "
          f"{matched} LEF pins lie on the DEF, {sum(measured.values())} arcs agree with the block's timing, "
          f"the constraints read at every corner")


if __name__ == "__main__":
    main()
