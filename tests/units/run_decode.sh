#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/codec/unit
mkdir -p "$out"

# the simulator, through the tool settings
simulate=(tools/simulate)
if [[ ! -x ${simulate[0]} ]]; then
  echo "no simulator command ${simulate[0]}"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=(
  tests/clocks/kit_cells.sv
  rtl/lcp_icg.sv
  rtl/lcp_gf_pkg.sv
  rtl/lcp_syndrome_lane.sv
  rtl/lcp_correction_unit.sv
  rtl/lcp_channel_lane.sv
  rtl/lcp_decode.sv
  rtl/lcp_write_encoder.sv
  rtl/lcp_write_path.sv
  tests/units/decode_tb.sv
)

status=0
passed=0
failed=0

# every allowed number of correction units, each with its own seed
for units in 4 3 2; do
  log=$out/units_$units.log
  "${simulate[@]}" --top decode_tb --param CORRECTION_UNITS=$units --seed $units "${sources[@]}" \
    > "$log" 2>&1 || status=1
  grep -E '^FAIL' "$log" | sed "s/^/units $units: /"
  summary=$(grep -E '^CORRECTION_UNITS=' "$log" | tail -n 1)
  echo "units $units: ${summary#* }"
  if [[ $summary =~ ^CORRECTION_UNITS=$units\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "units $units: no result line"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done

if ((failed > 0)); then
  status=1
fi
echo "$passed passed, $failed failed"
exit $status
