#!/bin/bash
# Bench mutants
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${BENCH_MUTANTS_WORK:-$root/build/bench_mutants}")
time_limit=${SIM_TIME_LIMIT:-300}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
if [ $# -gt 0 ]; then
  mutants=("$@")
else
  mutants=("$root"/tests/mutants/*.patch)
fi
problems=0
survivors=0

problem() {
  echo "ERROR $1"
  problems=$((problems + 1))
}

for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$root/design.json" "${mutants[@]}"; do
  if [ ! -s "$file" ]; then
    problem "setup: $file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
echo "bench_mutants: ${#mutants[@]} mutants, work in $work"

# Read the runs that each mutant names, and the LANES value it needs if not the design's
declare -A runs_of
declare -A lanes_of
all_runs=()
for mutant in "${mutants[@]}"; do
  runs=$(sed -n 's/^Runs: *//p' "$mutant" | head -1)
  if [ -z "$runs" ]; then
    problem "$(basename "$mutant"): no 'Runs:' line"
    continue
  fi
  lanes=$(sed -n '1,/^$/s/^Lanes: *//p' "$mutant" | head -1)
  runs_of[$mutant]=$runs
  lanes_of[$mutant]=$lanes
  for test in $runs; do
    all_runs+=("$test${lanes:+@$lanes}")
  done
done
all_runs=($(printf '%s\n' "${all_runs[@]}" | sort -u))

# The clk period is the design description's, as sign-off gives it
if ! period=$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' "$root/design.json"); then
  problem "setup: no clk period in $root/design.json"
  exit 1
fi
if [ $problems -ne 0 ] || [ ${#all_runs[@]} -eq 0 ]; then
  echo "bench_mutants: nothing could run"
  exit 1
fi

# Write the file list of an RTL folder: the bench's package and memory models, the RTL, the bench
file_list() {
  local rtl_root=$1 list=$2
  {
    echo "$root/tb/sse_fault_pkg.sv"
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    echo "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$root/tb/sse_sram_256x64_model.sv"
    python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
      "$root/design.json" "$rtl_root"
    echo "$root/tb/sse_tb.sv"
  } > "$list"
}

# Run one bench test, NAME or NAME@LANES; print PASS, FAIL or ERROR (the bench never started)
run() {
  local list=$1 test=${2%@*} log=$3 lanes=()
  if [[ $2 == *@* ]]; then
    lanes=(+define+SSE_TB_LANES="${2#*@}" +period_ns="$period")
  fi
  (cd "$root" && timeout "$time_limit" poppy sim -nospecify +define+FUNCTIONAL "${lanes[@]}" --timescale 1ns/1ps \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" -f "$list" --top sse_tb --seed 1 --threads 4 \
    +test="$test" +cases="$root/tests/cases" > "$log" 2>&1)
  local status=$?
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo PASS
  elif [ $status -eq 124 ] || grep -q '^BENCH FAIL' "$log"; then
    echo FAIL
  elif grep -q "^test $test, clk period" "$log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

# Require every run to pass on the RTL as it is
file_list "$root" "$work/rtl.f"
for test in "${all_runs[@]}"; do
  start=$SECONDS
  verdict=$(run "$work/rtl.f" "$test" "$work/rtl.$test.log")
  echo "bench_mutants: unmutated RTL, $test: $verdict ($((SECONDS - start)) s)"
  if [ "$verdict" != PASS ]; then
    problem "unmutated RTL fails $test, see $work/rtl.$test.log"
  fi
done
if [ $problems -ne 0 ]; then
  echo "bench_mutants: the unmutated RTL must pass first"
  exit 1
fi

# Apply each mutant to its own copy of the RTL and run the tests that should catch it
printf '%-28s %-32s %-9s %s\n' Mutant Runs Result Seconds > "$work/table.txt"
for mutant in "${mutants[@]}"; do
  [ -n "${runs_of[$mutant]:-}" ] || continue
  name=$(basename "$mutant" .patch)
  copy=$work/$name
  start=$SECONDS
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/"
  if ! patch -p1 -F0 --batch --forward --no-backup-if-mismatch -s -d "$copy" < "$mutant" > "$copy/patch.log" 2>&1; then
    problem "$name: the patch does not apply to the RTL, see $copy/patch.log"
    printf '%-28s %-32s %-9s %s\n' "$name" "${runs_of[$mutant]}" ERROR $((SECONDS - start)) >> "$work/table.txt"
    continue
  fi
  file_list "$copy" "$copy/rtl.f"
  caught=()
  broken=0
  lanes=${lanes_of[$mutant]}
  for test in ${runs_of[$mutant]}; do
    test=$test${lanes:+@$lanes}
    verdict=$(run "$copy/rtl.f" "$test" "$copy/$test.log")
    echo "bench_mutants: $name, $test: $verdict"
    grep -m1 '^ERROR' "$copy/$test.log" | sed 's/^/  /'
    case $verdict in
      FAIL) caught+=("$test") ;;
      ERROR) problem "$name: $test did not start, see $copy/$test.log"; broken=1 ;;
    esac
  done
  if [ $broken -ne 0 ]; then
    result=ERROR
  elif [ ${#caught[@]} -gt 0 ]; then
    result=KILLED
  else
    result=SURVIVED
    survivors=$((survivors + 1))
  fi
  echo "$result $name (${caught[*]:-no run failed})"
  printf '%-28s %-32s %-9s %s\n' "$name" "${runs_of[$mutant]}" "$result" $((SECONDS - start)) >> "$work/table.txt"
done

cat "$work/table.txt"
if [ $survivors -ne 0 ] || [ $problems -ne 0 ]; then
  echo "bench_mutants: $survivors survived, $problems could not run"
  exit 1
fi
echo "bench_mutants: all ${#mutants[@]} killed"
