#!/bin/bash
# usage: unit_equiv.sh TOP GOLDEN_RTL_DIR CANDIDATE_RTL_DIR WORK_DIR equivalent|different
# UNIT_CELL_LIBS and UNIT_MACRO_LIBS name the slow libraries, UNIT_DONT_USE the cells left out
set -uo pipefail

top=$1
golden=$(readlink -f "$2")
candidate=$(readlink -f "$3")
work=$4
expect=$5
here=$(dirname "$(readlink -f "$0")")
files=$(grep '^rtl/' "$here/../tb/files.f" | grep -v '^rtl/macros/' | sed 's|^rtl/||')

# the checker refuses inputs in its own folder and paths through a symbolic link
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cd "$work"

export UNIT_TOP=$top UNIT_THREADS=${UNIT_THREADS:-4} UNIT_OUT=in/candidate.v UNIT_STAGES=in/stages
export UNIT_SOURCES=$(for f in $files; do echo -n "$candidate/$f "; done)
${GATESYN:-gatesyn} "$here/unit_synth.tcl" > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
${GATESYN:-gatesyn} ref --top "$top" $(for lib in $UNIT_CELL_LIBS $UNIT_MACRO_LIBS; do echo --lib $lib; done) \
  -o in/reference.v $(for f in $files; do echo "$golden/$f"; done) > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

constants=""
grep -q 'test_enable' "$golden/$top.sv" && constants="constants: {test_enable: 0}"
libraries=$(echo $UNIT_CELL_LIBS $UNIT_MACRO_LIBS | sed 's/ /, /g')
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
reset: {rst: 1}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: [clk]
$constants
clock_gates: as_enables
hints: ['in/stages']
threads: ${UNIT_THREADS:-4}
budget_wall_s: ${UNIT_WALL:-1200}
report_json: 'report.json'
log_file: 'equiv.log'
trace_vcd: 'trace.vcd'
JOB

start=$(date +%s)
${EQCHECK:-eqcheck} --config job.yaml > result.txt 2>&1
status=$?
verdict=$(grep -a 'Verdict:' result.txt | tail -1 | sed 's/.*Verdict:/Verdict:/')
echo "$(basename "$work"): exit $status after $(( $(date +%s) - start )) s, ${verdict:-no verdict line}"
case $expect:$status in
  equivalent:0 | different:1) exit 0 ;;
  *) exit 1 ;;
esac
