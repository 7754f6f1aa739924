#!/usr/bin/env bash
# usage: tests/gating/run.sh [--gates-open | --latches-open] [SEED]
set -uo pipefail

open=0
latches_open=0
if [[ ${1:-} == --gates-open ]]; then
  open=1
  shift
elif [[ ${1:-} == --latches-open ]]; then
  latches_open=1
  shift
fi
seed="${1:-1}"
cd "$(dirname "$0")/../.."
work="${BENCH_WORK:-build/bench/gating}"
mkdir -p "$work"

# the simulator, through the tool settings
simulate=(tools/simulate)
if [[ ! -x ${simulate[0]} ]]; then
  echo "no simulator command ${simulate[0]}"
  exit 2
fi

# the rtl instantiates kit cells whose models exist for the R flavour only
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
copy=$(mktemp "$work/cells_l.XXXXXX")
if ! cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$copy" ||
   [ ! -s "$copy" ]; then
  rm -f "$copy"
  echo "no cell models in $cells"
  exit 2
fi
mv -f "$copy" "$work/cells_l.v"

# workload run with a monitor in every clock gate
extra=()
log="$work/workload.$seed.log"
if ((open)); then
  extra=(+gates_open)
  log="$work/workload_open.$seed.log"
fi
fault=()
if ((latches_open)); then
  fault=(tests/cases/lcp_gate_latch_fault.sv)
  log="$work/workload_latches_open.$seed.log"
fi
start=$(date +%s)
"${simulate[@]}" --file-list tb/files.f "$work/cells_l.v" tests/gating/lcp_gate_monitor.sv "${fault[@]}" --top lcp_tb \
  --seed "$seed" --threads "${BENCH_THREADS:-2}" +test=workload "+seed=$seed" +period_ns=1.0 "${extra[@]}" \
  > "$log" 2>&1
status=$?
echo "workload run$( ((open)) && echo " with the register gates forced open"), seed $seed: $(($(date +%s) - start)) s, exit $status, log $log"

# The monitor's own check ends the run with an error status when it reports a fault, so the
# status is judged against its summary line.
summary=$(grep -E "^gate check: [0-9]+ groups within their bounds, [0-9]+ over, [0-9]+ other faults$" "$log")
if [[ -z $summary ]] || { ((status != 0)) && ! grep -q "register clock gates: " "$log"; }; then
  tail -n 20 "$log"
  echo "the run ended without the monitor's gate check"
  exit 2
fi
echo "monitor: $summary"

result=$(python3 tests/gating/check_gates.py "$log")
check=$?
echo "$result"

# both checks must reach the same verdict
over=$(sed -E 's/.* ([0-9]+) over, .*/\1/' <<< "$summary")
faults=$(sed -E 's/.* ([0-9]+) other faults$/\1/' <<< "$summary")
python_over=$(sed -nE 's/^[0-9]+ groups within their bounds, ([0-9]+) over$/\1/p' <<< "$result")
if ((check <= 1)) && [[ $over != "$python_over" || $faults != 0 ]]; then
  echo "gating check failed: the monitor finds $over groups over and $faults other faults, check_gates.py ${python_over:-none} over"
  exit 2
fi
exit $check
