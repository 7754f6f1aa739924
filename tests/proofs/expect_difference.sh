#!/bin/bash
# usage: expect_difference.sh SPEC.yaml LEFT_RTL_DIR RIGHT_RTL_DIR WORK_DIR
# passes only when the base case finds a run in which the designs part
set -uo pipefail

here=$(dirname "$(readlink -f "$0")")
work=$4

"$here/prove.sh" "$@" > "$work.log" 2>&1
status=$?
verdict=$(tail -1 "$work.log")
if [ $status = 0 ] || [ "$verdict" = "${verdict#verdict: NOT PROVED (base case FAIL)}" ]; then
  echo "$(basename "$work"): no difference found ($verdict)"
  exit 1
fi

echo "$(basename "$work"): difference found, as expected"
for line in $(grep -ho 'failed assertion .* at miter.sv:[0-9]*' "$work/base.log" | sed 's/.*miter.sv://' | sort -nu | head -10); do
  echo "  $(sed -n "${line}p" "$work/miter/miter.sv" | sed 's/^ *//')"
done
python3 "$here/trace.py" "$work/base/engine_0/trace.vcd" > "$work/trace.txt"
echo "inputs per cycle: $work/trace.txt"
