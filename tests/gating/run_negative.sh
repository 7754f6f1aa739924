#!/usr/bin/env bash
# usage: tests/gating/run_negative.sh [SEED]
set -uo pipefail

cd "$(dirname "$0")/../.."
groups=9

# Every register gate is forced open, so the check must fail on the shares of every group and
# on nothing else. Exit status 1 of the check is kept for that case.
output=$(tests/gating/run.sh --gates-open "${1:-1}")
status=$?
echo "$output"
if ((status == 1)) && grep -qx "0 groups within their bounds, $groups over" <<< "$output"; then
  echo "negative gating check passed: the forced gates broke every group's bound"
  exit 0
fi
echo "negative gating check failed: expected every one of the $groups groups over its bound, exit $status"
exit 1
