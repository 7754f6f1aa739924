#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/placed.v}
out=${SCAN_OUT:-build/checks/scan}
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

# chains from the netlist
python3 tests/scan/chains.py "$netlist" --plusargs "$out/chains.f" > "$out/chains.log" 2>&1
trace_status=$?
grep -v '^pass ' "$out/chains.log" | sed '$d'
trace_summary=$(tail -n 1 "$out/chains.log")
[[ $trace_summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] || fail "chain tracing ended without a result"
passed=${BASH_REMATCH[1]}
failed=${BASH_REMATCH[2]}
[[ -s $out/chains.f ]] || fail "chain tracing wrote no chains"

# cell models: the kit's Verilog where it has one, else written from the Liberty functions
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_*.v)
[[ -f ${kit_models[0]} ]] || fail "no kit cell models in $kit"
python3 tests/scan/liberty_cells.py "$netlist" "${kit_models[@]/#/--kit=}" --out "$out/liberty_cells.v" \
  > "$out/liberty_cells.log" 2>&1 || { cat "$out/liberty_cells.log"; fail "cell models could not be written"; }

# shift every chain
$simulate --netlist --top lcp_scan_tb --file-list "$out/chains.f" \
  "${kit_models[@]}" "$out/liberty_cells.v" rtl/macros/*.sv "$netlist" tests/scan/lcp_scan_tb.sv \
  > "$out/shift.log" 2>&1
shift_status=$?
grep -E '^(fail|pass) ' "$out/shift.log" | grep -v '^pass '
shift_summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/shift.log" | tail -n 1)
if [[ $shift_summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  passed=$((passed + BASH_REMATCH[1]))
  failed=$((failed + BASH_REMATCH[2]))
else
  tail -n 20 "$out/shift.log"
  echo "the shift simulation ended without a result"
  failed=$((failed + 1))
fi
if [[ $shift_status -ne 0 && $failed -eq 0 ]]; then
  tail -n 20 "$out/shift.log"
  failed=1
fi

echo "$passed passed, $failed failed"
[[ $trace_status -eq 0 && $shift_status -eq 0 && $failed -eq 0 ]]
