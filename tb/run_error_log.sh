#!/usr/bin/env bash
# Unit test of lcp_error_log: saturation of the three counters and writes while saturated.
# Usage: tb/run_error_log.sh [SEED], with BENCH_WORK naming the work folder (build/bench/error_log).
set -uo pipefail

seed="${1:-1}"
cd "$(dirname "$0")/.."
work="${BENCH_WORK:-build/bench/error_log}"
mkdir -p "$work"

# the simulator, through the tool settings
simulate=(tools/simulate)
if [[ ! -x ${simulate[0]} ]]; then
  echo "no simulator command ${simulate[0]}"
  echo "error log unit test failed"
  exit 1
fi

log="$work/lcp_error_log.$seed.log"
"${simulate[@]}" --top lcp_error_log_tb --seed "$seed" rtl/lcp_error_log.sv tb/lcp_error_log_tb.sv > "$log" 2>&1
status=$?

grep -E '^FAIL' "$log"
summary=$(grep -E '^lcp_error_log: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if ((status != 0)) || [[ ! $summary =~ ^lcp_error_log:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "${summary:-no result line, see $log}"
  echo "error log unit test failed, see $log"
  exit 1
fi
echo "$summary"
echo "error log unit test passed"
