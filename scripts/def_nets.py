#!/usr/bin/env python3
"""Copy of a DEF whose NETS section keeps only the nets listed in the first column of a report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="report with a header line and a net name in each later line")
parser.add_argument("--skip", default="", help="glob of nets to leave out")
parser.add_argument("--out", required=True)
options = parser.parse_args()

names = [line.split()[0] for line in open(options.nets).read().splitlines()[1:] if line.strip()]
skip = re.compile(options.skip.replace("*", ".*") + "$") if options.skip else None
wanted = {name for name in names if not (skip and skip.match(name))}
text = open(options.def_file).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS")
if start < 0 or end < 0:
    sys.exit(f"FAIL def-nets: {options.def_file} has no NETS section")
entries = re.split(r"\n(?=\s*- )", text[start:end])[1:]
kept = [entry.lstrip("\n") for entry in entries if entry.split()[1] in wanted]
missing = wanted - {entry.split()[1] for entry in kept}
if missing:
    sys.exit(f"FAIL def-nets: {len(missing)} nets of the report are not in the DEF: {sorted(missing)[:5]}")
with open(options.out, "w") as out:
    out.write(text[:start] + f"\nNETS {len(kept)} ;\n" + "\n".join(kept) + text[end:])
print(f"def-nets: {len(kept)} nets kept in {options.out}")
