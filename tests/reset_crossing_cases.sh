#!/bin/bash
# reset-crossing check on the hand-written netlists, each against its expected verdict
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/reset_crossing
misses=0

expect() {
  local netlist=$1 verdict=$2 output status last
  output=$(python3 tests/reset_crossing.py "$netlist" 2>&1)
  status=$?
  last=$(tail -n 1 <<<"$output")
  if [[ $verdict == PASS && $status == 0 && $last == "RESET-CROSSING PASS" ]] ||
     [[ $verdict == FAIL && $status == 1 && $last == "RESET-CROSSING FAIL:"* ]]; then
    echo "ok    $netlist: $last"
  else
    echo "miss  $netlist: expected $verdict, exit $status, $last"
    misses=$((misses + 1))
  fi
}

expect $cases/registered_copy.v PASS
expect $cases/sync_reset.v PASS
expect $cases/two_data_flops.v FAIL
expect $cases/copy_one_raw.v PASS
expect $cases/copy_two_raw.v FAIL

# a netlist that can't be read must fail too
expect $cases/missing.v FAIL

if ((misses)); then
  echo "RESET-CROSSING CASES FAIL: $misses of 6 verdicts wrong"
  exit 1
fi
echo "RESET-CROSSING CASES PASS"
