"""Cell sizes from LEF and the outline, core and components of a DEF, for the layout checks."""

import re
import sys


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")


# Macros as {name: (width, height, class)} and sites as {name: (width, height)}, in um
def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)\s*$(.*?)^END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                continue
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
                continue
            category = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            macros[name] = (float(size.group(1)), float(size.group(2)), category.group(1) if category else "")
    if not macros or not sites:
        raise Unreadable(f"no sized macros or sites in {' '.join(paths)}")
    return macros, sites


class Layout:
    def __init__(self, path, sites):
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+([^;]+);", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (units and die and section):
            raise Unreadable(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
        scale = float(units.group(1))

        points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) < 2:
            raise Unreadable(f"the die area of {path} has {len(points)} points")
        self.die = (min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points), max(y for _, y in points))

        # The core is the extent of the placement rows
        boxes = []
        for site, x, y, across, up, step_x, step_y in re.findall(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            if site not in sites:
                raise Unreadable(f"site {site} of {path} is in no LEF")
            width, height = sites[site]
            left, bottom = int(x) / scale, int(y) / scale
            boxes.append((left, bottom, left + (int(across) - 1) * int(step_x) / scale + width,
                          bottom + (int(up) - 1) * int(step_y) / scale + height))
        if not boxes:
            raise Unreadable(f"{path} has no rows")
        self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))

        self.components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
        if len(self.components) != int(section.group(1)):
            raise Unreadable(f"{path} declares {section.group(1)} components, {len(self.components)} were read")


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)
