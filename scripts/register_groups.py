#!/usr/bin/env python3
"""Load and change rates of the register groups in the workload, with their flops' power."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

TOP = "tomintoul_tb.dut"
LANES = 4

# Groups: instance, module, registers, enable in the instance's scope (@ stands for the instance), values.
# A group is the registers written under one enable condition in one always_ff. Registers behind
# a clock gate are listed with the gate's enable, so that the table covers every flop.
GROUPS = [
    ("u_coef_mem", "tmd_coef_mem", "coef_ready", "1", ["coef_ready"]),
    ("u_coef_mem", "tmd_coef_mem", "head_valid spare_valid", "1", ["head_valid", "spare_valid"]),
    ("u_coef_mem", "tmd_coef_mem", "head_last head_data", "!@.head_valid || @.pop", ["head_last", "head_data"]),
    ("u_coef_mem", "tmd_coef_mem", "spare_last spare_data",
     "@.coef_ready && (@.spare_valid || (@.head_valid && !@.pop))", ["spare_last", "spare_data"]),
    ("u_coef_mem", "tmd_coef_mem", "fill_table full", "1", ["fill_table", "full"]),
    ("u_coef_mem", "tmd_coef_mem", "beat", "@.reset || @.pop", ["beat"]),
    ("u_coef_mem", "tmd_coef_mem", "bundle", "@.reset || (@.pop && (@.head_last || @.bundle_done))", ["bundle"]),
    ("u_coef_mem", "tmd_coef_mem", "bundles bad", "@.pop && @.head_last", ["bundles[0]", "bundles[1]", "bad"]),
    ("u_coef_mem", "tmd_coef_mem", "use_table", "@.reset || @.release_table", ["use_table"]),
    ("u_coef_mem", "tmd_coef_mem", "read", "1", ["read"]),
    ("u_coef_mem", "tmd_coef_mem", "read_bundle", "1", ["read_bundle"]),
    ("u_coef_mem", "tmd_coef_mem", "read_pending", "1", ["read_pending"]),
    ("u_coef_mem", "tmd_coef_mem", "word_ready", "@.reset || @.fetch || @.read_pending", ["word_ready"]),
    ("u_coef_mem", "tmd_coef_mem", "g_word.slice (gated)", "@.read_pending",
     [f"g_word[{s}].slice" for s in range(5)]),
    ("u_combine", "tmd_combine", "sum_real_q sum_imag_q", "1", ["sum_real_q", "sum_imag_q"]),
    ("u_combine", "tmd_combine", "filter_q", "1", ["filter_q"]),
    ("u_combine", "tmd_combine", "decision0", "@.slot == 3'd5", ["decision0"]),
    ("u_combine", "tmd_combine", "decision1", "@.slot == 3'd0", ["decision1"]),
    ("u_demapper", "tmd_demapper", "gain_q", "@.slot == 3'd0 && @.demap_first", ["gain_q"]),
    ("u_demapper", "tmd_demapper", "gains_loaded", "1", ["gains_loaded"]),
    ("u_demapper", "tmd_demapper", "x_q layer1_q", "1", ["x_q", "layer1_q"]),
    ("u_demapper", "tmd_demapper", "x2_q magnitude2_q", "1",
     [f"{name}[{d}]" for name in ("x2_q", "magnitude2_q") for d in range(2)]),
    ("u_demapper", "tmd_demapper", "slope2_q offset2_q", "1",
     [f"{name}[{d}][{c}]" for name in ("slope2_q", "offset2_q") for d in range(2) for c in range(4)]),
    ("u_demapper", "tmd_demapper", "layer2_q", "1", ["layer2_q"]),
    ("u_demapper", "tmd_demapper", "raw3_q", "1", [f"raw3_q[{d}][{c}]" for d in range(2) for c in range(4)]),
    ("u_demapper", "tmd_demapper", "gain3_q layer3_q", "1", ["gain3_q", "layer3_q"]),
    ("u_demapper", "tmd_demapper", "high4_q low4_q", "1",
     [f"{name}[{d}][{c}]" for name in ("high4_q", "low4_q") for d in range(2) for c in range(4)]),
    ("u_demapper", "tmd_demapper", "layer4_q", "1", ["layer4_q"]),
    ("u_demapper", "tmd_demapper", "scaled5_q", "1", [f"scaled5_q[{d}][{c}]" for d in range(2) for c in range(4)]),
    ("u_demapper", "tmd_demapper", "layer5_q", "1", ["layer5_q"]),
] + [
    ("u_demapper", "tmd_demapper", f"word_q[{48 * l + 47}:{48 * l}]", f"@.layer5_q == 2'd{l}",
     [f"word_q[{48 * l + 47}:{48 * l}]"]) for l in range(4)
] + [
    ("u_demapper", "tmd_demapper", "pending_valid_q", "@.reset || @.slot == 3'd3", ["pending_valid_q"]),
    ("u_demapper", "tmd_demapper", "llr_we", "1", ["llr_we"]),
    ("g_lane[*].u_lane", "tmd_lane", "w1_q, h_q, w2_q (gated)", "@.load_w1 || @.load_h || @.load_w2",
     ["w1_q", "h_q", "w2_q"]),
    ("g_lane[*].u_lane", "tmd_lane", "coefficient_q operand_q", "1", ["coefficient_q", "operand_q"]),
    ("g_lane[*].u_lane", "tmd_lane", "sample_q", "@.slot == 3'd2", ["sample_q"]),
    ("g_lane[*].u_lane", "tmd_lane", "re_re_q im_im_q re_im_q im_re_q", "1", ["re_re_q", "im_im_q", "re_im_q", "im_re_q"]),
    ("g_lane[*].u_lane", "tmd_lane", "product_real product_imag", "1", ["product_real", "product_imag"]),
    ("g_lane[*].u_lane", "tmd_lane", "term0_real_q term0_imag_q", "1", ["term0_real_q", "term0_imag_q"]),
    ("g_lane[*].u_lane", "tmd_lane", "term1_real_q term1_imag_q", "1", ["term1_real_q", "term1_imag_q"]),
    ("u_regfile", "tmd_regfile", "low_q (gated)", "(@.wr0_en || @.wr1_low)", [f"contexts[{c}].low_q" for c in range(4)]),
    ("u_regfile", "tmd_regfile", "word_q (gated)", "@.wr1_high",
     [f"contexts[{c}].filter_words[{w}].word_q" for c in range(4) for w in range(4)]),
    ("u_reset_sync", "tmd_reset_sync", "sample settled released", "1", ["sample", "settled", "released"]),
    ("u_sequencer", "tmd_sequencer", "slot", "1", ["slot"]),
    ("u_sequencer", "tmd_sequencer", "frame", "@.reset || @.slot == 3'd5", ["frame"]),
    ("u_sequencer", "tmd_sequencer", "valid_q first_q", "@.reset || @.slot == 3'd5", ["valid_q", "first_q"]),
    ("u_softbit_buf", "tmd_softbit_buf", "write_pointer", "@.reset || @.llr_we", ["write_pointer"]),
    ("u_softbit_buf", "tmd_softbit_buf", "read_pointer", "@.reset || @.read", ["read_pointer"]),
    ("u_softbit_buf", "tmd_softbit_buf", "fill read_pending", "1", ["fill", "read_pending"]),
    ("u_softbit_buf", "tmd_softbit_buf", "llr_valid", "@.reset_early || @.reset || @.head_free", ["llr_valid"]),
    ("u_softbit_buf", "tmd_softbit_buf", "llr_slot llr_data", "@.head_free", ["llr_slot", "llr_data"]),
    ("u_softbit_buf", "tmd_softbit_buf", "spare_valid", "1", ["spare_valid"]),
    ("u_softbit_buf", "tmd_softbit_buf", "spare_data", "@.read_pending && (@.spare_valid || !@.head_free)",
     ["spare_data"]),
    ("u_softbit_buf", "tmd_softbit_buf", "taken places", "1", ["taken", "places"]),
    ("u_unpacker", "tmd_unpacker", "smp_ready", "1", ["smp_ready"]),
    ("u_unpacker", "tmd_unpacker", "head_valid spare_valid", "1", ["head_valid", "spare_valid"]),
    ("u_unpacker", "tmd_unpacker", "head_header head_data", "!@.head_valid || @.pop", ["head_header", "head_data"]),
    ("u_unpacker", "tmd_unpacker", "spare_header spare_data",
     "@.smp_ready && (@.spare_valid || (@.head_valid && !@.pop))", ["spare_header", "spare_data"]),
    ("u_unpacker", "tmd_unpacker", "header_checked", "1", ["header_checked"]),
    ("u_unpacker", "tmd_unpacker", "state fresh awaiting_gains", "1", ["state", "fresh", "awaiting_gains"]),
    ("u_unpacker", "tmd_unpacker", "in_flight", "1", ["in_flight"]),
    ("u_unpacker", "tmd_unpacker", "next_slot_number", "@.reset || @.take_header", ["next_slot_number"]),
    ("u_unpacker", "tmd_unpacker", "slot_number", "@.take_header", ["slot_number"]),
    ("u_unpacker", "tmd_unpacker", "cfg_mask cfg_mod cfg_exp last_bundle last_subcarrier last_symbol",
     "@.take_header", ["cfg_mask", "cfg_mod", "cfg_exp", "last_bundle", "last_subcarrier", "last_symbol"]),
    ("u_unpacker", "tmd_unpacker", "subcarrier bundle symbol", "@.take_header || @.admit",
     ["subcarrier", "bundle", "symbol"]),
    ("u_unpacker", "tmd_unpacker", "upcoming", "!@.take_header && @.admit && @.admit_first", ["upcoming"]),
]


def fail(message):
    print(f"FAIL register-groups: {message}")
    sys.exit(1)


def instances(instance):
    if "[*]" in instance:
        return [instance.replace("[*]", f"[{lane}]") for lane in range(LANES)]
    return [instance]


def write_bench(path):
    lines = [
        "module register_group_count #(parameter string NAME = \"\", parameter int WIDTH = 1024) (",
        "    input logic clk,",
        "    input logic enable,",
        "    input logic [WIDTH-1:0] value",
        ");",
        "    longint cycles = 0;",
        "    longint enabled = 0;",
        "    longint changed = 0;",
        "    logic [WIDTH-1:0] last;",
        "",
        "    always @(posedge clk) begin",
        "        if (cycles > 0 && value != last) changed++;",
        "        if (enable) enabled++;",
        "        cycles++;",
        "        last = value;",
        "    end",
        "",
        "    final $display(\"GROUP %s %0d %0d %0d\", NAME, cycles, enabled, changed);",
        "endmodule",
        "",
        "module register_groups;",
    ]
    count = 0
    for index, (instance, _, registers, enable, values) in enumerate(GROUPS):
        for scope in instances(instance):
            path_ = f"{TOP}.{scope}"
            expression = enable.replace("@", path_)
            concatenation = ", ".join(f"{path_}.{value}" for value in values)
            lines += [
                f"    register_group_count #(.NAME(\"{index}\")) group_{count} (",
                f"        .clk   ({TOP}.clk),",
                f"        .enable({expression}),",
                f"        .value ({{{concatenation}}})",
                "    );",
            ]
            count += 1
    lines += ["endmodule", "", "bind tomintoul_tb register_groups u_register_groups ();", ""]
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


def run_workload(arguments, work):
    bench = work / "register_groups.sv"
    write_bench(bench)
    sram = sram_model(arguments.sram_model, work)
    rtl = sorted(arguments.rtl_dir.glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "tomintoul_tb", "-Mdir", str(work / "obj"),
               "-o", "bench", str(sram), *map(str, arguments.models), *map(str, rtl), str(arguments.bench), str(bench)]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the bench did not build, see {work / 'build.log'}")
    run = [str(work / "obj" / "bench"), "+verilator+seed+1", "+test=workload", f"+cases={arguments.cases}/",
           "+period_ns=1"]
    result = subprocess.run(run, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode or "BENCH PASS" not in result.stdout:
        fail(f"the workload did not pass, see {work / 'run.log'}")
    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "GROUP":
            entry = counts[int(fields[1])]
            entry[0] += 1
            for field in range(3):
                entry[field + 1] += int(fields[field + 2])
    if len(counts) != len(GROUPS):
        fail(f"{len(counts)} of {len(GROUPS)} groups reported")
    return counts


def flop_power(instances_tsv):
    power = collections.defaultdict(lambda: [0, 0.0])
    with open(instances_tsv) as table:
        next(table)
        for line in table:
            name, cell, internal = line.split("\t")[:3]
            if cell.startswith(("DFF", "SDF")) and "$" in name:
                # Register name without its bit and kind: u_demapper.high4_q[0][1][5]$_DFF_P_ -> u_demapper.high4_q
                base = re.sub(r"(\[\d+\])+\$.*$|\$.*$", "", name)
                entry = power[base]
                entry[0] += 1
                entry[1] += float(internal)
    return power


def group_power(power, instance, values):
    flops, internal = 0, 0.0
    keys = set()
    for scope in instances(instance):
        for value in values:
            select = re.search(r"\[(\d+):(\d+)\]$", value)
            if select:
                # A part select of the 192-bit word: its share of the word's flops
                high, low = map(int, select.groups())
                count, total = power.get(f"{scope}.{value[:select.start()]}", (0, 0.0))
                share = (high - low + 1) / 192
                flops += round(count * share)
                internal += total * share
            else:
                keys.add(scope + "." + re.sub(r"(\[\d+\])+$", "", value))
    for key in keys:
        count, total = power.get(key, (0, 0.0))
        flops += count
        internal += total
    return flops, internal


def table(rows):
    headers = ["Module", "Registers", "Enable", "Flops", "Internal (uW)", "Enabled (%)", "Changed (%)"]
    widths = [max(len(str(row[column])) for row in rows + [headers]) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--bench", type=pathlib.Path, default=pathlib.Path("tb/tomintoul_tb.sv"))
    parser.add_argument("--models", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--sram-model", required=True, type=pathlib.Path)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--instances", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    if not arguments.instances.is_file():
        fail(f"no power table {arguments.instances}")
    power = flop_power(arguments.instances)
    counts = run_workload(arguments, arguments.work)

    rows = []
    total_flops = 0
    for index, (instance, module, registers, enable, values) in enumerate(GROUPS):
        scopes, cycles, enabled, changed = counts[index]
        flops, internal = group_power(power, instance, values)
        if flops == 0:
            fail(f"no flops of {instance} {registers} in {arguments.instances}")
        total_flops += flops
        shown = "every cycle" if enable == "1" else f"``{enable.replace('@.', '')}``"
        rows.append([module, registers, shown, flops,
                     f"{internal * 1e6:.1f}", f"{100 * enabled / cycles:.1f}", f"{100 * changed / cycles:.1f}"])
    rows.sort(key=lambda row: -float(row[4]))
    text = table(rows)
    (arguments.work / "groups.rst").write_text(text + "\n")
    print(text)
    print(f"register-groups: {len(GROUPS)} groups, {total_flops} flops, {cycles} cycles of the workload")


if __name__ == "__main__":
    main()
