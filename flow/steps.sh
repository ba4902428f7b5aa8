# counted steps for ci.sh and signoff.sh; the caller sets logs
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "$logs/$name.log"
}

summary() {
  [ -z "$failures" ] || echo "failed steps:$failures"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
