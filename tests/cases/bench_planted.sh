#!/usr/bin/env bash
# Each of the bench's checks below must fail on a copy of the RTL with its fault planted.
# Usage: bench_planted.sh [WORK], by default build/bench-planted
set -euo pipefail

work=${1:-build/bench-planted}
threads=${THREADS:-2}
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL into WORK/NAME/rtl without its assertions, which would stop a
# run before the bench sees the fault, and replace one line in each FILE=OLD=>NEW.
plant() {
  local name=$1
  shift
  mkdir -p "$work/$name/rtl"
  python3 - "$work/$name/rtl" "$@" <<'PY'
import json, sys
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
    lines = [line for line in text.splitlines(True) if "assert property" not in line]
    open(f"{out}/{file.split('/')[-1]}", "w").write("".join(lines))
if faults:
    sys.exit(f"FAIL no such file: {', '.join(faults)}")
PY
  local files=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    files+=("$work/$name/rtl/${file##*/}")
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module punakha_iwb_tb -j "$threads" --Mdir "$work/$name/obj" -o bench \
    tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v "${files[@]}" \
    tb/iwb_ref_model.sv tb/iwb_stimulus.sv tb/punakha_iwb_tb.sv > "$work/$name/build.log" 2>&1 \
    || { echo "FAIL bench build of $name (log $work/$name/build.log)"; exit 1; }
}

status=0

# run NAME TEST PATTERN [AFTER]: the run must fail, with a line that matches
# PATTERN and, given AFTER, no error before the line that matches AFTER
run() {
  local name=$1 test=$2 pattern=$3 after=${4:-}
  local log="$work/$name/$test.log"
  "$work/$name/obj/bench" +test="$test" +period_ns=1.176 > "$log" 2>&1 || true
  grep -E "$pattern" "$log" | head -n 2 || true
  if grep -q '^BENCH PASS' "$log"; then
    echo "FAIL test=$test passes with $name"
    status=1
  elif ! grep -qE "$pattern" "$log"; then
    echo "FAIL test=$test failed with $name, but not on its check (log $log)"
    status=1
  elif [ -n "$after" ] && ! grep -m1 -E "^ERROR|$after" "$log" | grep -qE "$after"; then
    echo "FAIL test=$test with $name failed before its case (log $log)"
    status=1
  else
    echo "PASS test=$test fails with $name"
  fi
}

# The LFSR read element also writes, the CFG is applied with a grant on its
# way to the output queue, and no group's entry mask ever moves.
plant faults \
  "rtl/iwb_mbist.sv=assign march_pass  = (pass_q == PASS_SOLID) || (pass_q == PASS_CHECKER);=>assign march_pass  = 1'b1;" \
  "rtl/iwb_ahb_regs.sv=cfg_hold_q && req_core && !grant_busy && !outstanding=>cfg_hold_q && req_core && !outstanding" \
  "rtl/iwb_drain_sched.sv=<= above8(local_pick[GROUP_SIZE*group +: GROUP_SIZE]);=><= 8'd0;"
run faults bist 'BIST element 1[23] step'
run faults registers 'new CFG .* granted before the CFG write'
run faults store_full 'ERROR .* round robin: entry'

# The unmasked pick of a group never takes slot 1.
plant slot \
  "rtl/iwb_drain_sched.sv=first_one8(local_masked) : first_one8(local_request);=>first_one8(local_masked) : first_one8(local_request & 8'hFD);"
run slot store_full 'ERROR cycle [0-9]+ model: '
if grep -m1 -nE '^ERROR|^INFO store full' "$work/slot/store_full.log" | grep -q 'INFO store full'; then
  echo "FAIL test=store_full with slot failed only after the second-slot cases"
  status=1
fi

# Entry 124 links its successor with bit 4 set.
plant link124 \
  "rtl/iwb_entry_store.sv=next_q[entry] <= alloc_next_q;=>next_q[entry] <= (entry == 124) ? (alloc_next_q | 7'd16) : alloc_next_q;"
run link124 store_full 'strict writes behind group 15: not drained'

# The link of entry 121 lands in entry 120, and BIST takes the macros with
# lines still in the store.
plant link121 \
  "rtl/iwb_entry_store.sv=next_q[entry] <= alloc_next_q;=>next_q[(entry == 121) ? 120 : entry] <= alloc_next_q;" \
  "rtl/iwb_mbist.sv=ingress_idle && lookup_idle && store_empty && !outstanding=>ingress_idle && lookup_idle && !outstanding"
run link121 store_full 'strict writes behind group 15: not drained'
run link121 bist 'ERROR cycle [0-9]+ model: ' 'INFO BIST start with lines held by a CFG write'

# Entry 68 closes while no entry can be picked, and entry 28 keeps its link
# flag when it is allocated again.
plant open68 \
  "rtl/iwb_drain_sched.sv=assign pickable    = issue_allow ? eligible : 128'd0;=>assign pickable    = issue_allow ? eligible : (128'd1 << 68);" \
  "rtl/iwb_entry_store.sv=has_next_q <= (has_next_q | link_select) & ~alloc_select;=>has_next_q <= (has_next_q | link_select) & ~(alloc_select & ~(128'd1 << 28));"
run open68 store_full 'full store: [0-9]+ writes to lines held in open entries still wait'
run open68 same_set 'linked way clear: not drained'

# A TAP request that waits behind a run does not hold drain in the cycle
# between the two runs.
plant tapgap \
  "rtl/iwb_mbist.sv=assign drain             = drain_q || tap_new;=>assign drain             = drain_q;"
run tapgap bist 'beat taken at cycle [0-9]+, [0-9]+ cycles after a TAP BIST request' 'INFO TAP BIST request'

exit $status
