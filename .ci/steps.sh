#!/usr/bin/env bash
# runs the CI steps in two groups side by side, keeps each step's log, and ends with the summary line
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
mkdir -p "$logs"
rm -f "$logs"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes at OPEN or PARTIAL: every failure it shows is then a listed open item
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log.full"
  local verdict
  verdict=$(tail -n 1 "$log.full" | awk '{print $1, $2}')
  [[ $verdict == "SIGNOFF PASS" || $verdict == "SIGNOFF OPEN" || $verdict == "SIGNOFF PARTIAL" ]]
}

# function: model, unit benches, the count's proof, the verdict check, sign-off's bench and mutants on the
# ECO'd unit (8 cores)
function_group() {
  step model make model
  step unit_madd make test-madd
  step unit_tile make test-tile
  step eco_proof make eco-proof
  step eco_verdict make eco-verdict
  step signoff_top_function signoff_step "$logs/signoff_top_function" signoff/moorea_mrs_eco.toml \
    --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/moorea_mrs_eco
  step signoff_tile_function signoff_step "$logs/signoff_tile_function" signoff/mrs_tile.toml \
    --only lock,design,bench -j 8 --out build/ci/signoff/mrs_tile
}

# implementation: the tile through placement at the flow's own thread count, its floorplan check, early
# sign-off of both levels, and the verdict check's self-test
implementation_group() {
  step tile_place make mrs_tile-place
  step tile_floorplan_check make check-floorplan
  step tile_floorplan_check_selftest make check-floorplan-selftest
  step tile_early signoff_step "$logs/tile_early" signoff/mrs_tile.toml \
    --early build/mrs_tile/3_place.odb -j 4 --out build/ci/signoff-early/mrs_tile
  step top_synth make moorea_mrs_eco-synth
  step top_early signoff_step "$logs/top_early" signoff/moorea_mrs_eco.toml \
    --early build/moorea_mrs_eco/1_synth.v -j 4 --out build/ci/signoff-early/moorea_mrs_eco
  step eco_verdict_selftest make eco-verdict-selftest
}

# both groups read the patched copy of release 1.2
step eco_source make eco-source

function_group > "$logs/function_group.out" 2>&1 &
function_pid=$!
implementation_group > "$logs/implementation_group.out" 2>&1 &
implementation_pid=$!
wait "$function_pid" "$implementation_pid"
cat "$logs/function_group.out" "$logs/implementation_group.out"

passed=$(cat "$logs"/*.result | grep -c '^PASS')
failed=$(cat "$logs"/*.result | grep -c '^FAIL')
expected=15
if ((passed + failed != expected)); then
  echo "FAIL only $((passed + failed)) of $expected steps reported a result"
  failed=$((failed + expected - passed - failed))
fi
echo
echo "$passed passed, $failed failed"
((failed == 0))
