#!/bin/bash
# Layout checks of sse

set -uo pipefail

checks="ir_mbist hold_share clock_report capture_bus spares"
if [[ $# -lt 2 ]]; then
  echo "usage: $0 {${checks// /|}|all} DEF [OUT]" >&2
  exit 2
fi
check=$1
export DEF=$2
export OUT=${3:-build/sse/check}
here=$(cd "$(dirname "$0")" && pwd)

# Check the flow's settings and the layout
for name in TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR; do
  if [[ -z ${!name:-} ]]; then
    echo "$name is not set: run the checks through make, which exports flow/config.mk" >&2
    exit 2
  fi
done
if [[ ! -r $DEF ]]; then
  echo "missing layout $DEF" >&2
  exit 2
fi
mkdir -p "$OUT"
read -r -a lefs <<< "$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"

openroad_run() {
  openroad -no_init -no_splash -threads "${NUM_CORES:-4}" -exit "$@"
}

# Run one check, logging to OUT
run_check() {
  local name=$1
  local log=$OUT/$name.log
  echo "== $name on $DEF"
  case $name in
    ir_mbist)
      CORNER=typical SDC=${IR_SDC:-constraints/mbist.sdc} openroad_run "$here/ir_mbist.tcl" 2>&1 \
        | tee "$log"
      ;;
    hold_share)
      python3 "$here/hold_share.py" "$DEF" --lef "${lefs[@]}" 2>&1 | tee "$log"
      ;;
    clock_report)
      # A session that finds no clock tree ends with status 3, which fails the check
      : > "$log"
      local corner status
      for corner in slow fast; do
        CORNER=$corner CORNERS="slow fast" SDC=${CLOCK_SDC:-constraints/func.sdc} \
          openroad_run "$here/clock_report.tcl" 2>&1 | tee -a "$log"
        status=$?
        if [[ $status -eq 3 ]]; then
          echo "clock_report: FAIL, no clock tree in $DEF, so nothing was measured" | tee -a "$log"
          return 1
        elif [[ $status -ne 0 ]]; then
          return $status
        fi
      done
      ;;
    capture_bus)
      python3 "$here/capture_bus.py" "$DEF" --lef "${lefs[@]}" 2>&1 | tee "$log"
      ;;
    spares)
      python3 "$here/spares.py" "$DEF" --lef "${lefs[@]}" --out "$OUT" \
        ${SPARE_USED:+--used "$SPARE_USED"} 2>&1 | tee "$log"
      ;;
    *)
      echo "unknown check $name" >&2
      return 2
      ;;
  esac
}

# Run the checks and count failures
if [[ $check == all ]]; then
  failed=""
  for name in $checks; do
    run_check "$name" || failed="$failed $name"
  done
  if [[ -n $failed ]]; then
    echo "== failed:$failed"
    exit 1
  fi
  echo "== all layout checks passed"
else
  run_check "$check" || exit 1
fi
