#!/bin/bash
# Netlist simulations
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST SCANDEF [WORK_DIR]   (SCANDEF - where no test reads the chains)" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
# The bench's clk period is the design description's, as sign-off gives it
if ! period=$(python3 -c 'import json, sys; print([c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0]["period_ns"])' "$root/design.json"); then
  echo "FAIL setup: no clk period in $root/design.json"
  exit 1
fi
tests=$root/tests/netlist
netlist=$(realpath -m "$1")
scandef=$(realpath -m "$2")
work=$(realpath -m "${3:-$(dirname "$netlist")/netlist_sim}")
tests_to_run=${NETLIST_SIM_TESTS:-scan xcheck mbist detonly}
fault_macro=${FAULT_MACRO:-u_eig_ram_1_2}
time_limit=${SIM_TIME_LIMIT:-300}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# Only the scan and reset tests read the chains
needs_chains=0
for test in $tests_to_run; do
  case $test in scan|xcheck) needs_chains=1 ;; esac
done
if [ "$2" = - ] && [ $needs_chains -ne 0 ]; then
  fail "setup: the scan and xcheck tests read the chains, so give a SCANDEF"
  exit 1
elif [ "$2" = - ]; then
  scandef=""
fi

for file in "$netlist" ${scandef:+"$scandef"} "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -s "$file" ]; then
    fail "setup: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
echo "netlist_sim: $netlist"
echo "netlist_sim: ${scandef:-no scan chains read}"
echo "netlist_sim: work in $work"

# Copy the cell models with 100 ps on every register output. With zero-delay registers, a flop
# behind a clock gate or clock buffer sees its clock a few delta cycles late and can take the
# value that its source flop took on the same edge.
sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/not (int_fwire_IQN, int_fwire_IQ);/not #(0.1) (int_fwire_IQN, int_fwire_IQ);/' \
    "$cells/sg13g2_stdcell.v" > "$work/cells.v"
delayed=$(grep -c 'buf #(0.1) (Q, int_fwire_IQ)' "$work/cells.v")
echo "netlist_sim: delayed the outputs of $delayed register and latch models"
if [ "$delayed" -eq 0 ]; then
  fail "setup: no register model found in $cells/sg13g2_stdcell.v"
  exit 1
fi

# Read the chains
if [ -n "$scandef" ] && ! python3 "$tests/scan_chains.py" "$scandef" "$netlist" "$work"; then
  fail "setup: the scan chains could not be read"
  exit 1
fi

cat > "$work/models.f" <<EOF
$work/cells.v
$cells/sg13g2_udp.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
EOF

# The top-level testbench takes its own 256x64 model, behind the package that sets its faults
sed -e "1i $root/tb/sse_fault_pkg.sv" \
    -e "s#^$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v\$#$root/tb/sse_sram_256x64_model.sv#" \
    "$work/models.f" > "$work/bench_models.f"

# Run one testbench; it passes on exit 0 with its PASS line
run() {
  local name=$1 top=$2 pass_line=$3 models=$4
  shift 4
  local start=$SECONDS
  echo "netlist_sim: running $name"
  timeout "$time_limit" poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
    -I "$tests" -I "$work" -f "$models" "$@" \
    --top "$top" --seed 1 --threads 4 > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(scan|xcheck|mbist|tap|gates|activity|detonly_live|(case|test) [a-z_]+):|^  chain|^FIGURE|ERROR|Error|error:' \
    "$work/$name.log" | head -60
  local seconds=$((SECONDS - start))
  if [ $status -eq 0 ] && grep -qx "$pass_line" "$work/$name.log"; then
    echo "PASS $name ($seconds s)"
  elif [ $status -eq 124 ]; then
    fail "$name (no end within $time_limit s, see $work/$name.log)"
  else
    fail "$name (exit $status, see $work/$name.log)"
  fi
}

for test in $tests_to_run; do
  case $test in
    scan)
      run scan_shift netlist_scan_tb "SCAN PASS" "$work/models.f" "$netlist" "$tests/scan_shift.sv"
      ;;
    xcheck)
      run reset_xcheck netlist_xcheck_tb "XCHECK PASS" "$work/models.f" "$netlist" "$tests/reset_xcheck.sv"
      ;;
    mbist)
      # Record every clock gate's enable in the march of the good run
      rm -f "$work/mbist_clock_gates.tsv"
      if ! python3 "$tests/monitors.py" gates "$netlist" "$work/gate_monitor.sv" --bench netlist_mbist_tb; then
        fail "mbist (no gate monitor for $netlist)"
        continue
      fi
      run mbist netlist_mbist_tb "MBIST PASS" "$work/models.f" "$netlist" "$tests/mbist_tap.sv" \
        "$work/gate_monitor.sv" --top netlist_gate_monitor +gate_table="$work/mbist_clock_gates.tsv"
      if ! awk -F '\t' 'NR > 1 && $2 == 0 { exit 1 } END { exit NR == 0 }' "$work/mbist_clock_gates.tsv" 2>/dev/null; then
        fail "mbist_gates (no march in $work/mbist_clock_gates.tsv)"
      fi

      # Copy the netlist with one faulty macro
      sed "s/^\( *\)RM_IHPSG13_1P_256x32_c2_bm_bist \(\\\\$fault_macro\.u_macro \)/\1sse_sram_fault_256x32 \2/" \
        "$netlist" > "$work/fault.v"
      if [ "$(grep -c '^ *sse_sram_fault_256x32 ' "$work/fault.v")" -ne 1 ]; then
        fail "mbist_fault (no single-port 256x32 macro $fault_macro in the netlist)"
        continue
      fi
      run mbist_fault netlist_mbist_tb "MBIST PASS" "$work/models.f" "$work/fault.v" "$tests/sram_fault.sv" \
        "$tests/mbist_tap.sv" "+fault=$fault_macro"
      ;;
    workload)
      # Run the workload of the top-level testbench once to find its window, from the first report
      # to the last sample, and again with the activity written over that window alone
      rm -f "$work/workload.window" "$work/workload.saif" "$work/workload_registers.tsv"
      if ! python3 "$tests/monitors.py" registers "$netlist" "$work/register_monitor.sv" --bench sse_tb; then
        fail "workload (no register monitor for $netlist)"
        continue
      fi
      bench=("$netlist" "$root/tb/sse_tb.sv" "$work/register_monitor.sv" --top netlist_register_monitor
             +test=workload +cases="$root/tests/cases" +period_ns="$period" --activity-scope sse_tb.dut)
      run workload_run sse_tb "BENCH PASS" "$work/bench_models.f" "${bench[@]}" \
        +window_file="$work/workload.window" --activity "$work/workload_run.saif"
      if ! read -r window_start window_stop < "$work/workload.window"; then
        fail "workload (no window in $work/workload.window)"
        continue
      fi

      # Start the activity at the first report, in the simulator's ticks
      tick=$(sed -n 's/^(TIMESCALE \([0-9]*\) *\([a-z]*\))$/\1 \2/p' "$work/workload_run.saif")
      if ! from=$(python3 -c 'import sys; scale, unit = sys.argv[2].split()
print(round(float(sys.argv[1]) * 1e-9 / (int(scale) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[unit])))' \
                  "$window_start" "$tick"); then
        fail "workload (no time unit in $work/workload_run.saif)"
        continue
      fi
      run workload sse_tb "ACTIVITY PASS" "$work/bench_models.f" "${bench[@]}" \
        +window_start_ns="$window_start" +window_stop_ns="$window_stop" \
        +register_table="$work/workload_registers.tsv" --activity "$work/workload.saif" --activity-from "$from"
      ;;
    detonly)
      # Run the top-level testbench's DET_ONLY cases
      run detonly sse_tb "BENCH PASS" "$work/bench_models.f" "$netlist" "$root/tb/sse_tb.sv" \
        +test=detonly_off,detonly_on,detonly_all,detonly_live +cases="$root/tests/cases" +period_ns="$period"
      ;;
    *)
      fail "$test (no such test, choose from scan, xcheck, mbist, workload and detonly)"
      ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "netlist_sim: $failures failed"
  exit 1
fi
echo "netlist_sim: all passed"
