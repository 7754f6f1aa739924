#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/synth/lcp.v}
design=${2:-design.json}
out=${XPROP_OUT:-build/checks/xprop}
mkdir -p "$out"

# the simulator, through the tool settings
simulate=tools/simulate
options=

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

[[ -x $simulate ]] || fail "no simulator command $simulate"
[[ -f $netlist ]] || fail "no netlist $netlist"
rtl=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$design") || fail "no file list in $design"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_*.v)
[[ -f ${kit_models[0]} ]] || fail "no kit cell models in $kit"

passed=0
failed=0

# one run of the testbench; the cell models are the kit's Verilog where it has one, else
# written from the Liberty functions
run() {
  local name=$1
  shift
  local log=$out/$name.log
  if ! python3 tests/scan/liberty_cells.py "$@" "${kit_models[@]/#/--kit=}" --out "$out/${name}_cells.v" \
      > "$out/${name}_cells.log" 2>&1; then
    cat "$out/${name}_cells.log"
    echo "$name: cell models could not be written"
    failed=$((failed + 1))
    return
  fi
  $simulate $options --top lcp_xprop_tb "${kit_models[@]}" "$out/${name}_cells.v" "$@" tests/xprop/lcp_xprop_tb.sv \
    > "$log" 2>&1
  local status=$?
  grep -E '^fail ' "$log" | sed "s/^fail /fail $name /"
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "$name: $summary"
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    if [[ $status -ne 0 && ${BASH_REMATCH[2]} -eq 0 ]]; then
      tail -n 20 "$log"
      failed=$((failed + 1))
    fi
  else
    tail -n 20 "$log"
    echo "$name: the simulation ended without a result"
    failed=$((failed + 1))
  fi
}

run rtl $rtl
options=--netlist
run netlist rtl/macros/*.sv "$netlist"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
