#!/usr/bin/env python3
"""Outline and pins of an abstract LEF against those of a released one.

With --pins-only, the abstract of another outline is compared: the same pin names, each with the
same direction, use, layer and edge of the block, and the outline is not compared. With --outline-pins,
the abstract of a block with other contents is compared: the outline, and every pin by direction, use
and the layer and rectangles of each port, the supply pins included, but not the obstructions."""

import argparse
import re
import sys

CHECK = "compare-lef"
SHOWN = 10


class Unreadable(Exception):
    pass


def read_abstract(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path} has no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+(\S+)\s+(\S+)\s+(\S+)\s*(\w*)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: {top} has no SIZE")

    pins = {}
    ports = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        shapes = []
        port_shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["PORT"]:
                port_shapes.append([])
                layer = None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or not port_shapes or len(words) != 6 or words[5] != ";":
                    raise Unreadable(f"{path}: unreadable shape of pin {name}: {line.strip()}")
                shape = (layer, tuple(round(float(value) * 1000) for value in words[1:5]))
                shapes.append(shape)
                port_shapes[-1].append(shape)
            elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                raise Unreadable(f"{path}: pin {name} has a {words[0]}, which is not compared")
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", sorted(shapes))
        ports[name] = sorted(tuple(sorted(port)) for port in port_shapes)
    if not pins:
        raise Unreadable(f"{path}: {top} has no pins")
    # Without an ORIGIN statement the origin is 0 0
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "foreign": foreign.groups() if foreign else None, "pins": pins, "ports": ports}


def edges(abstract, shapes):
    """The edges of the block that a pin's shapes touch."""
    width, height = (round(value * 1000) for value in abstract["size"])
    found = set()
    for _, (left, bottom, right, top) in shapes:
        for edge, touches in (("west", left <= 0), ("south", bottom <= 0), ("east", right >= width),
                              ("north", top >= height)):
            if touches:
                found.add(edge)
    return "+".join(sorted(found)) or "inside"


def compare_pins(released, current, released_path):
    misses = []
    for name in sorted(set(released["pins"]) - set(current["pins"])):
        misses.append(f"pin {name} of the release is missing")
    for name in sorted(set(current["pins"]) - set(released["pins"])):
        misses.append(f"pin {name} is not in the release")
    same = 0
    for name in sorted(set(released["pins"]) & set(current["pins"])):
        before, after = released["pins"][name], current["pins"][name]
        seen = [(before[0], before[1], sorted({layer for layer, _ in before[2]}), edges(released, before[2])),
                (after[0], after[1], sorted({layer for layer, _ in after[2]}), edges(current, after[2]))]
        if seen[0] == seen[1]:
            same += 1
            continue
        misses.append(f"pin {name} is {seen[1][0]} {seen[1][1]} on {' '.join(seen[1][2])} at the {seen[1][3]} edge "
                      f"against {seen[0][0]} {seen[0][1]} on {' '.join(seen[0][2])} at the {seen[0][3]} edge "
                      "in the release")
    by_edge = {}
    for pin in current["pins"].values():
        edge = edges(current, pin[2])
        by_edge[edge] = by_edge.get(edge, 0) + 1
    print(f"FIGURE lef_size_um {current['size'][0]:g} x {current['size'][1]:g}")
    print(f"FIGURE lef_pins {len(current['pins'])}")
    print("FIGURE lef_pins_by_edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(by_edge.items())))
    print(f"FIGURE lef_pins_as_released {same} of {len(released['pins'])} (name, direction, use, layer, edge)")
    for miss in misses[:SHOWN]:
        print(f"FAIL {CHECK}: {miss}")
    if len(misses) > SHOWN:
        print(f"FAIL {CHECK}: {len(misses) - SHOWN} more differences")
    if misses:
        sys.exit(1)
    print(f"{CHECK}: {len(current['pins'])} pins by name, direction, use, layer and edge as in {released_path}")


def shape_text(shapes):
    return "; ".join(f"{layer} {' '.join(f'{value / 1000:g}' for value in rect)}" for layer, rect in shapes)


def outline_misses(released, current):
    misses = []
    for item in ("size", "origin"):
        if released[item] != current[item]:
            misses.append(f"{item.upper()} is {current[item][0]:g} {current[item][1]:g} against "
                          f"{released[item][0]:g} {released[item][1]:g} in the release")
    if released["foreign"] != current["foreign"]:
        misses.append(f"FOREIGN is {current['foreign']} against {released['foreign']} in the release")
    return misses


def compare_outline_pins(released, current, released_path, supply_layer):
    misses = outline_misses(released, current)
    for name in sorted(set(released["pins"]) - set(current["pins"])):
        misses.append(f"pin {name} of the release is missing")
    for name in sorted(set(current["pins"]) - set(released["pins"])):
        misses.append(f"pin {name} is not in the release")

    # The release must have supply pins, on the supply layer when one is given
    supplies = sorted(name for name, pin in released["pins"].items() if pin[1] in ("POWER", "GROUND"))
    if not supplies:
        misses.append(f"{released_path} has no supply pin (USE POWER or GROUND) to compare")
    for name in supplies:
        layers = sorted({layer for layer, _ in released["pins"][name][2]})
        if supply_layer and layers != [supply_layer]:
            misses.append(f"supply pin {name} of the release is on {' '.join(layers)}, not {supply_layer}")

    same = 0
    for name in sorted(set(released["pins"]) & set(current["pins"])):
        before, after = released["pins"][name], current["pins"][name]
        kind = "supply pin" if name in supplies else "pin"
        if before[:2] == after[:2] and released["ports"][name] == current["ports"][name]:
            same += 1
            continue
        if before[:2] != after[:2]:
            misses.append(f"{kind} {name} is {' '.join(after[:2])} against {' '.join(before[:2])} in the release")
        if released["ports"][name] == current["ports"][name]:
            continue
        added = sorted(set(after[2]) - set(before[2]))
        lost = sorted(set(before[2]) - set(after[2]))
        if len(before[2]) == 1 and len(after[2]) == 1:
            misses.append(f"{kind} {name} is {shape_text(after[2])} against {shape_text(before[2])} in the release")
        elif added or lost:
            misses.append(f"{kind} {name} has {len(added)} rectangles that the release lacks "
                          f"({shape_text(added[:2]) or 'none'}) and lacks {len(lost)} of the release's "
                          f"({shape_text(lost[:2]) or 'none'})")
        else:
            misses.append(f"{kind} {name} groups its rectangles into {len(current['ports'][name])} ports, "
                          f"other than the release's {len(released['ports'][name])}")

    shapes = sum(len(pin[2]) for pin in current["pins"].values())
    print(f"FIGURE lef_size_um {current['size'][0]:g} x {current['size'][1]:g}")
    print(f"FIGURE lef_origin_um {current['origin'][0]:g} {current['origin'][1]:g}")
    print(f"FIGURE lef_pins {len(current['pins'])} ({shapes} shapes)")
    print(f"FIGURE lef_pins_as_released {same} of {len(released['pins'])} (name, direction, use, port layers and rectangles)")
    for name in supplies:
        _, use, pin_shapes = released["pins"][name]
        layers = " ".join(sorted({layer for layer, _ in pin_shapes}))
        kept = current["pins"].get(name, ())[:2] == released["pins"][name][:2] \
            and current["ports"].get(name) == released["ports"][name]
        found = "as released" if kept else "not as released"
        print(f"FIGURE lef_supply_pin {name} {use} {len(pin_shapes)} rectangles on {layers}, {found}")
    for miss in misses[:SHOWN]:
        print(f"FAIL {CHECK}: {miss}")
    if len(misses) > SHOWN:
        print(f"FAIL {CHECK}: {len(misses) - SHOWN} more differences")
    if misses:
        sys.exit(1)
    print(f"{CHECK}: outline and {len(current['pins'])} pins, supply pins {' '.join(supplies)} among them, "
          f"as in {released_path}; obstructions not compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--released", required=True, help="the released abstract")
    parser.add_argument("--lef", required=True, help="the abstract to compare")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--pins-only", action="store_true",
                       help="another outline: pin names, direction, use, layer and edge alone")
    modes.add_argument("--outline-pins", action="store_true",
                       help="other contents: outline and every pin's ports exactly, obstructions aside")
    parser.add_argument("--supply-layer", help="with --outline-pins, the layer of the release's supply pins")
    arguments = parser.parse_args()
    if arguments.supply_layer and not arguments.outline_pins:
        parser.error("--supply-layer goes with --outline-pins")

    try:
        released = read_abstract(arguments.released, arguments.top)
        current = read_abstract(arguments.lef, arguments.top)
    except Unreadable as error:
        print(f"FAIL {CHECK}: {error}")
        sys.exit(1)

    if arguments.pins_only:
        compare_pins(released, current, arguments.released)
        return
    if arguments.outline_pins:
        compare_outline_pins(released, current, arguments.released, arguments.supply_layer)
        return

    misses = outline_misses(released, current)
    for name in sorted(set(released["pins"]) - set(current["pins"])):
        misses.append(f"pin {name} of the release is missing")
    for name in sorted(set(current["pins"]) - set(released["pins"])):
        misses.append(f"pin {name} is not in the release")
    same = 0
    for name in sorted(set(released["pins"]) & set(current["pins"])):
        before, after = released["pins"][name], current["pins"][name]
        if before == after:
            same += 1
            continue
        if before[:2] != after[:2]:
            misses.append(f"pin {name} is {' '.join(after[:2])} against {' '.join(before[:2])} in the release")
        if before[2] != after[2]:
            misses.append(f"pin {name} is {shape_text(after[2])} against {shape_text(before[2])} in the release")

    shapes = sum(len(pin[2]) for pin in current["pins"].values())
    print(f"FIGURE lef_size_um {current['size'][0]:g} x {current['size'][1]:g}")
    print(f"FIGURE lef_origin_um {current['origin'][0]:g} {current['origin'][1]:g}")
    print(f"FIGURE lef_pins {len(current['pins'])} ({shapes} shapes)")
    print(f"FIGURE lef_pins_as_released {same} of {len(released['pins'])}")
    for miss in misses[:SHOWN]:
        print(f"FAIL {CHECK}: {miss}")
    if len(misses) > SHOWN:
        print(f"FAIL {CHECK}: {len(misses) - SHOWN} more differences")
    if misses:
        sys.exit(1)
    print(f"{CHECK}: outline and {len(current['pins'])} pins as in {arguments.released}")


if __name__ == "__main__":
    main()
