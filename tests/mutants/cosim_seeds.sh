#!/bin/bash
# cosim_seeds.sh BINARY LOGDIR equal|different JOBS MUTANT "SEEDS" [PLUSARGS...]
set -u
binary=$1
logdir=$2
expect=$3
jobs=$4
mutant=$5
seeds=$6
shift 6

mkdir -p "$logdir"
rm -f "$logdir"/seed_*.log
printf '%s\n' $seeds | xargs -P "$jobs" -I SEED sh -c \
  "'$binary' +mutant=$mutant +seed=SEED $* > '$logdir/seed_SEED.log' 2>&1"

equal=0
different=0
broken=0
activations=0
for seed in $seeds; do
  log=$logdir/seed_$seed.log
  verdict=$(grep -h -e '^EQUAL' -e '^DIFFERENT' "$log" | tail -1)
  count=$(sed -n 's/^mutant: .*, \([0-9]*\) activations$/\1/p' "$log" | tail -1)
  case "$verdict" in
    EQUAL*) equal=$((equal + 1)) ;;
    DIFFERENT*) different=$((different + 1)) ;;
    *) broken=$((broken + 1)); verdict="no verdict, see $log" ;;
  esac
  activations=$((activations + ${count:-0}))
  echo "  seed $seed: $verdict${count:+, $count activations}"
done

total=$(echo $seeds | wc -w)
summary="mutant $mutant: $equal of $total seeds equal, $different different, $activations activations"
if [ "$expect" = equal ]; then
  # a mutant that never took another value than the frozen RTL has not been tried
  if [ $equal -eq "$total" ] && [ $activations -gt 0 ]; then
    echo "PASS $summary"
    exit 0
  fi
else
  summary="mutant $mutant: $different of $total seeds different"
  if [ $different -eq "$total" ]; then
    echo "PASS $summary, as expected"
    exit 0
  fi
fi
echo "FAIL $summary"
exit 1
