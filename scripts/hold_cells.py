#!/usr/bin/env python3
"""Hold-repair cells of a flat netlist, by what their fan-out reaches.

A hold-repair cell is an instance whose name is the prefix (hold by default) and a
number, which is how the flow's hold repair names the buffers it inserts. Nothing
else is counted: rebuffers, port buffers and the clock tree have names of their own.
With --max the script is a check and fails when there are more such cells than that.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    ("scan", "scan links (flop QN to next SI)"),
    ("data", "flop D pins"),
    ("logic", "ahead of logic"),
    ("sram", "SRAM address, data and control pins"),
    ("port", "output ports"),
    ("mixed", "mixed"),
]


def read_lefs(paths):
    """Masters from LEF: {name: (area_um2, {pin: direction}, is_block)}."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, {}, False]
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name][2] = words[1] in ("BLOCK", "RING", "PAD")
                elif words[0] == "SIZE":
                    masters[name][0] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name][1][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Instances, ports and the bit-level nets of one flat Verilog module."""

    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output"):
                self.declare(tokens)
                continue
            if tokens[0] == "assign":
                raise SystemExit(f"FAIL assign statements are not read: {statement.strip()[:80]}")
            master = tokens[0]
            name = tokens[1].lstrip("\\")
            self.instances[name] = (master, self.connections(tokens[2:]))

    def declare(self, tokens):
        ports = self.inputs if tokens[0] == "input" else self.outputs
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            for name in tokens[6:]:
                if name != ",":
                    ports.update(f"{name.lstrip(chr(92))}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.update(name.lstrip("\\") for name in tokens[1:] if name != ",")

    def connections(self, tokens):
        """{pin: [net, ..]} with bus pins listed from the most significant bit."""
        pins = {}
        at = 1
        while at < len(tokens):
            if tokens[at] == ".":
                pin = tokens[at + 1]
                depth = 0
                at += 2
                nets = []
                while True:
                    token = tokens[at]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token in ("{", "}", ","):
                        pass
                    elif token == "[":
                        nets[-1] += f"[{tokens[at + 1]}]"
                        at += 2
                    else:
                        nets.append(token.lstrip("\\"))
                    at += 1
                pins[pin] = nets
            at += 1
        return pins


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--max", type=int, help="fail when more hold-repair cells than this")
    parser.add_argument("--chains", help="write each chain's driver, loads and class to this TSV")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="layouts of earlier stages in flow order, to tell which stage inserted each cell")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    netlist = Netlist(args.netlist)
    driver = {}
    loads = collections.defaultdict(list)
    for port in netlist.inputs:
        driver[port] = ("", port)
    for port in netlist.outputs:
        loads[port].append(("", port))
    for name, (master, pins) in netlist.instances.items():
        if master not in masters:
            raise SystemExit(f"FAIL master {master} of {name} is in none of the LEF files")
        directions = masters[master][1]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise SystemExit(f"FAIL pin {pin} of {master} is not in its LEF")
            for bit, net in pin_bits(pin, nets):
                if re.fullmatch(r"\d+'.*", net):
                    continue
                if direction == "OUTPUT":
                    driver[net] = (name, bit)
                else:
                    loads[net].append((name, bit))

    pattern = re.compile(re.escape(args.prefix) + r"\d+$")
    hold = {name for name, (master, _) in netlist.instances.items() if pattern.match(name)}

    def output_net(name):
        return next(nets[0] for pin, nets in netlist.instances[name][1].items()
                    if masters[netlist.instances[name][0]][1][pin] == "OUTPUT")

    def input_net(name):
        return next(nets[0] for pin, nets in netlist.instances[name][1].items()
                    if masters[netlist.instances[name][0]][1][pin] == "INPUT")

    def reached(name):
        found = []
        for load in loads[output_net(name)]:
            if load[0] in hold:
                found.extend(reached(load[0]))
            else:
                found.append(load)
        return found

    def root(name):
        while True:
            source = driver.get(input_net(name), ("", "undriven"))
            if source[0] not in hold:
                return source
            name = source[0]

    def kind(load):
        name, pin = load
        if not name:
            return "port"
        master = netlist.instances[name][0]
        if masters[master][2]:
            return "sram"
        if is_flop(master) and pin == "SI":
            return "scan"
        if is_flop(master) and pin == "D":
            return "data"
        return "logic"

    # Each cell counts in the class of all it reaches, or as mixed
    table = collections.OrderedDict((key, collections.Counter()) for key, _ in CLASSES)
    area = collections.Counter()
    roots = collections.defaultdict(collections.Counter)
    chains = {}
    labels = {}
    for name in sorted(hold):
        ends = reached(name)
        kinds = {kind(load) for load in ends}
        label = kinds.pop() if len(kinds) == 1 else "mixed"
        labels[name] = label
        master = netlist.instances[name][0]
        table[label][master] += 1
        area[label] += masters[master][0]
        source = root(name)
        if not source[0] or re.fullmatch(r"input\d+", source[0]):
            origin = "input port"
        elif is_flop(netlist.instances[source[0]][0]):
            origin = "flop"
        elif masters[netlist.instances[source[0]][0]][2]:
            origin = "SRAM"
        else:
            origin = "logic"
        roots[label][origin] += 1
        if driver.get(input_net(name), ("", ""))[0] not in hold:
            chains[name] = (source, ends, label)

    stages = []
    for item in args.stage:
        label, path = item.split("=", 1)
        with open(path) as layout:
            stages.append((label, set(re.findall(r"^\s*-\s+(" + re.escape(args.prefix) + r"\d+)\s", layout.read(), re.M))))
    inserted = collections.defaultdict(collections.Counter)
    for name in hold:
        stage = next((label for label, names in stages if name in names), "later")
        inserted[stage][labels[name]] += 1

    cells = sorted({master for counter in table.values() for master in counter})
    header = f"{'class':38} {'cells':>6} " + " ".join(f"{cell.split('_')[0]:>7}" for cell in cells) + \
        f" {'area_um2':>9}  drivers"
    print(header)
    for key, title in CLASSES:
        counter = table[key]
        drivers = ", ".join(f"{origin} {count}" for origin, count in roots[key].most_common())
        print(f"{title:38} {sum(counter.values()):6d} " + " ".join(f"{counter[cell]:7d}" for cell in cells) +
              f" {area[key]:9.2f}  {drivers}")
    total = sum(sum(counter.values()) for counter in table.values())
    print(f"{'total':38} {total:6d} " + " ".join(f"{sum(table[key][cell] for key in table):7d}" for cell in cells) +
          f" {sum(area.values()):9.2f}")
    if stages:
        print(f"{'inserted by':38} " + " ".join(f"{key:>6}" for key, _ in CLASSES))
        for stage in [label for label, _ in stages] + ["later"]:
            if inserted[stage]:
                print(f"{stage:38} " + " ".join(f"{inserted[stage][key]:6d}" for key, _ in CLASSES))
    print(f"hold-repair cells (instances {args.prefix}<number>): {total} of {len(netlist.instances)} instances,"
          f" {len(chains)} chains")

    if args.chains:
        with open(args.chains, "w") as out:
            out.write("class\tfirst_cell\tchain_cells\tdriver\tloads\n")
            for name, (source, ends, label) in chains.items():
                driver_pin = f"{source[0]}/{source[1]}" if source[0] else source[1]
                load_pins = " ".join(f"{load[0]}/{load[1]}" if load[0] else load[1] for load in ends)
                out.write(f"{label}\t{name}\t{len(chain_cells(name, loads, output_net, hold))}\t{driver_pin}\t{load_pins}\n")

    if args.max is not None and total > args.max:
        print(f"FAIL {total} hold-repair cells, more than the {args.max} allowed")
        return 1
    if args.max is not None:
        print(f"PASS {total} hold-repair cells, at most {args.max}")
    return 0


def chain_cells(name, loads, output_net, hold):
    cells = [name]
    for load in loads[output_net(name)]:
        if load[0] in hold:
            cells.extend(chain_cells(load[0], loads, output_net, hold))
    return cells


if __name__ == "__main__":
    sys.exit(main())
