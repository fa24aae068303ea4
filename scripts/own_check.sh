#!/usr/bin/env bash
# Run one of the project's own checks; a check that fails passes here only if
# every item it names on a 'FAIL name' line has the row PREFIX_name in
# signoff/pending
set -uo pipefail
prefix=$1
shift
output=$(mktemp)
"$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  rm -f "$output"
  exit 0
fi
names=$(grep -E '^FAIL [a-z_]+ ' "$output" | awk '{print $2}' | sort -u)
rm -f "$output"
if [ -z "$names" ]; then
  echo "own check: failed without a 'FAIL name' line"
  exit 1
fi
for name in $names; do
  if grep -q "^${prefix}_${name} " "$(dirname "$0")/../signoff/pending"; then
    echo "own check: ${prefix}_${name} is open in signoff/pending"
  else
    echo "own check: ${prefix}_${name} fails and is not listed in signoff/pending"
    exit 1
  fi
done
