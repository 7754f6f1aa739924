#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
layout=build/backend/orfs/results/asap7/lcp/base
netlist=${1:-$layout/6_final.v}
spef=${2:-$layout/6_final.spef}
out=${SWITCH_OUT:-build/checks/switch}
limits=${SWITCH_LIMITS:-}
pin=${SWITCH_CPUS:+taskset -c $SWITCH_CPUS}

# speed grades: clk_a period in ps and clk_b start offsets
# The ddr8400 offsets are those of ddr8000 scaled to 952 ps, so that clk_b starts at the same
# fractions of a clk_a cycle and the last offset again wraps past a whole cycle.
grades=${SWITCH_GRADES:-ddr8400 ddr8000}
declare -A period_a=([ddr8400]=952 [ddr8000]=1000)
declare -A grade_offsets=([ddr8400]="0 190 428 666 904 1047" [ddr8000]="0 200 450 700 950 1100")
if [[ -n ${SWITCH_OFFSETS:-} ]]; then
  for grade in $grades; do
    grade_offsets[$grade]=$SWITCH_OFFSETS
  done
fi

# Delay and simulation runs go two at a time by default. Each takes up to 0.8 GiB, and two
# stay within the memory that sign-off leaves the own checks (CHECKS_MEMORY_GIB).
parallel=${SWITCH_JOBS:-2}

# the testbench starts clk_a at 1 ns (START_A) and clk_b later
clock_start_fs=${SWITCH_CLOCK_START_FS:-1000000}
started=$(date +%s)

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# inputs
simulate=tools/simulate
annotation=tools/annotation.py
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[[ -x $simulate ]] || fail "no simulator command $simulate"
[[ -f $annotation ]] || fail "no annotation summary $annotation"
command -v sta > /dev/null || fail "no sta for the delays"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $spef ]] || fail "no parasitics $spef"
[[ $parallel =~ ^[1-8]$ ]] || fail "SWITCH_JOBS is $parallel, not 1 to 8"
for grade in $grades; do
  [[ -n ${period_a[$grade]:-} ]] || fail "no speed grade $grade"
  [[ -f constraints/$grade.sdc ]] || fail "no constraints constraints/$grade.sdc"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.err "$out"/*.sdf "$out"/*.status

# probe points of the routed netlist, with the clock pin of the host_rd_valid register as the leaf
cat > "$out/probes.sv" <<'EOF'
`define SWITCH_MUX dut.\u_clocks.u_mux_or.u_cell .Y
`define SWITCH_ROOT dut.\u_clocks.u_test_mux.u_cell .Y
`define SWITCH_LEAF dut.\u_reorder.host_rd_valid$_DFFE_PP_ .CLK
`define SWITCH_GATED_A dut.\u_clocks.u_gate_a.u_cell .GCLK
`define SWITCH_GATED_B dut.\u_clocks.u_gate_b.u_cell .GCLK
`define SWITCH_CFG_ROOT dut.\u_clocks.u_cfg_gate.u_cell .GCLK
`define SWITCH_CFG_LEAF dut.\u_axi.axi_rvalid$_DFFE_PP_ .CLK
EOF
for instance in 'u_clocks.u_mux_or.u_cell' 'u_clocks.u_test_mux.u_cell' 'u_reorder.host_rd_valid$_DFFE_PP_' \
    'u_clocks.u_gate_a.u_cell' 'u_clocks.u_gate_b.u_cell' 'u_clocks.u_cfg_gate.u_cell' 'u_axi.axi_rvalid$_DFFE_PP_'; do
  grep -qF "\\$instance " "$netlist" || fail "no instance $instance in $netlist"
done

# cell models: the kit's RVT views with their timing blocks, renamed for the L and SL cells,
# at a 1 ps precision so that the annotated delays are not rounded to 10 ps
mkdir -p "$out/cells"
rm -f "$out"/cells/*.v
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  source_file=$kit/verilog/stdcell/asap7sc7p5t_$group.v
  [[ -f $source_file ]] || fail "no kit cell models $source_file"
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' \
      "$source_file" > "$out/cells/${group}_$vt.v"
  done
done
macro_models=(rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram7_256x32.sv)
macros=$(grep -cE '^ *(fakeregfile_64x64|fakeregfile_128x64|fakeram7_256x32) ' "$netlist")

# every instance but the tie cells, which have no arcs, has an SDF entry, and so has the top
timed_cells=$(awk '/^ [A-Za-z0-9_]+ / && $1 !~ /^(wire|input|output|inout|assign|TIE.*)$/ { count++ }
  END { print count + 1 }' "$netlist")

# liberty views of one corner
corner_libs() {
  local corner=$1
  local vt group
  for vt in L R SL; do
    for group in AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib; do
      echo "$kit/lib/NLDM/asap7sc7p5t_${group/\%/${vt}VT_${corner}_nldm}"
    done
  done
  for group in fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32; do
    echo "$kit/lib/NLDM/$group.lib"
  done
}

for corner in SS FF; do
  for lib in $(corner_libs "$corner"); do
    [[ -f $lib ]] || fail "no Liberty view $lib"
  done
done

# starts a command in the background once fewer than $parallel are running
launch() {
  while (($(jobs -rp | wc -l) >= parallel)); do
    wait -n
  done
  "$@" &
}

write_sdf() {
  local grade=$1 corner=$2
  local scene=${grade}_${corner,,}
  SWITCH_LIBS=$(corner_libs "$corner" | tr '\n' ' ') SWITCH_NETLIST=$netlist SWITCH_SPEF=$spef \
    SWITCH_SDC=constraints/$grade.sdc SWITCH_SDF=$out/$scene.sdf \
    timeout 900 $pin sta -no_init -no_splash -exit -threads 1 tests/switch/sdf.tcl > "$out/sdf_$scene.log" 2>&1
  echo $? > "$out/sdf_$scene.status"
}

simulate_run() {
  local run=$1 sdf=$2 delays=$3 period=$4 offset=$5
  timeout 600 $pin $simulate --top lcp_switch_tb --seed "$((offset + 1))" --threads 1 $limits \
    --sdf "lcp_switch_tb.dut=$sdf" --sdf-delays "$delays" \
    --sdf-macros fakeregfile_64x64,fakeregfile_128x64,fakeram7_256x32 --timing-report "$out/${run}_checks.txt" \
    "$out"/cells/*.v "${macro_models[@]}" "$netlist" "$out/probes.sv" \
    tests/switch/lcp_switch_probe.sv tests/switch/lcp_switch_tb.sv \
    +period_a_ps="$period" +offset_ps="$offset" +seed="$((offset + 1))" > "$out/$run.log" 2>&1
  echo $? > "$out/$run.status"
}

passed=0
failed=0
results=$out/results.txt
: > "$results"

miss() {
  echo "$1"
  failed=$((failed + 1))
}

value() {
  awk -v key="$1" '$1 == key { print $2; exit }' "$summary"
}

# delays from the parasitics with each grade's constraints, or from an earlier run's SDF
if [[ -z ${SWITCH_SDF:-} ]]; then
  for grade in $grades; do
    for corner in SS FF; do
      launch write_sdf "$grade" "$corner"
    done
  done
  wait
fi

scenes=()
for grade in $grades; do
  for corner in SS FF; do
    scene=${grade}_${corner,,}
    sdf=$out/$scene.sdf
    if [[ -n ${SWITCH_SDF:-} ]]; then
      cp "$SWITCH_SDF/$scene.sdf" "$sdf" || { miss "$scene: no SDF in $SWITCH_SDF"; continue; }
    elif [[ $(cat "$out/sdf_$scene.status" 2> /dev/null) != 0 || ! -s $sdf ]]; then
      tail -n 20 "$out/sdf_$scene.log"
      miss "$scene: no SDF written"
      continue
    fi
    echo "$scene: SDF of $(grep -c '(CELLTYPE ' "$sdf") cells"
    scenes+=("$scene")
  done
done

# the slow corner takes the larger delay of each arc, the fast corner the smaller
for scene in "${scenes[@]}"; do
  grade=${scene%_*}
  delays=max
  [[ $scene == *_ff ]] && delays=min
  for offset in ${grade_offsets[$grade]}; do
    launch simulate_run "${scene}_$offset" "$out/$scene.sdf" "$delays" "${period_a[$grade]}" "$offset"
  done
done
wait

for scene in "${scenes[@]}"; do
  grade=${scene%_*}
  for offset in ${grade_offsets[$grade]}; do
    run=${scene}_$offset
    log=$out/$run.log
    report=$out/${run}_checks.txt
    status=$(cat "$out/$run.status" 2> /dev/null)
    grep -E '^(FAIL|switch) ' "$log" | sed "s/^/$run: /"

    # the annotation must cover every timed cell and every macro of the netlist
    summary=$out/${run}_annotation.txt
    if ! python3 "$annotation" "$log" "$report" > "$summary" 2> "$summary.err"; then
      cat "$summary.err"
      miss "$run: the annotation could not be read"
      continue
    fi
    annotated=1
    if [[ $(value cells_matched) != "$timed_cells" || $(value cells_total) != "$timed_cells" ]]; then annotated=0; fi
    if [[ $(value cells_not_found) != 0 || $(value cells_wrong_type) != 0 || $(value parse_errors) != 0 ]]; then annotated=0; fi
    if [[ $(value paths_applied) != "$(value paths_total)" || $(value paths_total) == 0 ]]; then annotated=0; fi
    if [[ $(value wires_applied) != "$(value wires_total)" || $(value wires_total) == 0 || $(value wires_unresolved) != 0 ]]; then annotated=0; fi
    if [[ $(value checks_applied) != "$(value checks_total)" ]]; then annotated=0; fi
    if [[ $(value macros_matched) != "$macros" || $(value macros_total) != "$macros" ]]; then annotated=0; fi
    echo "$run: annotated $(value cells_matched) of $timed_cells cells, $(value paths_applied) paths," \
      "$(value wires_applied) wires, $(value checks_applied) checks, $(value macros_matched) of $macros macros"
    if [[ $annotated -ne 1 ]]; then
      miss "$run: the SDF was not applied to every cell"
      continue
    fi

    # Only the synchronizers' first stages may see a timing violation, because their inputs
    # come from the other clock or from a reset pin. Checks whose events both lie before the
    # first PLL clock edge are left out: there the netlist settles from its initial values
    # under the power-on reset, and no clock has switched yet.
    # Checks at the AXI slave's registers are also left out until the cfg reset has been
    # released after clk_rst_n. Until then the divider's enable is held high, so cfg_clk runs
    # at the core_clk rate while its paths are timed at the divided period, and every cfg
    # register is in reset or holds data that is written before it is read. The cfg reset
    # follows the power-on synchronizer (two core_clk edges) and its own (two cfg_clk edges),
    # which eight clk_a periods cover.
    release_ps=$(sed -n 's/^switch clk_rst_n released at \([0-9.]*\) ps$/\1/p' "$log" | head -n 1)
    if [[ -z $release_ps ]]; then
      miss "$run: no clk_rst_n release in the log"
      continue
    fi
    cfg_start_fs=$(awk -v release="$release_ps" -v period="${period_a[$grade]}" \
      'BEGIN { printf "%d", (release + 8 * period) * 1000 }')
    others=$(awk -F '\t' -v start="$clock_start_fs" -v cfg_start="$cfg_start_fs" \
      'NR > 1 && $2 !~ /u_clocks\.u_sync_[a-z_]+\.first_stage/ && ($5 >= start || $6 >= start) \
      && !($2 ~ /\.u_axi\./ && $5 < cfg_start && $6 < cfg_start) { print "violation", $2, $4, "at", $1, "fs" }' "$report")
    echo "$run: $(value violations) timing violations"
    if [[ -n $others ]]; then
      echo "$others" | head -n 10
      miss "$run: timing violations outside the synchronizers"
    fi

    if [[ $status != 0 ]] || ! grep -q '^SWITCH PASS$' "$log"; then
      tail -n 5 "$log"
      miss "$run: the simulation failed (exit ${status:-unknown})"
      continue
    fi
    count=$(grep -cE '^RESULT (steady|a_to_b|b_to_a) [a-z_]+ ' "$log")
    if [[ $count -ne 28 ]]; then
      miss "$run: $count of 28 results"
      continue
    fi
    sed -n "s/^RESULT /$grade ${scene##*_} $offset /p" "$log" >> "$results"
    passed=$((passed + 1))
  done
done

# worst case over the offsets, for each grade, corner and direction
awk '
  $5 ~ /^min_(phase|high|low)_/ { key = $1 "_" $2 "_" $4 "_" $5; if (!(key in worst) || $6 < worst[key]) worst[key] = $6 }
  $5 ~ /_cycles$/ { key = $1 "_" $2 "_" $4 "_" $5; if (!(key in worst) || $6 > worst[key]) worst[key] = $6 }
  END { for (key in worst) printf "FIGURE switch_%s %s\n", key, worst[key] }
' "$results" | sort

echo "wall time $(($(date +%s) - started)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
