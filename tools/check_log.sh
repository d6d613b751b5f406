#!/bin/bash
# Layout log check
set -euo pipefail

log=$1
if [ ! -s "$log" ]; then
  echo "check_log: $log is missing or empty" >&2
  exit 1
fi

# Fail on a constraint that matched nothing
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|is dropped|matches nothing|is empty)' "$log"; then
  echo "check_log: a constraint in $log matched nothing" >&2
  exit 1
fi

# Show the placement's final overflow
grep -E 'GPL-1019' "$log" | tail -1 || true
echo "check_log: $log clean"
