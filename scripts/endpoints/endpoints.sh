#!/bin/bash
# Failing endpoints of a layout in every mode, setup at the slow corner and hold at the fast, on the
# parasitics of a sign-off run. One timing session a mode and corner, as sign-off times them.
set -euo pipefail
if [[ $# -lt 3 ]]; then
  echo "usage: $0 NETLIST SIGNOFF_OUT OUT [MODES]" >&2
  exit 2
fi
netlist=$(realpath "$1")
signoff_out=$(realpath "$2")
out=$(realpath -m "$3")
modes=${4:-func shift capture mbist tap}
here=$(cd "$(dirname "$0")" && pwd)
repo=${REPO:-$(cd "$here/../.." && pwd)}
mkdir -p "$out"
cd "$repo"
eval "$(make -s --no-print-directory --eval 'print-settings: ; @env | grep -E "^(SLOW_LIB_FILES|FAST_LIB_FILES|DESIGN_NAME)=" | sed -E "s/^([A-Z_]+)=(.*)$$/export \1=\"\2\"/"' print-settings)"
declare -A spef=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
pids=()
for corner in slow fast; do
  file=$signoff_out/parasitics/${spef[$corner]}.spef
  [[ -r $file ]] || { echo "endpoints: no parasitics $file" >&2; exit 1; }
  libs=SLOW_LIB_FILES
  [[ $corner = fast ]] && libs=FAST_LIB_FILES
  for mode in $modes; do
    NETLIST=$netlist SPEF=$file MODE=$mode CORNER=$corner SDC_DIR=$repo/constraints OUT=$out \
      LIB_FILES="${!libs}" DESIGN=$DESIGN_NAME \
      sta -no_init -no_splash -threads 2 -exit "$here/endpoints.tcl" > "$out/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
grep -h "^endpoints:" "$out"/*.log || true
if [[ $status -ne 0 ]]; then
  echo "endpoints: a timing session failed (logs in $out)" >&2
  exit 1
fi
