#!/usr/bin/env bash
# Whole sign-off of the routed block: the sign-off tool, and beside it the
# project's own checks one after another, each counted. The tool runs with
# THREADS threads; the own checks take two more.
set -u

mkdir -p build/signoff-own
passed=0
failed=0
missed=()

count() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name (log build/signoff-own/$name.log)"
  fi
}

step() {
  local name=$1 status=0
  shift
  echo "=== $name $(date +%T)"
  "$@" > "build/signoff-own/$name.log" 2>&1 || status=$?
  count "$name" "$status"
  grep -E '^(PASS|FAIL|SIGNOFF)' "build/signoff-own/$name.log" | tail -n 40
}

# the tool's run on one configuration beside a list of own checks
block() {
  local tool=$1 checks=$2 status=0
  echo "=== $tool $(date +%T), log build/signoff-own/$tool.log"
  make "$tool" > "build/signoff-own/$tool.log" 2>&1 &
  local job=$!
  for check in $checks; do
    step "$check" make "$check" THREADS=2
  done
  echo "=== waiting for $tool $(date +%T)"
  wait "$job" || status=$?
  count "$tool" "$status"
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "build/signoff-own/$tool.log" | tail -n 60
}

block signoff-tool "$OWN_CHECKS"

echo "$passed passed, $failed failed${missed[*]:+: ${missed[*]}}"
[ "$failed" -eq 0 ]
