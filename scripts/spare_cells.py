#!/usr/bin/env python3
"""Spare cells of a routed DEF: the number of groups, each group's mix of cells, and every input of a
group tied to the group's own tie cell with no output connected."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL spare-cells: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--groups", type=int, required=True, help="number of spare groups")
parser.add_argument("--mix", nargs="+", required=True,
                    help="role=MASTER:INPUTS for each cell of a group; the tie cell has 0 inputs")
arguments = parser.parse_args()

mix = {}
for item in arguments.mix:
    match = re.fullmatch(r"(\w+)=(\w+):(\d+)", item)
    if not match:
        fail(f"cannot read the mix item {item}")
    mix[match.group(1)] = (match.group(2), int(match.group(3)))
ties = [role for role, (_, inputs) in mix.items() if inputs == 0]
if len(ties) != 1:
    fail("the mix must hold exactly one tie cell, with 0 inputs")
tie = ties[0]

try:
    text = open(arguments.def_file).read()
except OSError as error:
    fail(f"{arguments.def_file} cannot be read ({error.strerror})")


def section(name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"{arguments.def_file} has no {name} section")
    return text[start:end]


cells = {}
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M):
    if name.startswith("spare_"):
        cells[name] = master

groups = {}
for name, master in cells.items():
    match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
    if not match:
        fail(f"spare cell {name} does not follow spare_NN_ROLE")
    groups.setdefault(match.group(1), {})[match.group(2)] = master
if len(groups) != arguments.groups:
    fail(f"{len(groups)} spare groups, not {arguments.groups}")
for index, members in sorted(groups.items()):
    if set(members) != set(mix):
        fail(f"group {index} holds {sorted(members)}, not {sorted(mix)}")
    for role, master in members.items():
        if master != mix[role][0]:
            fail(f"spare_{index}_{role} is {master}, not {mix[role][0]}")

# Every net that touches a spare pin must be its group's tie net, driven by the group's tie cell
connected = {name: 0 for name in cells}
for entry in re.split(r"\n(?=\s*- )", section("NETS"))[1:]:
    head = entry.split("+", 1)[0]
    net = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    spare_pins = [(inst, pin) for inst, pin in pins if inst in cells]
    if not spare_pins:
        continue
    match = re.fullmatch(r"spare_(\d+)_low", net)
    if not match:
        inst, pin = spare_pins[0]
        fail(f"{inst}/{pin} is on net {net}, not on its group's tie net")
    index = match.group(1)
    if len(spare_pins) != len(pins):
        fail(f"net {net} reaches cells outside the spare groups")
    for inst, pin in spare_pins:
        if not inst.startswith(f"spare_{index}_"):
            fail(f"{inst}/{pin} is on group {index}'s tie net")
        connected[inst] += 1
for name, count in sorted(connected.items()):
    role = name.split("_", 2)[2]
    wanted = 1 if role == tie else mix[role][1]
    if count != wanted:
        fail(f"{name} has {count} pins on its tie net, not {wanted}")

print(f"FIGURE spare_groups {len(groups)}")
print(f"FIGURE spare_cells {len(cells)}")
print(f"spare-cells: {len(groups)} groups of {len(mix)} cells, every input tied low by its group, no output connected")
