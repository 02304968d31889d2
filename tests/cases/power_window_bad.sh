#!/usr/bin/env bash
# The window power method must fail, and never report a figure, on three bad inputs: a window that
# starts after the run has ended (test=tap ends at about 8,382 ns), an activity file that is not there,
# and an activity file with the three clock nets alone, which leaves most pins without a simulated activity.
# Usage: power_window_bad.sh NETLIST ODB SPEF WORK, with POWER_BUILD to share the simulator build of another run
set -uo pipefail

netlist=$1
odb=$2
spef=$3
work=$4
mkdir -p "$work"
failed=0

expect_fail() {
  local case=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "FAIL $case: the method passed (log $log)"
    failed=1
  elif grep -qE "$pattern" "$log" && ! grep -q '^POWER PASS' "$log"; then
    echo "PASS $case: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "FAIL $case: no \"$pattern\" in $log"
    failed=1
  fi
}

# a window past the end of the run, on the method's own build
expect_fail "empty window" "WINDOW FAIL: empty window" "$work/empty.log" \
  bash scripts/power_window.sh "$netlist" "$odb" "$spef" tap 20000:21000 "$work/run"

# the analysis alone, on an activity file that is missing and on one that annotates too little
run_power() {
  POWER_ODB=$odb POWER_SPEF=$spef POWER_ACTIVITY=$1 POWER_OUT=$2 \
    openroad -no_splash -no_init -exit -threads "${THREADS:-4}" scripts/power_window.tcl
}
mkdir -p "$work/missing" "$work/clocks"
expect_fail "missing activity" "POWER FAIL: no file" "$work/missing.log" run_power "$work/missing/activity.txt" "$work/missing"
printf '# clock nets only\nclk\t1.7007\t0.5\nhclk\t0.8\t0.5\ntck\t0.1\t0.5\n' > "$work/clocks/activity.txt"
expect_fail "clock nets only" "POWER FAIL: only .* pins annotated" "$work/clocks.log" run_power "$work/clocks/activity.txt" "$work/clocks"

exit $failed
