#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist in Verilator."""

import argparse
import pathlib
import random
import re
import subprocess
import sys

EXTRA_CYCLES = 64


def fail(message):
    print(f"FAIL scan-shift: {message}")
    sys.exit(1)


def plain(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    start = text.find(f"module {top}")
    if start < 0:
        fail(f"{path} has no module {top}")
    body = text[text.index(";", start) + 1:text.index("endmodule", start)]
    instances = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances[plain(name)] = (master, connections)
    aliases = {plain(left): plain(right) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M)}
    if not instances:
        fail(f"no instances parsed from {path}")
    return instances, aliases


# Cell models from the kit's Liberty, which leaves out the clock gates, so they are written here
def write_cell_models(libraries, masters, work):
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models could not be generated from Liberty: {result.stderr.strip()[-300:]}")

    text = models.read_text()
    directions = {}
    sequential = set()
    pieces = []
    for module in re.findall(r"^module .*?^endmodule", text, re.M | re.S):
        name = re.match(r"module\s+(\w+)", module).group(1)
        directions[name] = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+);", module, re.M))
        outputs = [pin for pin, kind in directions[name].items() if kind == "output"]
        if "always @(posedge" in module and not name.startswith("ICG"):
            sequential.add(name)
            module = module.replace("endmodule", f'  final $display("FLOP %m %b", {outputs[0]});\nendmodule')
        pieces.append(module)

    for master in sorted(m for m in masters if m.startswith("ICG")):
        directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        pieces.append(f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule""")
    models.write_text("\n\n".join(pieces) + "\n")
    return models, directions, sequential


def trace_chains(instances, aliases, directions, sequential, count):
    sinks = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if directions.get(master, {}).get(pin) == "input":
                sinks.setdefault(net, []).append((name, pin))
    ends = {}
    for chain in range(count):
        port = f"scan_out[{chain}]"
        ends[aliases.get(port, port)] = chain
        ends[port] = chain

    # Next link after a net: an SI pin, the chain's end, or either behind buffers and inverters
    def follow(net, inverted, depth):
        found = []
        if net in ends:
            found.append(("end", ends[net], inverted))
        for name, pin in sinks.get(net, []):
            master = instances[name][0]
            if pin == "SI" and master in sequential:
                found.append(("flop", name, inverted))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and depth < 8:
                output = [net for pin, net in instances[name][1].items() if directions[master].get(pin) == "output"]
                found += follow(output[0], inverted ^ master.startswith(("INV", "CKINV")), depth + 1)
        return found

    chains = []
    placed = set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        links = []
        inverted = False
        while True:
            found = follow(net, False, 0)
            if len(found) != 1:
                after = links[-1][0] if links else f"scan_in[{chain}]"
                fail(f"chain {chain} {'breaks' if not found else 'forks'} after {after} ({len(found)} next links)")
            kind, target, inverted = found[0]
            if kind == "end":
                if target != chain:
                    fail(f"chain {chain} ends at scan_out[{target}]")
                break
            if target in placed:
                fail(f"chain {chain} reaches {target} a second time")
            placed.add(target)
            links.append((target, inverted))
            master, connections = instances[target]
            if "QN" not in connections:
                fail(f"{target} ({master}) has no QN connection")
            net = connections["QN"]
        chains.append((links, inverted))
    return chains, placed


def write_bench(work, top, ports, cycles, stimulus):
    (work / "stimulus.hex").write_text("".join(f"{value:02x}\n" for value in stimulus))
    inputs = "\n".join(f"    .{port}({'1' if port in ('scan_en', 'test_mode', 'rst_n') else '0'})," for port in ports)
    (work / "scan_tb.sv").write_text(f"""module scan_tb;
  logic clk = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [{cycles}];

  {top} dut (
{inputs}
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh("{work / 'stimulus.hex'}", stimulus);
    #5;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #4 clk = 1;
      #1 $display("OUT %0d %b", cycle, scan_out);
      #5 clk = 0;
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--sram-model", required=True, nargs="+", type=pathlib.Path, help="each SRAM master's model")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="tomintoul")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.sram_model] + [pathlib.Path(lib) for lib in arguments.liberty]:
        if not path.is_file():
            fail(f"{path} cannot be read")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    instances, aliases = read_netlist(arguments.netlist, arguments.top)
    masters = {master for master, _ in instances.values()}
    models, directions, sequential = write_cell_models(arguments.liberty, masters, work)
    srams = set()
    for model in arguments.sram_model:
        module = re.search(r"^module\s+(\w+)", model.read_text(), re.M)
        if not module:
            fail(f"{model} holds no module")
        srams.add(module.group(1))
    unknown = masters - set(directions) - srams
    if unknown:
        fail(f"no model for {sorted(unknown)[:5]}")

    chains, placed = trace_chains(instances, aliases, directions, sequential, arguments.chains)
    # Spare flops have their clocks tied low and belong to no chain
    flops = {name for name, (master, _) in instances.items() if master in sequential and not name.startswith("spare_")}
    unchained = flops - placed
    if unchained:
        fail(f"{len(unchained)} flops are on no chain, such as {sorted(unchained)[0]}")

    # Stimulus and the expected values from a model of the traced chains
    lengths = [len(links) for links, _ in chains]
    print("FIGURE scan_chain_lengths " + " ".join(f"{chain}:{length}" for chain, length in enumerate(lengths)))
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(arguments.chains) for _ in range(cycles)]
    expected_out = []
    expected_flop = {}
    for chain, (links, end_inverted) in enumerate(chains):
        stored = [None] * len(links)
        outputs = []
        for cycle in range(cycles):
            bit = stimulus[cycle] >> chain & 1
            previous = [bit] + [None if value is None else 1 - value for value in stored[:-1]]
            stored = [None if value is None else value ^ inverted for value, (_, inverted) in zip(previous, links)]
            last = stored[-1]
            outputs.append(None if last is None else (1 - last) ^ end_inverted)
        expected_out.append(outputs)
        for (name, _), value in zip(links, stored):
            expected_flop[name] = 1 - value

    # Build and run
    ports = sorted({port for port in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", arguments.netlist.read_text(), re.M)}
                   - {"clk", "scan_in"})
    write_bench(work, arguments.top, ports, cycles, stimulus)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--x-initial", "unique", "--top-module", "scan_tb", "-Mdir", str(work / "obj"),
         str(models), *map(str, arguments.sram_model), str(arguments.netlist.resolve()), str(work / "scan_tb.sv")],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"the simulation did not build, see {work / 'build.log'}")
    run = subprocess.run([str(work / "obj" / "Vscan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                         capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the simulation stopped with status {run.returncode}, see {work / 'run.log'}")

    # Compare
    seen_out = {int(cycle): bits for cycle, bits in re.findall(r"^OUT (\d+) ([01]{8})$", run.stdout, re.M)}
    seen_flop = {plain(name.split(".", 2)[2]): int(value)
                 for name, value in re.findall(r"^FLOP (.+?) ([01])$", run.stdout, re.M) if name.startswith("scan_tb.dut.")}
    if len(seen_out) != cycles:
        fail(f"{len(seen_out)} of {cycles} output samples found in {work / 'run.log'}")
    errors = []
    for chain, outputs in enumerate(expected_out):
        wrong = [cycle for cycle, value in enumerate(outputs)
                 if value is not None and int(seen_out[cycle][7 - chain]) != value]
        if wrong:
            errors.append(f"chain {chain} shifts out {len(wrong)} wrong bits, the first after edge {wrong[0]}")
    missing = sorted(set(expected_flop) - set(seen_flop))
    if missing:
        errors.append(f"{len(missing)} flops not reported by the simulation, such as {missing[0]}")
    wrong_flops = sorted(name for name in expected_flop if name in seen_flop and seen_flop[name] != expected_flop[name])
    if wrong_flops:
        errors.append(f"{len(wrong_flops)} flops hold the wrong bit after the shift, such as {wrong_flops[0]}")
    for error in errors:
        print(f"FAIL scan-shift: {error}")
    if errors:
        sys.exit(1)
    print(f"scan chains {len(chains)}, flops {len(placed)}, all seen "
          f"(lengths {min(lengths)} to {max(lengths)}, {cycles} shift cycles)")


if __name__ == "__main__":
    main()
