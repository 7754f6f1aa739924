#!/bin/bash
# usage: prove.sh SPEC.yaml LEFT_RTL_DIR RIGHT_RTL_DIR WORK_DIR
set -euo pipefail

spec=$(readlink -f "$1")
left_rtl=$(readlink -f "$2")
right_rtl=$(readlink -f "$3")
work=$4
here=$(dirname "$(readlink -f "$0")")
files_list=$here/../../tb/files.f
base_depth=${BASE_DEPTH:-3}
induction_frames=${INDUCTION_FRAMES:-2}
limit=${PROOF_LIMIT_S:-1200}

rm -rf "$work"
mkdir -p "$work"
cd "$work"
export TMPDIR=/tmp

top=$(python3 -c "import yaml, sys; print(yaml.safe_load(open(sys.argv[1]))['top'])" "$spec")
parameters=$(python3 -c "import yaml, sys; print(' '.join('-G %s=%s' % kv for kv in yaml.safe_load(open(sys.argv[1])).get('parameters', {}).items()))" "$spec")

# each release read the same way, with the kit's gate and the macros as boxes
for side in left right; do
  rtl=${side}_rtl
  sources=$(grep '^rtl/' "$files_list" | grep -v '^rtl/macros/' | sed "s|^rtl/|${!rtl}/|" | tr '\n' ' ')
  yosys -q -l $side.log -p "read_verilog -sv -lib $here/boxes.v; read_slang --top $top $parameters --single-unit --compat vcs --ignore-timing --ignore-assertions $sources; hierarchy -top $top; proc; flatten; chformal -remove; memory -nomap -nordff; memory_map; opt_clean; write_json ${side}_rtl.json"
done

mkdir -p miter
python3 "$here/miter.py" --spec "$spec" --left left_rtl.json --right right_rtl.json --out miter | tee miter.log

# base case: no assertion fails in the first steps from any common start
cat > base.sby <<EOF
[options]
mode bmc
depth $base_depth

[engines]
abc bmc3

[script]
read_json left.json
read_json right.json
read_verilog -formal miter.sv
prep -top miter

[files]
miter/left.json
miter/right.json
miter/miter.sv
EOF
start=$(date +%s)
timeout "$limit" sby -f base.sby > base.log 2>&1 || true
base_status=$(grep -o 'DONE ([A-Z]*' base.log | tail -1 | cut -d'(' -f2 || true)
echo "base case, $base_depth steps: ${base_status:-NONE}" | tee verdict.txt
if [ "$base_status" != PASS ]; then
  grep -h 'Assert failed\|failed assertion' base.log | head -20 || true
  [ -f base/engine_0/trace.vcd ] && echo "trace: $work/base/engine_0/trace.vcd"
  echo "verdict: NOT PROVED (base case ${base_status:-did not finish})" | tee -a verdict.txt
  exit 1
fi

# step case: the assertions of $induction_frames frames in a row imply them in the next
timeout "$limit" yosys-abc -c "read_aiger base/model/design_aiger.aig; fold; orpos; strash; dc2; ind -F $induction_frames -v" > step.log 2>&1 || true
end=$(date +%s)
step_line=$(grep -E 'Networks are|UNDECIDED|NOT EQUIVALENT' step.log | tail -1 || true)
echo "step case, $induction_frames frames: ${step_line:-no answer}" | tee -a verdict.txt
if [ "$step_line" = "${step_line#Networks are equivalent}" ]; then
  echo "verdict: NOT PROVED (step case ${step_line:-did not finish}), $((end - start)) s" | tee -a verdict.txt
  exit 1
fi
echo "verdict: PROVED, $((end - start)) s" | tee -a verdict.txt
