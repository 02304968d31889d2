#!/usr/bin/env bash
# Whole sign-off of the routed block: the sign-off tool, then the project's own checks, each counted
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

step signoff-tool make signoff-tool
for check in $OWN_CHECKS; do
  step "$check" make "$check"
done

echo "$passed passed, $failed failed${missed[*]:+: ${missed[*]}}"
[ "$failed" -eq 0 ]
