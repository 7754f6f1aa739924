#!/usr/bin/env bash
# usage: tests/power/run_register_activity.sh [--reuse-dump] BUILD OUT
set -euo pipefail

reuse=0
if [[ ${1:-} == --reuse-dump ]]; then
  reuse=1
  shift
fi
if [[ $# -ne 2 ]]; then
  echo "usage: $0 [--reuse-dump] BUILD OUT" >&2
  exit 2
fi
build=$(realpath -e "$1")
mkdir -p "$2"
out=$(realpath "$2")
cd "$(dirname "$0")/../.."

synthesized=$build/flow/synth/lcp.v
routed=$build/backend/orfs/results/asap7/lcp/base/6_final.v
power=$build/signoff/lcp/power/instances.tsv
for file in "$synthesized" "$routed" "$power"; do
  [[ -s $file ]] || { echo "missing $file" >&2; exit 1; }
done
python=${PYTHON:-python3}
log=$out/workload.1.log
dump=$out/registers.vcd

# workload run with every register group dumped
if ((reuse == 0)); then
  "$python" tests/power/register_activity.py dump --netlist "$synthesized" --rtl rtl --out "$out/lcp_register_dump.sv"

  # the rtl instantiates kit cells whose models exist for the R flavour only
  cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out/cells_l.v"
  [[ -s $out/cells_l.v ]] || { echo "no cell models in $cells" >&2; exit 1; }

  start=$(date +%s)
  status=0
  tools/simulate --file-list tb/files.f "$out/cells_l.v" "$out/lcp_register_dump.sv" \
    --top lcp_tb --top lcp_register_dump --seed 1 --threads "${SIMULATION_THREADS:-4}" \
    +test=workload +seed=1 +period_ns=1.0 "+register_dump=$dump" > "$log" 2>&1 || status=$?
  echo "workload run: $(($(date +%s) - start)) s, exit $status"
  if ((status != 0)) || grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    echo "workload run failed, see $log" >&2
    exit 1
  fi
fi
[[ -s $dump ]] || { echo "missing $dump" >&2; exit 1; }

"$python" tests/power/register_activity.py measure --synthesized "$synthesized" --routed "$routed" \
  --power "$power" --rtl rtl --log "$log" --dump "$dump" --out "$out/register_groups.tsv"
