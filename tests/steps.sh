# Steps of a check list: each runs to the end, and the list fails if any did

passed=0
failed=0
failures=""

step() {
  local name=$1
  local started=$SECONDS
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# Prints the tally under a name and fails if any step did
finish() {
  echo "$1: $passed passed, $failed failed"
  if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    exit 1
  fi
}
