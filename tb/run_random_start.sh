#!/usr/bin/env bash
# Runs one testbench run in the four-state simulator with every register and memory of the
# design started from random values. Usage: tb/run_random_start.sh [TEST] [SEED], with
# BENCH_WORK naming the work folder (build/bench/random_start) and BENCH_THREADS the
# simulator's threads (2).
set -uo pipefail

test_name="${1:-reset_core}"
seed="${2:-1}"
cd "$(dirname "$0")/.."
work="${BENCH_WORK:-build/bench/random_start}"
mkdir -p "$work"

# the simulator, through the tool settings
simulate=(tools/simulate)
if [[ ! -x ${simulate[0]} ]]; then
  echo "no simulator command ${simulate[0]}"
  exit 1
fi

# the RTL instantiates a few kit cells, whose models the kit ships for the R flavour only
# runs side by side share the file, so each writes its own copy and renames it into place
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
copy=$(mktemp "$work/cells_l.XXXXXX")
if ! cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$copy" ||
   [ ! -s "$copy" ]; then
  rm -f "$copy"
  echo "no cell models in $cells"
  exit 1
fi
mv -f "$copy" "$work/cells_l.v"

log="$work/$test_name.$seed.log"
"${simulate[@]}" --file-list tb/files.f "$work/cells_l.v" --top lcp_tb --seed "$seed" \
  --random-start "$seed" --random-module lcp --threads "${BENCH_THREADS:-2}" \
  "+test=$test_name" "+seed=$seed" +period_ns=1.0 > "$log" 2>&1
status=$?

grep -E '^(BENCH|FIGURE)' "$log" | tail -n 4
if ((status != 0)) || grep -q 'BENCH FAIL' "$log" || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "random start run $test_name seed $seed failed, see $log"
  exit 1
fi
