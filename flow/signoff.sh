#!/usr/bin/env bash
# make signoff: both levels from their committed scripts to GDS and hand-off views, the ECO of release
# 1.2 on the unit, the sign-off command on the tile and the ECO'd unit with every check in every mode,
# and the project's own scripts. Every step
# runs even when one before it fails, and the last line counts them. Only SIGNOFF PASS counts as a
# passed sign-off run.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff-all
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

# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv in place of comparing them, for a run whose
# figures are to become the record
record=()
[[ -n ${SIGNOFF_RECORD:-} ]] && record=(--record)

signoff_level() {
  local config=$1 out=$2
  local copy=$logs/$(basename "$out").out
  signoff run "$config" -j "${SIGNOFF_JOBS:-$jobs}" "${record[@]}" --out "$out" 2>&1 | tee "$copy"
  [[ $(grep -E '^SIGNOFF ' "$copy" | tail -n 1) == "SIGNOFF PASS"* ]]
}

# The tile's sign-off reads only the tile's own files, so it runs beside the top's build, which reads the
# tile's views. The two share the machine: 6 sign-off jobs beside the top flow's 8 threads.
step tile_build make mrs_tile-gds mrs_tile-views mrs_tile-handoff
SIGNOFF_JOBS=${SIGNOFF_SIDE_JOBS:-6} step tile_signoff signoff_level signoff/mrs_tile.toml build/signoff/mrs_tile &
side=$!
# release 1.1's unit from its frozen scripts, then the ECO of release 1.2 on its routed database
step top_build make moorea_mrs-final
step eco_build make eco-source moorea_mrs_eco-final moorea_mrs_eco-gds moorea_mrs_eco-images moorea_mrs_eco-handoff
wait $side
step top_signoff signoff_level signoff/moorea_mrs_eco.toml build/signoff/moorea_mrs_eco
# the tile bench prints the tile's own latency figures, which the latency scripts read
step tile_bench make test-tile
step eco_proof make eco-proof
step eco_verdict make eco-verdict
step eco_verdict_selftest make eco-verdict-selftest
step own_checks make eco-own-checks SCRIPTS_THREADS="${SCRIPTS_THREADS:-8}"
step handoff_readback make handoff-readback HANDOFF_THREADS="${SCRIPTS_THREADS:-8}"
step handoff_selftest make handoff-selftest HANDOFF_THREADS="${SCRIPTS_THREADS:-8}"

grep -h -E '^SIGNOFF ' "$logs/tile_signoff.log" "$logs/top_signoff.log" 2>/dev/null | sed 's/^/verdict: /'
grep -h -E '^own-checks: ' "$logs/own_checks.log" 2>/dev/null
grep -h -E '^(PASS|MISS) ' "$logs/handoff_readback.log" "$logs/handoff_selftest.log" 2>/dev/null
passed=$(cat "$logs"/*.result | grep -c '^PASS')
failed=$(cat "$logs"/*.result | grep -c '^FAIL')
echo
echo "$passed passed, $failed failed"
((failed == 0))
