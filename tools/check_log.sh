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

# Show the placement's final overflow, the global route's congestion and the router's leftovers
grep -E 'GPL-1019' "$log" | tail -1 || true
grep -E 'GRT-9010|GRT-9011' "$log" | tail -2 || true
grep -E 'DRT-9910|DRT-0199' "$log" | tail -1 || true

# Fail on a global route that left edges short of tracks
last=$(grep -E 'GRT-9038' "$log" | tail -1 || true)
if [[ $last =~ ([0-9]+)\ edges\ short ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
  echo "check_log: global routing in $log left ${BASH_REMATCH[1]} edges short of tracks" >&2
  exit 1
fi
echo "check_log: $log clean"
