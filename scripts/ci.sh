#!/usr/bin/env bash
# The checks of every landing, each counted; make ci runs this from the project's root
set -u

# CI has the machine to itself and keeps one of its 15 cores back
threads=${THREADS:-14}
# CI's lighter placement, for every make below, so that the checks find it current
export PLACE_EFFORT=ci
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

step flow make place THREADS="$threads"

# The early sign-off run (nine timing sessions) and the goals run (bench,
# placement check and goals) go beside the checks of the placed database and
# their planted bad cases. The early run takes half the threads, the others a
# quarter each.
quarter=$(( threads / 4 > 0 ? threads / 4 : 1 ))
early_threads=$(( threads - 2 * quarter > 0 ? threads - 2 * quarter : 1 ))
if [ -f build/pd/place.odb ]; then
  echo "=== early and signoff-goals, beside the checks"
  placed_started=$SECONDS
  make early THREADS="$early_threads" > build/ci/early.log 2>&1 &
  early=$!
  make signoff-goals THREADS="$quarter" > build/ci/signoff-goals.log 2>&1 &
  goals=$!
  for check in check-floorplan vt-share check-scan \
               check-floorplan-bad flow-stops-bad check-scan-bad vt-share-bad tap-status-bad; do
    step "$check" make "$check" THREADS="$quarter"
  done
  status=0
  wait "$early" || status=$?
  count early "$status" "$placed_started"
  status=0
  wait "$goals" || status=$?
  count signoff-goals "$status" "$placed_started"
else
  failed=$((failed + 1))
  echo "FAIL placed checks: the flow left no build/pd/place.odb"
fi

# the via fit's planted cases (a few seconds, no database)
step fit-via-planted bash tests/cases/fit_via_rc_bad.sh build/ci/fit-via

# the restart bench from four starts, the idle-edge check in every bench run,
# and their planted cases
step restart-bench make restart-bench THREADS="$threads"
step restart-planted make restart-planted THREADS="$threads"
step gate-check make gate-check THREADS="$threads"
step gate-check-bad make gate-check-bad THREADS="$threads"

echo "CI took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
