#!/bin/bash
# Stage input stamp
set -euo pipefail

# Arguments: the stamp, the input files, then -- and the settings as NAME=value words.
# The stamp is rewritten only when their hash changes, so make redoes a stage on content.

stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# Fail on a missing input
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# Hash the contents and the settings
new=$(
  {
    for file in "${files[@]}"; do
      printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
    printf '%s\n' "$@"
  } | sha256sum | cut -d' ' -f1
)

# Replace the stamp only on change
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
echo "$new" > "$stamp"
echo "stamp: inputs of $(dirname "$stamp") changed"
