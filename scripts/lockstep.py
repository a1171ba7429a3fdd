#!/usr/bin/env python3
"""Lockstep simulation of the RTL against a reference revision, comparing every output in every cycle."""

import argparse
import json
import pathlib
import random
import re
import subprocess
import sys

PORTS_IN = ["rst_n", "test_mode", "scan_en", "scan_in", "smp_valid", "smp_header", "smp_data", "coef_valid",
            "coef_last", "coef_data", "llr_ready"]
PORTS_OUT = [("scan_out", 8), ("smp_ready", 1), ("coef_ready", 1), ("llr_valid", 1), ("llr_data", 192),
             ("llr_slot", 4)]


def fail(message):
    print(f"FAIL lockstep: {message}")
    sys.exit(1)


def reference_copy(revision, work):
    # Every module of the reference takes the prefix ref_, so that both copies build together
    folder = work / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    listing = subprocess.run(["git", "ls-tree", "--name-only", revision, "rtl/"], capture_output=True, text=True)
    if listing.returncode or not listing.stdout.strip():
        fail(f"no RTL at revision {revision}")
    files = []
    for name in listing.stdout.split():
        text = subprocess.run(["git", "show", f"{revision}:{name}"], capture_output=True, text=True, check=True).stdout
        text = re.sub(r"\b(tmd_\w+|tomintoul)\b", r"ref_\1", text)
        path = folder / pathlib.Path(name).name
        path.write_text(text)
        files.append(path)
    return files


def compare_block(clock, prefix):
    lines = []
    for port, width in PORTS_OUT:
        lines.append(f"    wire [{width - 1}:0] ref_{port};")
    connections = [f".{port}({prefix}{port})" for port in ["clk"] + PORTS_IN]
    connections += [f".{port}(ref_{port})" for port, _ in PORTS_OUT]
    lines += [
        "    ref_tomintoul reference (",
        "        " + ",\n        ".join(connections),
        "    );",
        "",
        "    longint cycles = 0;",
        "    longint mismatches = 0;",
        "    longint beats = 0;",
        "",
        f"    always @(negedge {clock}) begin",
        "        cycles++;",
        f"        if ({prefix}llr_valid && {prefix}llr_ready) beats++;",
    ]
    for port, _ in PORTS_OUT:
        lines += [
            f"        if (ref_{port} !== {prefix}{port}) begin",
            "            mismatches++;",
            f"            if (mismatches <= 10) $display(\"LOCKSTEP MISMATCH %0d {port} %h %h\", cycles, "
            f"{prefix}{port}, ref_{port});",
            "        end",
        ]
    lines += [
        "    end",
        "",
        "    final $display(\"LOCKSTEP cycles %0d mismatches %0d beats %0d\", cycles, mismatches, beats);",
    ]
    return lines


def write_bind(path):
    lines = ["module lockstep_compare;"] + compare_block("tomintoul_tb.clk", "tomintoul_tb.") + [
        "endmodule", "", "bind tomintoul_tb lockstep_compare u_lockstep ();", ""]
    path.write_text("\n".join(lines))


def write_random(path, cycles):
    # Random inputs with scan_en low: resets now and then, bursts of beats, headers among them and a
    # decoder that stalls. Most headers fail their checks, which the bench's runs make up for.
    lines = [
        "module lockstep_random;",
        "    logic clk = 1'b0;",
        "    logic rst_n = 1'b0;",
        "    logic test_mode = 1'b0;",
        "    logic scan_en = 1'b0;",
        "    logic [7:0] scan_in = '0;",
        "    logic smp_valid = 1'b0;",
        "    logic smp_header = 1'b0;",
        "    logic [95:0] smp_data = '0;",
        "    logic coef_valid = 1'b0;",
        "    logic coef_last = 1'b0;",
        "    logic [127:0] coef_data = '0;",
        "    logic llr_ready = 1'b0;",
    ]
    for port, width in PORTS_OUT:
        lines.append(f"    wire [{width - 1}:0] {port};")
    connections = [f".{port}({port})" for port in ["clk"] + PORTS_IN + [name for name, _ in PORTS_OUT]]
    lines += [
        "    tomintoul dut (",
        "        " + ",\n        ".join(connections),
        "    );",
        "",
    ] + compare_block("clk", "") + [
        "",
        "    always #0.5 clk = ~clk;",
        "",
        "    int unsigned step = 0;",
        "    int unsigned mode = 0;",
        "    int unsigned beat = 0;",
        "",
        "    function automatic logic [95:0] header();",
        "        logic [95:0] word = {$urandom, $urandom, $urandom};",
        "        // Mostly good masks, modulations, sizes and counts, so that some slots run",
        "        if ($urandom_range(3) != 0) begin",
        "            word[3:0] = 4'b0011 << $urandom_range(2);",
        "            word[18:12] = 7'($urandom_range(1, 3));",
        "            word[21:19] = 3'($urandom_range(1, 4));",
        "            word[25:22] = 4'($urandom_range(1, 3));",
        "            word[41:26] = '0;",
        "        end",
        "        return word;",
        "    endfunction",
        "",
        "    always @(posedge clk) begin",
        "        step <= step + 1;",
        "        if (step % 4096 == 0) mode <= $urandom_range(3);",
        "        rst_n <= step > 4 && $urandom_range(20000) != 0;",
        "        test_mode <= $urandom_range(50000) == 0;",
        "        scan_in <= 8'($urandom);",
        "        if (!smp_valid || smp_ready || $urandom_range(7) == 0) begin",
        "            smp_valid <= mode == 0 ? 1'b1 : $urandom_range(3) != 0;",
        "            smp_header <= $urandom_range(mode == 3 ? 8 : 400) == 0;",
        "            smp_data <= {$urandom, $urandom, $urandom};",
        "        end",
        "        if (smp_header && smp_valid && smp_ready) smp_data <= header();",
        "        // Tables mostly end on a whole bundle, so that their headers can pass",
        "        if (!coef_valid || coef_ready) begin",
        "            beat = coef_valid && coef_ready ? (coef_last ? 0 : beat + 1) : beat;",
        "            coef_valid <= $urandom_range(mode == 1 ? 1 : 4) == 0;",
        "            coef_last <= beat % 5 == 4 ? $urandom_range(mode == 2 ? 1 : 5) == 0 : $urandom_range(200) == 0;",
        "            coef_data <= {$urandom, $urandom, $urandom, $urandom};",
        "        end",
        "        llr_ready <= mode == 0 ? 1'b1 : $urandom_range(2) != 0;",
        f"        if (step == {cycles}) $finish;",
        "    end",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def sram_model(source, work):
    # The kit's SRAM model ORs a write into the old word, so the copy writes the word as a real SRAM does
    model, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                           "mem[addr_in] <= wd_in;", source.read_text())
    if count != 1:
        fail(f"the write of {source} was not found")
    path = work / source.name
    path.write_text(model)
    return path


def build(name, top, sources, work, threads):
    # Both copies start from zeros and read an unknown SRAM word as zero, so that they see the same values
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "--x-initial", "0", "--x-assign", "0",
               "--top-module", top, "-Mdir", str(work / name), "-o", "run", *map(str, sources)]
    with open(work / f"{name}.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the {name} simulation did not build, see {work / name}.log")
    return work / name / "run"


def judge(name, output, bench):
    match = re.search(r"^LOCKSTEP cycles (\d+) mismatches (\d+) beats (\d+)", output, re.M)
    if not match:
        return f"{name}: no comparison reported"
    cycles, mismatches, beats = map(int, match.groups())
    for line in re.findall(r"^LOCKSTEP MISMATCH .*$", output, re.M)[:3]:
        print(line)
    print(f"lockstep {name}: {cycles} cycles, {beats} output beats, {mismatches} mismatches")
    if mismatches:
        return f"{name}: outputs differ in {mismatches} cycles"
    if bench and "BENCH PASS" not in output:
        return f"{name}: the bench did not pass"
    if cycles < 1000:
        return f"{name}: only {cycles} cycles compared"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="git revision of the reference RTL")
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--models", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--sram-model", required=True, type=pathlib.Path)
    parser.add_argument("--random-cycles", type=int, default=200000)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(arguments.design.read_text())
    reference = reference_copy(arguments.reference, work)
    rtl = sorted(arguments.rtl_dir.glob("*.sv"))
    if not rtl:
        fail(f"no RTL in {arguments.rtl_dir}")
    common = [sram_model(arguments.sram_model, work), *arguments.models, *rtl, *reference]

    bind = work / "lockstep_bind.sv"
    write_bind(bind)
    bench = build("bench", design["bench"]["top"], common + [pathlib.Path(f) for f in design["bench"]["files"]]
                  + [bind], work, arguments.threads)
    random_bench = work / "lockstep_random.sv"
    write_random(random_bench, arguments.random_cycles)
    random_run = build("random", "lockstep_random", common + [random_bench], work, arguments.threads)

    faults = []
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [str(bench), "+verilator+seed+1", *plusargs.split(), f"+cases={design['bench']['data'][0]}/",
                   f"+period_ns={period}"]
        result = subprocess.run(command, capture_output=True, text=True)
        (work / f"bench.{name}.log").write_text(result.stdout + result.stderr)
        faults.append(judge(name, result.stdout, True))
    for seed in range(1, arguments.seeds + 1):
        result = subprocess.run([str(random_run), f"+verilator+seed+{seed}"], capture_output=True, text=True)
        (work / f"random.{seed}.log").write_text(result.stdout + result.stderr)
        faults.append(judge(f"random seed {seed}", result.stdout, False))

    faults = [fault for fault in faults if fault]
    for fault in faults:
        print(f"FAIL lockstep: {fault}")
    if faults:
        sys.exit(1)
    print(f"lockstep: every output equal to {arguments.reference} in every cycle of "
          f"{len(design['bench']['plusargs'])} bench runs and {arguments.seeds} random runs")


if __name__ == "__main__":
    main()
