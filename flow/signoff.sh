#!/usr/bin/env bash
# The sign-off command and the project's own checks of the routed layout, side by side when the
# machine's free memory holds both, else one after the other. Every check runs, so that one miss
# hides no other, and the run fails on any miss.
set -uo pipefail
cd "$(dirname "$0")/.."

: "${MAKE:=make}"
: "${PYTHON:=python3}"
: "${SIGNOFF:=signoff}"
: "${SIGNOFF_JOBS:=4}"
: "${SIGNOFF_ARGS:=}"
: "${SIGNOFF_OUT:=build/signoff}"
: "${SIGNOFF_MEMORY_GIB:?}"
: "${CHECKS_MEMORY_GIB:?}"
: "${MEMORY_WAIT_S:=1800}"

available_gib() {
  awk '/^MemAvailable:/ { printf "%.1f", $2 / 1048576 }' /proc/meminfo
}

# waits until the machine has need GiB free, or fails after MEMORY_WAIT_S
wait_for_memory() {
  local need=$1 what=$2 waited=0
  while awk -v have="$(available_gib)" -v need="$need" 'BEGIN { exit !(have < need) }'; do
    if ((waited >= MEMORY_WAIT_S)); then
      echo "memory: $what needs $need GiB and $(available_gib) GiB is free after ${waited} s"
      return 1
    fi
    sleep 10
    waited=$((waited + 10))
  done
  echo "memory: $what needs $need GiB, $(available_gib) GiB free"
}

own_checks() {
  local failed=""
  $MAKE --no-print-directory -k final-checks || failed="$failed final-checks"
  $PYTHON flow/power_sources.py --check signoff/lcp.toml "$FINAL_DEF" || failed="$failed power-sources"
  RANDOM_START_JOBS=$RANDOM_START_JOBS BENCH_THREADS=1 tb/run_random_starts.sh || failed="$failed random-starts"
  tests/switch/run.sh "$FINAL_NETLIST" "$FINAL_SPEF" || failed="$failed rate-switch"
  $MAKE --no-print-directory units || failed="$failed units"
  $MAKE --no-print-directory pin-edges-negative || failed="$failed pin-edges-negative"
  $MAKE --no-print-directory handoff-notes-negative || failed="$failed handoff-notes-negative"
  echo "$failed" > "$SIGNOFF_OUT/own_checks.failed"
  test -z "$failed"
}

mkdir -p "$SIGNOFF_OUT"
failed=""
together=$(awk -v have="$(available_gib)" -v first="$SIGNOFF_MEMORY_GIB" -v second="$CHECKS_MEMORY_GIB" \
  'BEGIN { print (have >= first + second) ? 1 : 0 }')

if wait_for_memory "$SIGNOFF_MEMORY_GIB" "sign-off with -j $SIGNOFF_JOBS"; then
  $SIGNOFF run signoff/lcp.toml -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS --out "$SIGNOFF_OUT/lcp" \
    > "$SIGNOFF_OUT/lcp.log" 2>&1 &
  signoff_pid=$!
else
  failed="$failed sign-off-memory"
  signoff_pid=""
fi

run_own_checks() {
  if wait_for_memory "$CHECKS_MEMORY_GIB" "own checks"; then
    own_checks || failed="$failed $(cat "$SIGNOFF_OUT/own_checks.failed")"
  else
    failed="$failed own-checks-memory"
  fi
}

if ((together)) || [[ -z $signoff_pid ]]; then
  run_own_checks
fi
if [[ -n $signoff_pid ]]; then
  wait "$signoff_pid" || failed="$failed sign-off"
  tail -3 "$SIGNOFF_OUT/lcp.log"
fi
if ((!together)) && [[ -n $signoff_pid ]]; then
  echo "memory: the own checks run after sign-off, since both need more than was free"
  run_own_checks
fi

failed=$(echo $failed)
test -z "$failed" || { echo "failed: $failed"; exit 1; }
echo "sign-off and own checks passed"
