#!/bin/bash
# Bench at another LANES value
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LANES TEST..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
lanes=$1
shift
tests=("$@")
work=$(realpath -m "${BENCH_LANES_WORK:-$root/build/bench_lanes$lanes}")
time_limit=${SIM_TIME_LIMIT:-300}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
failures=0

for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$root/design.json"; do
  if [ ! -s "$file" ]; then
    echo "ERROR setup: $file is missing"
    exit 1
  fi
done

# The clk period is the design description's, as sign-off gives it
if ! period=$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' "$root/design.json"); then
  echo "ERROR setup: no clk period in $root/design.json"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
echo "bench_lanes: LANES = $lanes, clk period $period ns, work in $work"

# File list: the bench's package and memory models, the RTL, the bench
{
  echo "$root/tb/sse_fault_pkg.sv"
  echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$root/tb/sse_sram_256x64_model.sv"
  python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json" "$root"
  echo "$root/tb/sse_tb.sv"
} > "$work/files.f"

# Run each test; a test that does not end with BENCH PASS fails
for test in "${tests[@]}"; do
  log=$work/$test.log
  start=$SECONDS
  (cd "$root" && timeout "$time_limit" poppy sim -nospecify +define+FUNCTIONAL +define+SSE_TB_LANES="$lanes" \
    --timescale 1ns/1ps -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" -f "$work/files.f" --top sse_tb \
    --seed 1 --threads 4 +test="$test" +cases="$root/tests/cases" +period_ns="$period" > "$log" 2>&1)
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    verdict=PASS
  elif [ $status -eq 124 ] || grep -q '^BENCH FAIL' "$log" || grep -q "^test $test, clk period" "$log"; then
    verdict=FAIL
  else
    verdict=ERROR
  fi
  echo "bench_lanes: $test: $verdict ($((SECONDS - start)) s), log $log"
  grep -m1 '^FIGURE estimate_cycles' "$log" | sed 's/^/  /'
  grep -m3 '^ERROR' "$log" | sed 's/^/  /'
  [ $verdict = PASS ] || failures=$((failures + 1))
done

if [ $failures -ne 0 ]; then
  echo "bench_lanes: $failures of ${#tests[@]} tests failed at LANES = $lanes"
  exit 1
fi
echo "bench_lanes: all ${#tests[@]} tests passed at LANES = $lanes"
