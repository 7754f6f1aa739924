#!/bin/bash
# usage: same_wrappers.sh OLD_RTL_DIR NEW_RTL_DIR WORK_DIR equivalent|different
# WRAPPER_CELL_LIBS names the cell libraries whose functions model the wrappers' cells, and
# WRAPPERS the wrappers to compare (both clock wrappers by default)
set -uo pipefail

old=$(readlink -f "$1")
new=$(readlink -f "$2")
work=$3
expect=$4
wrappers=${WRAPPERS:-lcp_clock_or lcp_clock_mux2}

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# the cells' functions from the libraries
reads=""
for lib in $WRAPPER_CELL_LIBS; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    zcat "$lib" > "$name" || exit 1
  else
    cp "$lib" "$name" || exit 1
  fi
  reads="$reads read_liberty -ignore_miss_func $name;"
done

failed=0
for wrapper in $wrappers; do
  sed "s/^module $wrapper\b/module old_$wrapper/" "$old/$wrapper.sv" > old_$wrapper.sv
  sed "s/^module $wrapper\b/module new_$wrapper/" "$new/$wrapper.sv" > new_$wrapper.sv
  yosys -l $wrapper.log -p "$reads read_verilog -sv old_$wrapper.sv new_$wrapper.sv; \
    miter -equiv -flatten -make_assert old_$wrapper new_$wrapper miter; hierarchy -top miter; \
    sat -verify -prove-asserts -show-ports miter" > /dev/null 2>&1
  status=$?
  if [[ $status -eq 0 ]] && grep -q 'SAT proof finished - no model found: SUCCESS' $wrapper.log; then
    found=equivalent
  elif grep -q 'SAT proof finished - model found: FAIL' $wrapper.log; then
    found=different
  else
    echo "$wrapper: the proof did not finish (see $work/$wrapper.log)"
    failed=1
    continue
  fi
  echo "$wrapper: $found"
  [[ $found == "$expect" ]] || failed=1
done

if [[ $failed -eq 0 ]]; then
  echo "wrappers: every one $expect, as expected"
else
  echo "wrappers: NOT as expected ($expect)"
fi
exit $failed
