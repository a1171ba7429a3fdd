#!/usr/bin/env python3
"""Components, pins and nets that differ between two DEFs of one block, held to an ECO's own lists"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL def-changes: {message}")
    sys.exit(1)


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            fail(f"{path} has no {name} section")
        entries = {}
        for entry in re.split(r"\n(?=\s*- )", match.group(2).strip("\n")):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{path}: unreadable {name} entry: {entry[:80]}")
            entries[words[1]] = "\n".join(line.strip() for line in entry.splitlines())
        if len(entries) != int(match.group(1)):
            fail(f"{path} declares {match.group(1)} {name}, {len(entries)} were read")
        found[name] = entries
    header = text[:text.index("\nCOMPONENTS ")]
    found["HEADER"] = {"": "\n".join(line for line in header.splitlines() if not line.startswith("#"))}
    return found


# First column of a report with a header line
def listed(path):
    try:
        lines = open(path).read().splitlines()[1:]
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    return {line.split()[0] for line in lines if line.strip()}


# Coordinates of a DEF entry, offsets of rectangles left out
def points(entry):
    entry = re.sub(r"RECT \([^)]*\)", "", entry)
    return [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", entry)]


def connections(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0]))


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--instances", required=True, help="the ECO's report of the instances it changed, added or removed")
parser.add_argument("--nets", required=True, help="the ECO's report of the nets it routed again")
parser.add_argument("--near", type=float, default=10.0,
                    help="um within which the router may move another net's wire to make way")
parser.add_argument("--out", required=True)
parser.add_argument("--nets-out", help="every changed net, one a line")
options = parser.parse_args()

before = sections(options.before)
after = sections(options.after)
allowed = {"COMPONENTS": listed(options.instances), "NETS": listed(options.nets)}

# Places of the changed components, before and after
places = []
for name in before["COMPONENTS"].keys() | after["COMPONENTS"].keys():
    old, new = before["COMPONENTS"].get(name), after["COMPONENTS"].get(name)
    if old != new:
        places += points(old or "") + points(new or "")
reach = round(options.near * 1000)

# A net that the ECO did not route again may still have been moved by the router to make way,
# keeping its connections: where its released wire passes near a changed component, or where the
# changed part of its wire lies near the changed part of a net so moved
def wire_lines(entry):
    return {re.sub(r"^(\+ ROUTED|NEW) ", "", line) for line in entry.splitlines()}


def changed_points(name):
    old, new = wire_lines(before["NETS"][name]), wire_lines(after["NETS"][name])
    return points("\n".join(old ^ new))


def near(first, second):
    return any(max(abs(x - px), abs(y - py)) <= reach for x, y in first for px, py in second)


candidates = [name for name in before["NETS"].keys() & after["NETS"].keys()
              if before["NETS"][name] != after["NETS"][name] and name not in allowed["NETS"]
              and connections(before["NETS"][name]) == connections(after["NETS"][name])]
moved_aside = {}
frontier = [name for name in candidates if near(points(before["NETS"][name]), places)]
for name in frontier:
    moved_aside[name] = "passes a changed component"
while frontier:
    reached = [changed_points(name) for name in frontier]
    frontier = [name for name in candidates if name not in moved_aside
                and any(near(changed_points(name), moved) for moved in reached)]
    for name in frontier:
        moved_aside[name] = "beside a net moved aside"


lines = []
counts = {}
unlisted = []
for section in ("HEADER", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
    old, new = before[section], after[section]
    added = sorted(new.keys() - old.keys())
    removed = sorted(old.keys() - new.keys())
    changed = sorted(name for name in old.keys() & new.keys() if old[name] != new[name])
    counts[section] = (len(changed), len(added), len(removed))
    for kind, names in (("changed", changed), ("added", added), ("removed", removed)):
        for name in names:
            if section == "COMPONENTS":
                text = f"{old.get(name, '')} -> {new.get(name, '')}" if kind == "changed" else (new.get(name) or old[name])
                text = " ".join(text.split())
                lines.append(f"{section} {kind} {name}: {text}")
            else:
                lines.append(f"{section} {kind} {name or '(header)'}")
            if name in allowed.get(section, set()):
                continue
            if section == "NETS" and name in moved_aside:
                lines[-1] += f" (moved aside by the router, {moved_aside[name]})"
            else:
                unlisted.append(f"{section.lower()} {name or 'header'} {kind}")

with open(options.out, "w") as out:
    out.write("\n".join(lines) + "\n")
if options.nets_out:
    with open(options.nets_out, "w") as out:
        out.write("".join(f"{line.split()[2]}\n" for line in lines if line.startswith("NETS ")))
for section, (changed, added, removed) in counts.items():
    print(f"FIGURE def_changes_{section.lower()} changed {changed} added {added} removed {removed}")
print(f"FIGURE def_changes_nets_moved_aside {sum(1 for line in lines if 'moved aside' in line)}")
for item in unlisted[:20]:
    print(f"FAIL def-changes: {item}, that the ECO did not list")
if unlisted:
    fail(f"{len(unlisted)} differences that the ECO did not list, see {options.out}")
print(f"def-changes: {sum(sum(count) for count in counts.values())} differences, every one listed by the ECO, "
      f"see {options.out}")
