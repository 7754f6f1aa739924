#!/usr/bin/env bash
# Runs every reset run of the bench from random starts, seeds 1 to 8, through
# tb/run_random_start.sh. RANDOM_START_JOBS runs go side by side (1), and the script fails
# when any run fails or cannot run. BENCH_WORK and BENCH_THREADS are passed on.
set -uo pipefail

cd "$(dirname "$0")/.."
tests=(reset_core reset_cfg reset_power directed)
seeds=(1 2 3 4 5 6 7 8)
jobs="${RANDOM_START_JOBS:-1}"
work="${BENCH_WORK:-build/bench/random_start}"

if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
  echo "RANDOM_START_JOBS must be a positive count, not '$jobs'"
  exit 1
fi
if [[ ! -x tb/run_random_start.sh ]]; then
  echo "no tb/run_random_start.sh"
  exit 1
fi
mkdir -p "$work"

run_one() {
  local test_name=$1 seed=$2 started=$SECONDS
  if BENCH_WORK="$work" tb/run_random_start.sh "$test_name" "$seed" > "$work/$test_name.$seed.summary" 2>&1; then
    printf 'pass  %-12s seed %s  %3d s\n' "$test_name" "$seed" $((SECONDS - started))
  else
    printf 'FAIL  %-12s seed %s  %3d s  %s\n' "$test_name" "$seed" $((SECONDS - started)) \
      "$(tail -n 1 "$work/$test_name.$seed.summary")"
    return 1
  fi
}

started=$SECONDS
failed=0
running=0
for test_name in "${tests[@]}"; do
  for seed in "${seeds[@]}"; do
    if ((running >= jobs)); then
      wait -n || failed=$((failed + 1))
      running=$((running - 1))
    fi
    run_one "$test_name" "$seed" &
    running=$((running + 1))
  done
done
while ((running > 0)); do
  wait -n || failed=$((failed + 1))
  running=$((running - 1))
done

total=$((${#tests[@]} * ${#seeds[@]}))
echo "random starts: $((total - failed)) of $total runs passed in $((SECONDS - started)) s"
((failed == 0))
