#!/usr/bin/env bash
# usage: four_state.sh BUILD RTL...
set -uo pipefail
build=$1
shift
mkdir -p "$build"

if ! iverilog -g2012 -o "$build/simulation" -s four_state_tb "$@" scripts/icg_model.v scripts/four_state_tb.sv \
    > "$build/build.log" 2>&1; then
  echo "MISS four_state: iverilog cannot build the RTL, $(grep -m 1 -E 'error|assert' "$build/build.log")"
  exit 1
fi
vvp -n "$build/simulation" | tee "$build/simulation.log"
status=${PIPESTATUS[0]}
# the bench prints one verdict line; anything else, or a simulator error, is a miss
verdict=$(grep -E '^(PASS|MISS) four_state' "$build/simulation.log" | tail -n 1)
if [[ $status -ne 0 ]]; then
  echo "MISS four_state: vvp stopped with exit $status"
  exit 1
fi
[[ $verdict == PASS* ]] || { [[ -n $verdict ]] || echo "MISS four_state: the bench printed no verdict"; exit 1; }
