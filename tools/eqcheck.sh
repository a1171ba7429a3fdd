#!/bin/bash
# Equivalence of a placed, stitched netlist against the RTL with eqcheck.
# Usage: tools/eqcheck.sh NETLIST FOLDER (the environment of flow/config.mk)
set -euo pipefail

netlist=$1
# The level's RTL and every SRAM master's view
for list in RTL_FILES LIB_SRAM; do
    if [ -z "${!list:-}" ]; then
        echo "eqcheck.sh: $list is empty" >&2
        exit 1
    fi
done
for path in $netlist $RTL_FILES $LIB_SS_CELLS $LIB_SRAM; do
    if [ ! -r "$path" ]; then
        echo "eqcheck.sh: $path cannot be read" >&2
        exit 1
    fi
done
# eqcheck refuses paths through a symbolic link and inputs in its working folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that the RTL ties low
parameters=()
if [ -n "${LANES:-}" ]; then
    parameters=(-G "LANES=$LANES")
fi
gatesyn ref --top "$DESIGN" --lib "$LIB_SS_CELLS $LIB_SRAM" "${parameters[@]}" \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(");", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:end].split(",")]
header = text[start:text.index("(", start) + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:start] + header + text[end:]
text, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*)scan_out;", r"\1wire\2scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("scan_out is not an output of the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

libraries=$(for lib in $LIB_SS_CELLS $LIB_SRAM; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$(realpath "$BUILD")/stages']
budget_wall_s: ${EQCHECK_WALL:-1200}
threads: $THREADS
report_json: eqcheck.json
EOF

cd "$work"
eqcheck --config job.yaml
