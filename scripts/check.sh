#!/usr/bin/env bash
# usage: check.sh KEY LOG COMMAND...
# A miss replaces the key's row in the pending file and a pass removes it. A run without a PASS line is a miss.
set -uo pipefail
key=$1
log=$2
shift 2
pending=${SCRIPTS_PENDING:-build/scripts/pending.txt}
mkdir -p "$(dirname "$log")" "$(dirname "$pending")"

start=$SECONDS
"$@" > "$log" 2>&1
status=$?
grep -E '^(figure|note) ' "$log"
verdict=$(grep -E '^(PASS|MISS) ' "$log" | tail -n 1)
if [[ $status -eq 0 && $verdict == PASS* ]]; then
  row=""
else
  reason=${verdict#MISS }
  if [[ $reason =~ ^[A-Za-z0-9_]+:\ (.*)$ ]]; then
    reason=${BASH_REMATCH[1]}
  fi
  if [[ $verdict != MISS* ]]; then
    reason="did not run (exit $status): $(grep -v '^\s*$' "$log" | tail -n 1)"
  fi
  row="$key  $reason"
  verdict="MISS $reason"
fi
echo "$verdict ($key, $((SECONDS - start)) s, log $log)"

# one writer at a time
(
  flock 9
  touch "$pending"
  awk -v prefix="$key  " 'index($0, prefix) != 1' "$pending" > "$pending.new"
  [[ -n $row ]] && echo "$row" >> "$pending.new"
  mv "$pending.new" "$pending"
) 9> "$pending.lock"

[[ -z $row ]]
