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

# Lanes of steps that run side by side
# Each lane runs its steps in order in the background, its lines prefixed
# with its name; wait_lanes adds the lanes' tallies to this list's.
lanes=""
lane_dir=$(mktemp -d)

lane() {
  local name=$1
  shift
  lanes="$lanes $name"
  {
    passed=0
    failed=0
    failures=""
    "$@"
    echo "$passed $failed $failures" > "$lane_dir/$name"
  } 2>&1 | sed -u "s/^/[$name] /" &
}

wait_lanes() {
  local name lane_passed lane_failed lane_failures
  wait
  for name in $lanes; do
    if [ ! -s "$lane_dir/$name" ]; then
      failed=$((failed + 1))
      failures="$failures $name(ended-early)"
      continue
    fi
    read -r lane_passed lane_failed lane_failures < "$lane_dir/$name"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    failures="$failures $lane_failures"
  done
  lanes=""
}

# Runs a command holding one of N slots, for steps too large in memory to
# run more than N at once
with_slot() {
  local slots=$1 index fd status
  shift
  while true; do
    for index in $(seq 1 "$slots"); do
      exec {fd}> "$lane_dir/slot$index"
      if flock -n "$fd"; then
        "$@"
        status=$?
        exec {fd}>&-
        return $status
      fi
      exec {fd}>&-
    done
    sleep 10
  done
}

# Waits until another lane has marked a point it passed
mark() {
  touch "$lane_dir/mark-$1"
}
wait_for() {
  while [ ! -e "$lane_dir/mark-$1" ]; do
    sleep 10
  done
}
