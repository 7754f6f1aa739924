#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/clocks/unit
mkdir -p "$out"

# the simulator, through the tool settings
simulate=tools/simulate
if [[ ! -x $simulate ]]; then
  echo "no simulator command $simulate"
  echo "0 passed, 1 failed"
  exit 1
fi

$simulate --top lcp_clocks_tb \
  tests/clocks/kit_cells.sv \
  rtl/lcp_sync.sv \
  rtl/lcp_icg.sv \
  rtl/lcp_clock_or.sv \
  rtl/lcp_clock_mux2.sv \
  rtl/lcp_clocks.sv \
  tests/clocks/lcp_clocks_tb.sv > "$out/run.log" 2>&1
status=$?

grep -v '^pass ' "$out/run.log"
summary=$(tail -n 1 "$out/run.log")
if [[ $status -eq 0 && $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
  exit 0
fi

# a run that ends without its result line, or fails with none counted, counts as one failure
if [[ ! $summary =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
  echo "0 passed, 1 failed"
fi
exit 1
