#!/usr/bin/env bash
# usage: tests/gating/run_negative_model.sh [SEED]
set -uo pipefail

cd "$(dirname "$0")/../.."

# Every register gate's latch is forced open, as in a broken cell, while its enable keeps its own
# value. The check of each gate's edges against its enable must fail on 41 of the 42 register
# gates, whatever the shares say: write queue entry 0 sits at the write pointer through the
# read-only workload, so its enable is high at every edge and its edges stay right.
gates=41
output=$(tests/gating/run.sh --latches-open "${1:-1}")
status=$?
echo "$output" | tail -3
log=$(sed -n 's/.* log \(.*workload_latches_open\.[0-9]*\.log\)$/\1/p' <<< "$output")
stray=0
[[ -n $log && -f $log ]] && stray=$(grep -c "cycles in which the gated edges differ from the enable" "$log")
if ((status != 0)) && ((stray == gates)); then
  echo "gate latch negative check passed: $gates register gates passed edges that their enables did not allow"
  exit 0
fi
echo "gate latch negative check failed: expected $gates gates whose edges differ from their enables, found $stray, exit $status"
exit 1
