#!/usr/bin/env bash
# usage: expect_miss.sh KEY LOG PATTERN COMMAND...
# passes when the check misses with a reason that matches PATTERN, an extended regular expression
set -uo pipefail
key=$1
log=$2
pattern=$3
shift 3
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
verdict=$(grep -E '^(PASS|MISS) ' "$log" | tail -n 1)
if [[ $status -ne 0 && $verdict == MISS* ]] && grep -E -q -- "$pattern" <<< "$verdict"; then
  echo "PASS $key: misses on the bad input, as it must (${verdict:0:200})"
  exit 0
fi
if [[ $status -eq 0 ]]; then
  echo "MISS $key: passed the bad input (log $log)"
else
  echo "MISS $key: failed for another reason (exit $status): ${verdict:-$(grep -v '^\s*$' "$log" | tail -n 1)}"
fi
exit 1
