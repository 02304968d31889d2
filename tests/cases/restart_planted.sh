#!/usr/bin/env bash
# The restart bench must fail on copies of the RTL with the core reset left out of the store's flag gates,
# and with the BIST controller's gate opened by BIST-active alone. RTL assertions are left out, so the
# bench's own checks must see each fault, as they must on a netlist.
# Usage: restart_planted.sh [WORK], by default build/restart-planted
set -euo pipefail

work=${1:-build/restart-planted}
rm -rf "$work"
mkdir -p "$work"

# plant NAME FILE=OLD=>NEW...: a copy of design.json and the RTL in WORK/NAME
plant() {
  local name=$1
  shift
  mkdir -p "$work/$name/rtl"
  python3 - "$work/$name" "$@" <<'PY'
import json, shutil, sys
out = sys.argv[1]
faults = {}
for fault in sys.argv[2:]:
    file, change = fault.split("=", 1)
    old, new = change.split("=>", 1)
    faults.setdefault(file, []).append((old, new))
for file in json.load(open("design.json"))["files"]:
    text = open(file).read()
    for old, new in faults.pop(file, []):
        if text.count(old) != 1:
            sys.exit(f"FAIL '{old}' is not in {file} exactly once")
        text = text.replace(old, new)
    open(f"{out}/{file}", "w").write(text)
if faults:
    sys.exit(f"FAIL no such file: {', '.join(faults)}")
shutil.copy("design.json", f"{out}/design.json")
PY
}

status=0

# expect NAME RUN PATTERN: the run of the planted copy fails with a line that matches PATTERN
expect() {
  local name=$1 run=$2 pattern=$3
  local log="$work/$name/runs/$run,start=0.log"
  if [ ! -f "$log" ]; then
    echo "FAIL no log of $run with $name"
    status=1
  elif grep -q '^BENCH PASS' "$log"; then
    echo "FAIL $run passes with $name"
    status=1
  elif ! grep -qE "$pattern" "$log"; then
    echo "FAIL $run failed with $name, but not on its check (log $log)"
    status=1
  else
    echo "PASS $run fails with $name: $(grep -m1 -E "$pattern" "$log")"
  fi
}

# run NAME: the restart bench's runs on the copy, from a start of zeros
run() {
  STARTS=0 ASSERTIONS=0 DESIGN_ROOT="$work/$1" RUNS="${2:-.}" bash scripts/restart_bench.sh "$work/$1/runs" \
    > "$work/$1/runs.log" 2>&1 || true
}

# The first reset edge clears the write stage, grant and free flops, so no
# event opens the valid and grant gates and held entries keep their flags.
plant reset_open \
  "rtl/iwb_entry_store.sv=.enable      (allocating || free_valid_q || !rst_n),=>.enable      (allocating || free_valid_q)," \
  "rtl/iwb_entry_store.sv=.enable      (allocating || grant_valid || !rst_n),=>.enable      (allocating || grant_valid),"
run reset_open 'held_reset|reset_access'
expect reset_open test=held_reset 'ERROR cycle [0-9]+ (bench: (after a held-line reset|STATUS|BIST)|model: )'
expect reset_open test=reset_access 'ERROR cycle [0-9]+ (bench|model): '

# BIST-active alone misses the start edge and the edge that takes the macros.
plant bist_active_only \
  "rtl/iwb_mbist.sv=.enable      (run_start || drain_q || active_q || !rst_n),=>.enable      (active_q),"
run bist_active_only 'bist_twice'
expect bist_active_only test=bist_twice 'ERROR cycle [0-9]+ bench: BIST.* run 2'
expect bist_active_only test=bist_twice,stuck_inst=u_data5,stuck_bit=17,stuck_value=1 'ERROR cycle [0-9]+ bench: BIST.* run 2'
expect bist_active_only test=bist_twice,late_stuck=u_data5,late_stuck_bit=17,late_stuck_value=1 'ERROR cycle [0-9]+ bench: BIST.* run 2'

exit $status
