#!/usr/bin/env bash
# The checks of every landing, each counted; make ci runs this from the project's root
set -u

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

step signoff-ci make signoff-ci
step flow make place
if [ -f build/pd/place.odb ]; then
  step early make early
  step check-floorplan make check-floorplan
  step vt-share make vt-share
  step check-scan make check-scan
fi
step check-floorplan-bad make check-floorplan-bad
step flow-stops-bad make flow-stops-bad
step check-scan-bad make check-scan-bad
step vt-share-bad make vt-share-bad
step tap-status-bad make tap-status-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
