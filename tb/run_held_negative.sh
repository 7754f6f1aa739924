#!/usr/bin/env bash
# Negative test of the held phase's count of lines through the reorder macros: the workload,
# built from sign-off's bench list, runs without its host stall and must fail on that count.
# Usage: tb/run_held_negative.sh [SEED], with BENCH_WORK naming the work folder
# (build/bench/held_negative) and BENCH_THREADS the simulator's threads (2).
set -uo pipefail

seed="${1:-1}"
cd "$(dirname "$0")/.."
root=$PWD
work="${BENCH_WORK:-build/bench/held_negative}"
mkdir -p "$work"
work=$(cd "$work" && pwd)
fault=tests/cases/held_without_stall.patch

# the simulator, through the tool settings
simulate=("$root/tools/simulate")
if [[ ! -x ${simulate[0]} ]]; then
  echo "no simulator command ${simulate[0]}"
  echo "held phase negative test failed"
  exit 1
fi

# sign-off's sources: the design's files, then the bench's, with the bench's timescale
top=$(python3 - design.json "$work/files.f" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as listing:
    print("--timescale", design["bench"]["timescale"], file=listing)
    for path in design["files"] + design["bench"]["files"]:
        print(path, file=listing)
print(design["bench"]["top"])
EOF
)
if [[ -z $top ]]; then
  echo "cannot read the source lists of design.json"
  echo "held phase negative test failed"
  exit 1
fi

# a scratch copy of those files and the bench's data, with the fault applied
copy="$work/copy"
rm -rf "$copy"
mkdir -p "$copy"
while read -r path; do
  [[ $path == --* ]] && continue
  if [[ ! -f $path ]]; then
    echo "missing source $path"
    echo "held phase negative test failed"
    exit 1
  fi
  mkdir -p "$copy/$(dirname "$path")"
  cp "$path" "$copy/$path"
done < "$work/files.f"
mkdir -p "$copy/tests"
cp -r tests/cases "$copy/tests/"
if ! patch -d "$copy" -p1 --quiet < "$fault"; then
  echo "$fault does not apply to the bench"
  echo "held phase negative test failed"
  exit 1
fi

# the RTL instantiates a few kit cells, whose models the kit ships for the R flavour only
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
if ! cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$work/cells_l.v" ||
   [ ! -s "$work/cells_l.v" ]; then
  echo "no cell models in $cells"
  echo "held phase negative test failed"
  exit 1
fi

log="$work/workload.$seed.log"
(cd "$copy" && "${simulate[@]}" --file-list "$work/files.f" "$work/cells_l.v" --top "$top" --seed "$seed" \
  --threads "${BENCH_THREADS:-2}" +test=workload "+seed=$seed" +period_ns=1.0) > "$log" 2>&1
status=$?
grep -E '^(BENCH|bench: held)' "$log"

# The faulty bench must end failed, with the count short and no other check failed.
count='^BENCH FAIL at [0-9.]+ ns, held workload: [0-9]+ lines after the stall, but only [0-9]+ shown 12 cycles after their last beat$'
if grep -Eq "$count" "$log" && [[ $(grep -c '^BENCH FAIL at ' "$log") == 1 ]] &&
   grep -qx 'BENCH FAIL: 1 checks failed' "$log" && ! grep -qx 'BENCH PASS' "$log"; then
  echo "held phase negative test passed: without the host stall the workload failed on the count of lines through the reorder macros (exit $status)"
  exit 0
fi
echo "held phase negative test failed: expected the workload to fail on the count of lines through the reorder macros alone, exit $status, see $log"
exit 1
