#!/bin/bash
# run from the repository root: model/murphi/run.sh
set -u

source_dir=model/murphi
build_dir=build/murphi
limit=300

if [ ! -f "$source_dir/ordering.m" ]; then
  echo "run from the repository root" >&2
  exit 1
fi
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build_dir"

status=0
for model in ordering pipeline; do
  log="$build_dir/$model.log"
  if ! rumur --quiet --threads 2 --output "$build_dir/$model.c" "$source_dir/$model.m"; then
    echo "$model: FAIL, rumur could not translate the model"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$model" "$build_dir/$model.c" -lpthread; then
    echo "$model: FAIL, the verifier did not compile"
    status=1
    continue
  fi

  start=$SECONDS
  timeout "$limit" "$build_dir/$model" > "$log" 2>&1
  code=$?
  elapsed=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -n 1)

  if [ "$code" -eq 124 ]; then
    verdict="FAIL, stopped after $limit s"
  elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$log"; then
    verdict="FAIL"
  else
    verdict="PASS"
  fi
  echo "$model: $verdict, ${states:-no} states, $elapsed s (log in $log)"
  if [ "$verdict" != "PASS" ]; then
    grep -A 2 "error trace for the error" "$log" | grep -v -e "error trace" -e "^[[:space:]]*$" | sed "s/^/  /"
    grep "not hit" "$log" | sed 's/^/  /'
    status=1
  fi
done
exit "$status"
