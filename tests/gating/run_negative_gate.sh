#!/usr/bin/env bash
# usage: tests/gating/run_negative_gate.sh [SEED], with BENCH_WORK naming the work folder
set -uo pipefail

cd "$(dirname "$0")/../.."
work="${BENCH_WORK:-build/bench/gating_one}"
mkdir -p "$work"
work=$(cd "$work" && pwd)
fault=tests/cases/lane_gate_e4_open.patch
gate=u_decode.u_lane_gate_e4
group="channel lane stages"
groups=9

# The fault goes into a copy of the RTL, with the bench, the monitor and the simulator command
# beside it, because rtl/ itself is never patched.
copy="$work/copy"
rm -rf "$copy"
mkdir -p "$copy/tests" "$copy/tools"
cp -r rtl tb "$copy/"
cp -r tests/gating "$copy/tests/"
cp tools/simulate "$copy/tools/"
if ! patch -d "$copy" -p1 --quiet < "$fault"; then
  echo "$fault does not apply to the RTL"
  echo "one-gate negative gating check failed"
  exit 1
fi

# With one enable held high the check must fail on that gate's group alone, through both the
# monitor and check_gates.py. Exit status 1 of the check is kept for that case.
seed="${1:-1}"
output=$(BENCH_WORK="$work/run" "$copy/tests/gating/run.sh" "$seed")
status=$?
echo "$output"
log="$work/run/workload.$seed.log"
share=$(awk -v gate="$gate" '$1 == gate && NF == 4 { print $4 }' <<< "$output")
errors=$(grep -c "register clock gates: " "$log" 2> /dev/null)
if ((status == 1)) && [[ $share == 1.0000 && $errors == 1 ]] &&
   grep -q "register clock gates: open edges over the bound in $group (" "$log" &&
   grep -qx "monitor: gate check: $((groups - 1)) groups within their bounds, 1 over, 0 other faults" <<< "$output" &&
   grep -qx "$((groups - 1)) groups within their bounds, 1 over" <<< "$output" &&
   grep -qx "gating check failed: open edges over the bound in $group" <<< "$output"; then
  echo "one-gate negative gating check passed: $gate held open broke the bound of $group and no other"
  exit 0
fi
echo "one-gate negative gating check failed: expected $group alone over its bound with $gate open, exit $status"
exit 1
