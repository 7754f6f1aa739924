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

# clk_a of the ddr8000 and the ddr8400 grade
failed=0
passed=0
for period in 1000.0 952.0; do
  log=$out/run_${period%.*}.log
  $simulate --top lcp_clocks_tb --param PERIOD_A=$period \
    tests/clocks/kit_cells.sv \
    rtl/lcp_sync.sv \
    rtl/lcp_icg.sv \
    rtl/lcp_clock_or.sv \
    rtl/lcp_clock_mux2.sv \
    rtl/lcp_clocks.sv \
    tests/clocks/lcp_clocks_tb.sv > "$log" 2>&1
  status=$?

  echo "clk_a at $period ps"
  grep -v '^pass ' "$log"
  summary=$(tail -n 1 "$log")
  if [[ $status -eq 0 && $summary =~ ^([0-9]+)\ passed,\ 0\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
  elif [[ $summary =~ ^([0-9]+)\ passed,\ ([1-9][0-9]*)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    # a run that ends without its result line, or fails with none counted, counts as one failure
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
