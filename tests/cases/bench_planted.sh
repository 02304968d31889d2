#!/usr/bin/env bash
# The bench's BIST pin monitor, CFG hold check, round-robin check and second-slot case must each fail on a copy of the RTL with its fault planted.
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

# run NAME TEST PATTERN: the run must fail, with a line that matches PATTERN
run() {
  local name=$1 test=$2 pattern=$3
  local log="$work/$name/$test.log"
  "$work/$name/obj/bench" +test="$test" +period_ns=1.176 > "$log" 2>&1 || true
  grep -E "$pattern" "$log" | head -n 2 || true
  if grep -q '^BENCH PASS' "$log"; then
    echo "FAIL test=$test passes with $name"
    status=1
  elif ! grep -qE "$pattern" "$log"; then
    echo "FAIL test=$test failed with $name, but not on its check (log $log)"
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

exit $status
