#!/bin/bash
# clk arrivals by register group, at both corners

set -euo pipefail
if [[ $# -lt 2 ]]; then
  echo "usage: $0 DEF OUT [CORNERS]" >&2
  exit 2
fi
def=$(realpath "$1")
out=$(realpath -m "$2")
corners=${3:-slow fast}
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(cd "$here/../.." && pwd)}
mkdir -p "$out"

# Take the flow's settings from make
cd "$repo"
eval "$(make -s --no-print-directory --eval 'print-settings: ; @env | grep -E "^(TECH_LEF|SC_LEF|ADDITIONAL_LEFS|SLOW_LIB_FILES|FAST_LIB_FILES|PLATFORM_DIR|RCX_RULES|SRAM_CLOCK_PINS)=" | sed -E "s/^([A-Z_]+)=(.*)$$/export \1=\"\2\"/"' print-settings)"
export DEF=$def OUT=$out CHECKS_DIR=$repo/scripts/checks SDC=$repo/constraints/func.sdc
export DELAY_GATE=${DELAY_GATE:-u_ftest.u_data_gate.u_cell} CORNERS="slow fast"

for corner in $corners; do
  echo "== clk groups of $def at the $corner corner"
  CORNER=$corner openroad -no_init -no_splash -threads 4 -exit "$here/clock_groups.tcl" 2>&1 \
    | tee "$out/clock_groups_$corner.log"
done
