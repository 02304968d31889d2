#!/usr/bin/env bash
# The checks of every landing, each counted; make ci runs this from the project's root
set -u

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

count() {
  local name=$1 status=$2 started=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s, log build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

step() {
  local name=$1 started=$SECONDS status=0
  shift
  echo "=== $name"
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  count "$name" "$status" "$started"
}

# Synthesis is one thread, so the bench, coverage and mutants run beside it
# on the others. Placement waits for both, to stay within the threads.
echo "=== signoff-tests, beside synthesis"
tests_started=$SECONDS
make signoff-tests THREADS=$((threads - 1)) > build/ci/signoff-tests.log 2>&1 &
tests=$!
step synth make synth
status=0
wait "$tests" || status=$?
count signoff-tests "$status" "$tests_started"

step flow make place THREADS="$threads" PLACE_EFFORT=ci

# The goals run (bench, placement check and goals) goes beside the checks
# of the placed database and their planted bad cases, half the threads each.
half=$((threads / 2))
if [ -f build/pd/place.odb ]; then
  echo "=== signoff-goals, beside the checks"
  goals_started=$SECONDS
  make signoff-goals THREADS="$half" > build/ci/signoff-goals.log 2>&1 &
  goals=$!
  for check in early check-floorplan vt-share check-scan \
               check-floorplan-bad flow-stops-bad check-scan-bad vt-share-bad tap-status-bad; do
    step "$check" make "$check" THREADS="$half"
  done
  status=0
  wait "$goals" || status=$?
  count signoff-goals "$status" "$goals_started"
else
  failed=$((failed + 1))
  echo "FAIL placed checks: the flow left no build/pd/place.odb"
fi

echo "CI took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
