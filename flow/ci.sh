#!/bin/bash
# ci steps, each counted; the last line is the summary
set -u
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "build/ci/$name.log"
}

step lock signoff lock
step cases sh -c 'python3 model/seg_model.py && python3 tests/cases/generate.py && git diff --exit-code --stat tests/cases'
step bench signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff
step four_state tests/four_state.sh build/ci/four_state
step flow make ci-flow THREADS=8
step early signoff run signoff/seg_channel.toml --early build/seg_channel/3_1_global_place.odb --out build/ci/early
step floorplan make check-floorplan

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
