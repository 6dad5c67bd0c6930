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
vvp -n "$build/simulation"
