#!/usr/bin/env python3
"""Lockstep simulation of the RTL against a reference, comparing every output in every cycle."""

import argparse
import concurrent.futures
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


def reference_design(design_file, work):
    # The reference's files as the design file lists them in the working tree, renamed as above
    folder = work / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in json.loads(design_file.read_text())["files"]:
        source = pathlib.Path(name)
        if not source.is_file():
            fail(f"{design_file} lists {name}, which does not exist")
        path = folder / source.name
        path.write_text(re.sub(r"\b(tmd_\w+|tomintoul)\b", r"ref_\1", source.read_text()))
        files.append(path)
    return files


def design_sources(design_file, root):
    files = [root / name for name in json.loads(design_file.read_text())["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"{design_file} lists files that do not exist under {root}: {' '.join(missing)}")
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


EVENTS = [
    ("short_tables", "tables of whole bundles, fewer than 69"),
    ("full_tables", "tables of 69 bundles"),
    ("last_at_beat_0", "tables ending at beat 0 of a bundle"),
    ("last_at_beat_1", "tables ending at beat 1 of a bundle"),
    ("last_at_beat_2", "tables ending at beat 2 of a bundle"),
    ("last_at_beat_3", "tables ending at beat 3 of a bundle"),
    ("long_tables", "tables past 69 bundles"),
    ("resets", "resets"),
    ("table_resets", "resets in the middle of a table"),
    ("coef_gaps", "cycles without a beat inside a table"),
    ("coef_waits", "cycles of a beat waiting for coef_ready"),
    ("llr_stalls", "cycles of llr_valid waiting for llr_ready"),
    ("buffer_full", "cycles of a full soft-bit buffer"),
]


def write_tables(path, cycles):
    # Random tables of planned lengths against random headers, with resets that cut tables
    # mid-way. The settings of each phase are drawn again every few thousand cycles.
    lines = [
        "module lockstep_tables;",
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
        "    // Phase settings",
        "    int unsigned step = 0;",
        "    int unsigned phase = 0;",
        "    int unsigned phase_end = 0;",
        "    int unsigned coef_gap = 0;",
        "    int unsigned smp_gap = 0;",
        "    int unsigned header_rate = 8;",
        "    int unsigned cut_rate = 0;",
        "    int unsigned reset_rate = 0;",
        "    int unsigned llr_mode = 0;",
        "    int unsigned segment_left = 0;",
        "    logic segment_ready = 1'b1;",
        "",
        "    // Table being sent",
        "    int unsigned sent = 0;",
        "    int unsigned length = 5;",
        "    int unsigned cut_at = 0;",
        "    int unsigned last_bundles = 1;",
        "    int unsigned reset_left = 6;",
        "    int unsigned high_edges = 0;",
        "    bit resetting = 1'b1;",
        "    bit leaving;",
        "    logic header_next;",
        "",
        "    // Events",
    ]
    lines += [f"    longint {name} = 0;" for name, _ in EVENTS]
    lines += [
        "",
        "    // Table lengths in beats, five beats to a bundle",
        "    function automatic int unsigned table_length();",
        "        case ($urandom_range(9))",
        "            0, 1, 2: return 5 * $urandom_range(1, 8);",
        "            3: return 5 * $urandom_range(9, 68);",
        "            4: return 5 * 69;",
        "            5, 6: return 5 * $urandom_range(0, 68) + $urandom_range(1, 4);",
        "            7: return 5 * 69 + $urandom_range(1, 5);",
        "            default: return 5 * $urandom_range(70, 90) + $urandom_range(0, 4);",
        "        endcase",
        "    endfunction",
        "",
        "    task automatic new_table();",
        "        sent = 0;",
        "        length = table_length();",
        "        cut_at = length > 1 && $urandom_range(7) < cut_rate ? $urandom_range(1, length - 1) : 0;",
        "    endtask",
        "",
        "    task automatic start_reset();",
        "        resets++;",
        "        if (sent > 0) table_resets++;",
        "        resetting = 1'b1;",
        "        reset_left = $urandom_range(1, 6);",
        "        rst_n <= 1'b0;",
        "        new_table();",
        "    endtask",
        "",
        "    // Mostly good headers, whose bundle counts often match the last table",
        "    function automatic logic [95:0] header();",
        "        logic [95:0] word = {$urandom, $urandom, $urandom};",
        "        if ($urandom_range(7) != 0) begin",
        "            case ($urandom_range(5))",
        "                0: word[3:0] = 4'b0011;",
        "                1: word[3:0] = 4'b0101;",
        "                2: word[3:0] = 4'b0110;",
        "                3: word[3:0] = 4'b1001;",
        "                4: word[3:0] = 4'b1010;",
        "                default: word[3:0] = 4'b1100;",
        "            endcase",
        "            case ($urandom_range(9))",
        "                0, 1, 2, 3, 4: word[18:12] = 7'($urandom_range(1, 2));",
        "                5, 6: word[18:12] = 7'(last_bundles);",
        "                7: word[18:12] = 7'($urandom_range(1, 69));",
        "                8: word[18:12] = 7'(69);",
        "                default: ;",
        "            endcase",
        "            word[21:19] = 3'($urandom_range(1, 4));",
        "            word[25:22] = 4'($urandom_range(1, 3));",
        "            word[41:26] = '0;",
        "        end",
        "        return word;",
        "    endfunction",
        "",
        "    always @(posedge clk) begin",
        "        step++;",
        "",
        "        // Phases of three kinds: short tables cut by frequent resets, long slots against a stalling",
        "        // decoder with no reset, and every setting drawn apart",
        "        if (step >= phase_end) begin",
        "            phase_end = step + $urandom_range(2000, 20000);",
        "            phase = $urandom_range(2);",
        "            case ($urandom_range(4))",
        "                0, 1: coef_gap = 0;",
        "                2: coef_gap = 1;",
        "                3: coef_gap = 3;",
        "                default: coef_gap = 12;",
        "            endcase",
        "            smp_gap = $urandom_range(2) == 0 ? $urandom_range(3) : 0;",
        "            case (phase == 0 ? $urandom_range(1) : phase == 1 ? $urandom_range(2, 3) : $urandom_range(3))",
        "                0: header_rate = 6;",
        "                1: header_rate = 30;",
        "                2: header_rate = 300;",
        "                default: header_rate = 3000;",
        "            endcase",
        "            case (phase == 0 ? $urandom_range(2, 3) : phase == 1 ? 0 : $urandom_range(3))",
        "                0: cut_rate = 0;",
        "                1: cut_rate = 1;",
        "                2: cut_rate = 4;",
        "                default: cut_rate = 8;",
        "            endcase",
        "            reset_rate = phase == 1 || $urandom_range(1) == 0 ? 0 : 3000;",
        "            llr_mode = phase == 1 ? $urandom_range(2, 4) : $urandom_range(4);",
        "        end",
        "",
        "        // Events at this edge",
        "        if (llr_valid && !llr_ready) llr_stalls++;",
        "        // No port shows a full soft-bit buffer, so the reference's FIFO count is read",
        "        if (reference.u_softbit_buf.fill == 9'd256) buffer_full++;",
        "        if (!resetting) begin",
        "            if (coef_valid && !coef_ready) coef_waits++;",
        "            if (!coef_valid && sent > 0) coef_gaps++;",
        "        end",
        "",
        "        // Beats accepted before the block's reset has passed belong to no table",
        "        if (!resetting && coef_valid && coef_ready) begin",
        "            if (coef_last) begin",
        "                if (sent + 1 > 5 * 69) long_tables++;",
        "                else if ((sent + 1) % 5 == 1) last_at_beat_0++;",
        "                else if ((sent + 1) % 5 == 2) last_at_beat_1++;",
        "                else if ((sent + 1) % 5 == 3) last_at_beat_2++;",
        "                else if ((sent + 1) % 5 == 4) last_at_beat_3++;",
        "                else if (sent + 1 == 5 * 69) full_tables++;",
        "                else short_tables++;",
        "                if ((sent + 1) % 5 == 0 && sent + 1 <= 5 * 69) last_bundles = (sent + 1) / 5;",
        "                new_table();",
        "            end else begin",
        "                sent++;",
        "            end",
        "        end",
        "",
        "        // Resets",
        "        // The block takes three edges to leave reset and holds coef_ready low until then, so the",
        "        // next table starts once rst_n has been high for three edges with coef_ready low.",
        "        high_edges = rst_n ? high_edges + 1 : 0;",
        "        leaving = resetting && reset_left == 0 && high_edges >= 3 && !coef_ready;",
        "        if (reset_left > 0) begin",
        "            reset_left--;",
        "            if (reset_left == 0) rst_n <= 1'b1;",
        "        end else if (leaving) begin",
        "            resetting = 1'b0;",
        "        end else if (!resetting && (cut_at != 0 && sent == cut_at",
        "                                    || reset_rate != 0 && $urandom_range(reset_rate) == 0)) begin",
        "            start_reset();",
        "        end",
        "",
        "        // Coefficient port, random beats while the block is in reset",
        "        if (leaving) begin",
        "            coef_valid <= 1'b0;",
        "        end else if (!coef_valid || coef_ready) begin",
        "            coef_valid <= $urandom_range(coef_gap) == 0;",
        "            coef_last <= resetting ? $urandom_range(3) == 0 : sent == length - 1;",
        "            coef_data <= {$urandom, $urandom, $urandom, $urandom};",
        "        end",
        "",
        "        // Sample port",
        "        if (!smp_valid || smp_ready) begin",
        "            header_next = $urandom_range(header_rate) == 0;",
        "            smp_valid <= $urandom_range(smp_gap) == 0;",
        "            smp_header <= header_next;",
        "            smp_data <= header_next ? header() : {$urandom, $urandom, $urandom};",
        "        end",
        "",
        "        // Decoder, with stalls long enough to fill the soft-bit buffer",
        "        if (segment_left == 0) begin",
        "            segment_ready = !segment_ready;",
        "            segment_left = segment_ready ? $urandom_range(1, 200) : $urandom_range(1, 3000);",
        "        end",
        "        segment_left--;",
        "        case (llr_mode)",
        "            0: llr_ready <= 1'b1;",
        "            1: llr_ready <= $urandom_range(2) != 0;",
        "            2: llr_ready <= segment_ready;",
        "            3: llr_ready <= $urandom_range(7) == 0;",
        "            default: llr_ready <= 1'b0;",
        "        endcase",
        f"        if (step == {cycles}) $finish;",
        "    end",
        "",
        "    final $display(\"LOCKSTEP events" + "".join(f" {name} %0d" for name, _ in EVENTS) + "\", "
        + ", ".join(name for name, _ in EVENTS) + ");",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def events(name, output):
    # Every kind of event must have happened in the run
    match = re.search(r"^LOCKSTEP events (.*)$", output, re.M)
    if not match:
        return f"{name}: no events reported"
    counts = dict(zip(match.group(1).split()[::2], map(int, match.group(1).split()[1::2])))
    print(f"lockstep {name} events: " + ", ".join(f"{key} {counts.get(key, 0)}" for key, _ in EVENTS))
    missing = [text for key, text in EVENTS if not counts.get(key)]
    if missing:
        return f"{name}: no {', no '.join(missing)}"
    return None


def sram_model(source, work):
    # The kit's SRAM model ORs a write into the old word, so the copy writes the word as a real SRAM does.
    # A model with a write mask would need its mask kept, which the plain write drops.
    if re.search(r"\bw_?mask|\bwmask|\bbe_in\b", source.read_text()):
        fail(f"{source} has a write mask")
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


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--reference", help="git revision of the reference RTL")
    reference.add_argument("--reference-design", type=pathlib.Path,
                           help="design file whose RTL in the working tree is the reference")
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--dut-design", type=pathlib.Path, help="design file that lists the RTL under test")
    parser.add_argument("--dut-root", type=pathlib.Path, default=pathlib.Path("."),
                        help="folder that the files of --dut-design are read from")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--models", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--sram-model", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--random", nargs="+", choices=["ports", "tables"], default=["ports"],
                        help="random benches: ports drives the ports freely, tables plans tables and cuts them")
    parser.add_argument("--random-cycles", type=int, default=200000)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(arguments.design.read_text())
    if arguments.reference:
        reference = reference_copy(arguments.reference, work)
        reference_name = arguments.reference
    else:
        reference = reference_design(arguments.reference_design, work)
        reference_name = f"the RTL of {arguments.reference_design}"
    if arguments.dut_design:
        rtl = design_sources(arguments.dut_design, arguments.dut_root)
    else:
        rtl = sorted(arguments.rtl_dir.glob("*.sv"))
        if not rtl:
            fail(f"no RTL in {arguments.rtl_dir}")
    common = [*(sram_model(model, work) for model in arguments.sram_model), *arguments.models, *rtl, *reference]

    bind = work / "lockstep_bind.sv"
    write_bind(bind)
    bench = build("bench", design["bench"]["top"], common + [pathlib.Path(f) for f in design["bench"]["files"]]
                  + [bind], work, arguments.threads)
    writers = {"ports": ("random", "lockstep_random", write_random), "tables": ("tables", "lockstep_tables", write_tables)}
    randoms = []
    for kind in arguments.random:
        name, top, writer = writers[kind]
        source = work / f"{top}.sv"
        writer(source, arguments.random_cycles)
        randoms.append((name, build(name, top, common + [source], work, arguments.threads)))

    # Runs go side by side, one a thread, and are judged in order
    runs = []
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [str(bench), "+verilator+seed+1", *plusargs.split(), f"+cases={design['bench']['data'][0]}/",
                   f"+period_ns={period}"]
        runs.append((name, True, command, work / f"bench.{name}.log"))
    for kind, program in randoms:
        for seed in range(1, arguments.seeds + 1):
            runs.append((f"{kind} seed {seed}", False, [str(program), f"+verilator+seed+{seed}"],
                         work / f"{kind}.{seed}.log"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        outputs = list(pool.map(lambda entry: run(entry[2], entry[3]), runs))

    faults = []
    for (name, bench_run, _, _), output in zip(runs, outputs):
        faults.append(judge(name, output, bench_run))
        if name.startswith("tables"):
            faults.append(events(name, output))

    faults = [fault for fault in faults if fault]
    for fault in faults:
        print(f"FAIL lockstep: {fault}")
    if faults:
        sys.exit(1)
    print(f"lockstep: every output equal to {reference_name} in every cycle of "
          f"{len(design['bench']['plusargs'])} bench runs and {arguments.seeds * len(randoms)} random runs")


if __name__ == "__main__":
    main()
