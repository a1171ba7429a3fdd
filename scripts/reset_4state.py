#!/usr/bin/env python3
"""Run the four-state reset bench on the RTL of a design file."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"FAIL reset-4state: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--rtl-dir", type=pathlib.Path, help="take the RTL files from here instead")
    parser.add_argument("--sram-model", required=True, nargs="+", type=pathlib.Path, help="each SRAM master's model")
    parser.add_argument("--models", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        fail(f"{arguments.design} cannot be read")
    design = json.loads(arguments.design.read_text())
    sources = [pathlib.Path(name) for name in design.get("files", [])]
    if not sources:
        fail(f"{arguments.design} lists no files")
    if arguments.rtl_dir:
        sources = [arguments.rtl_dir / source.name for source in sources]
    if len({source.name for source in sources}) != len(sources):
        fail(f"{arguments.design} lists two files of one name")
    for path in sources + arguments.models + arguments.sram_model + [arguments.bench]:
        if not path.is_file():
            fail(f"{path} cannot be read")

    # The kit's SRAM models OR a write into the old word, so each copy writes the word as a real SRAM does
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    srams = []
    for source in arguments.sram_model:
        model, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                               "mem[addr_in] <= wd_in;", source.read_text())
        if count != 1:
            fail(f"the write of {source} was not found")
        sram = work / source.name
        sram.write_text(model)
        srams.append(sram)

    files = work / "files.f"
    files.write_text("".join(f"{path.resolve()}\n" for path in [*srams, *arguments.models, *sources, arguments.bench]))
    top = re.search(r"^module\s+(\w+)", arguments.bench.read_text(), re.M).group(1)
    run = subprocess.run(shlex.split(arguments.simulator) + [str(files), top], capture_output=True, text=True)
    log = run.stdout + run.stderr
    (work / "sim.log").write_text(log)

    failures = re.findall(r"^FAIL reset-4state: .*$", log, re.M)
    for line in failures[:10]:
        print(line)
    passed = re.search(r"^reset-4state: control outputs known .*$", log, re.M)
    if run.returncode != 0 or failures or not passed:
        fail(f"the simulation ended with status {run.returncode} and {len(failures)} failed checks, see {work / 'sim.log'}")
    print(passed.group(0))


if __name__ == "__main__":
    main()
