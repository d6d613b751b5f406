#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$(realpath "$1")
root=$(pwd)

# Work in the real folder, inputs one folder below
work=$(realpath -m "$2")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=(--lib "$(realpath "$lib")")
done
rtl=()
for file in $RTL_FILES; do
  rtl+=("$(cd "$root" && realpath "$file")")
done

# Write the reference without scan_out
echo "equiv: writing the reference"
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" --remove-port scan_out \
  --threads "$NUM_CORES" -o in/ref.v --findings in/ref.findings "${rtl[@]}"

# Copy the netlist, scan_out as a wire
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" in/net.v <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("module ")
open_paren = text.index("(", start)
close_paren = text.index(");", open_paren)
ports = [port.strip() for port in text[open_paren + 1:close_paren].split(",")]
ports = [port for port in ports if port != "scan_out"]
body = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;",
              text[close_paren:], count=1, flags=re.M)
with open(sys.argv[2], "w") as out:
    out.write(text[:open_paren + 1] + ",\n    ".join(ports) + body)
PY
if grep -qE '^\s*output .*scan_out' in/net.v; then
  echo "equiv: scan_out is still a port of the netlist copy" >&2
  exit 1
fi
cp -r "$(cd "$root" && realpath "$SYNTH_DIR/stages")" in/stages

# Write the job
lib_list=$(printf "'%s', " $(for lib in $SLOW_LIB_FILES; do realpath "$lib"; done) | sed 's/, $//')
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 1800
report_json: 'report.json'
EOF

# Prove; only exit 0 passes
echo "equiv: proving $netlist against the RTL"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status), see $work" >&2
  exit 1
fi
echo "equiv: PASS"
