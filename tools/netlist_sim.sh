#!/bin/bash
# Netlist simulations
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST SCANDEF [WORK_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
tests=$root/tests/netlist
netlist=$(realpath -m "$1")
scandef=$(realpath -m "$2")
work=$(realpath -m "${3:-$(dirname "$netlist")/netlist_sim}")
tests_to_run=${NETLIST_SIM_TESTS:-scan xcheck mbist}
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

for file in "$netlist" "$scandef" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -s "$file" ]; then
    fail "setup: $file is missing"
    exit 1
  fi
done
mkdir -p "$work"
echo "netlist_sim: $netlist"
echo "netlist_sim: $scandef"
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
if ! python3 "$tests/scan_chains.py" "$scandef" "$netlist" "$work"; then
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

# Run one testbench; it passes on exit 0 with its PASS line
run() {
  local name=$1 top=$2 pass_line=$3
  shift 3
  local start=$SECONDS
  echo "netlist_sim: running $name"
  timeout "$time_limit" poppy sim -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
    -I "$tests" -I "$work" -f "$work/models.f" "$@" \
    --top "$top" --seed 1 --threads 4 > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(scan|xcheck|mbist|tap):|^  chain|ERROR|Error|error:' "$work/$name.log" | head -60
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
      run scan_shift netlist_scan_tb "SCAN PASS" "$netlist" "$tests/scan_shift.sv"
      ;;
    xcheck)
      run reset_xcheck netlist_xcheck_tb "XCHECK PASS" "$netlist" "$tests/reset_xcheck.sv"
      ;;
    mbist)
      run mbist netlist_mbist_tb "MBIST PASS" "$netlist" "$tests/mbist_tap.sv"

      # Copy the netlist with one faulty macro
      sed "s/^\( *\)RM_IHPSG13_1P_256x32_c2_bm_bist \(\\\\$fault_macro\.u_macro \)/\1sse_sram_fault_256x32 \2/" \
        "$netlist" > "$work/fault.v"
      if [ "$(grep -c '^ *sse_sram_fault_256x32 ' "$work/fault.v")" -ne 1 ]; then
        fail "mbist_fault (no single-port 256x32 macro $fault_macro in the netlist)"
        continue
      fi
      run mbist_fault netlist_mbist_tb "MBIST PASS" "$work/fault.v" "$tests/sram_fault.sv" \
        "$tests/mbist_tap.sv" "+fault=$fault_macro"
      ;;
    *)
      fail "$test (no such test, choose from scan, xcheck and mbist)"
      ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "netlist_sim: $failures failed"
  exit 1
fi
echo "netlist_sim: all passed"
