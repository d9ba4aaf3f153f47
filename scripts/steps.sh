# Step counter shared by the CI and sign-off scripts. Each step is counted, a
# failed step doesn't stop the rest, and finish prints the totals.
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $((SECONDS - started)) s"
  fi
}

finish() {
  echo "failed steps:${failures:- none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
