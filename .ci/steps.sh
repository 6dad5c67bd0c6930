#!/usr/bin/env bash
# runs each CI step, keeps its log, and ends with the summary line
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes at OPEN or PARTIAL: every failure it shows is then a listed open item
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log.full"
  local verdict
  verdict=$(tail -n 1 "$log.full")
  [[ $verdict == "SIGNOFF PASS" || $verdict == "SIGNOFF OPEN" || $verdict == "SIGNOFF PARTIAL" ]]
}

threads=${CI_THREADS:-12}

# function: model, unit benches, sign-off's bench and mutants
step model make model
step unit_madd make test-madd
step unit_tile make test-tile
step signoff_top_function signoff_step "$logs/signoff_top_function" signoff/moorea_mrs.toml \
  --only lock,design,bench,mutants -j "$threads" --out build/ci/signoff/moorea_mrs
step signoff_tile_function signoff_step "$logs/signoff_tile_function" signoff/mrs_tile.toml \
  --only lock,design,bench -j "$threads" --out build/ci/signoff/mrs_tile

# implementation: the tile through placement, its floorplan check, early sign-off of both levels
step tile_place make mrs_tile-place
step tile_floorplan_check make check-floorplan
step tile_floorplan_check_selftest make check-floorplan-selftest
step tile_early signoff_step "$logs/tile_early" signoff/mrs_tile.toml \
  --early build/mrs_tile/3_place.odb -j "$threads" --out build/ci/signoff-early/mrs_tile
step top_synth make moorea_mrs-synth
step top_early signoff_step "$logs/top_early" signoff/moorea_mrs.toml \
  --early build/moorea_mrs/1_synth.v -j "$threads" --out build/ci/signoff-early/moorea_mrs

echo
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
