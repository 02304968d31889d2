#!/usr/bin/env bash
# Whole sign-off of the routed block: the sign-off tool, and beside it the
# project's own checks one after another, each counted. The tool runs with
# THREADS threads; the own checks take two more.
set -u

mkdir -p build/signoff-own
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "=== $name $(date +%T)"
  if "$@" > "build/signoff-own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name (log build/signoff-own/$name.log)"
  fi
  grep -E '^(PASS|FAIL|SIGNOFF)' "build/signoff-own/$name.log" | tail -n 40
}

echo "=== signoff-tool $(date +%T), log build/signoff-own/signoff-tool.log"
make signoff-tool > build/signoff-own/signoff-tool.log 2>&1 &
tool=$!

for check in $OWN_CHECKS; do
  step "$check" make "$check" THREADS=2
done

echo "=== waiting for signoff-tool $(date +%T)"
if wait "$tool"; then
  passed=$((passed + 1))
  echo "PASS signoff-tool"
else
  failed=$((failed + 1))
  missed+=(signoff-tool)
  echo "FAIL signoff-tool (log build/signoff-own/signoff-tool.log)"
fi
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff-own/signoff-tool.log | tail -n 60

echo "$passed passed, $failed failed${missed[*]:+: ${missed[*]}}"
[ "$failed" -eq 0 ]
