#!/usr/bin/env bash
# The bench's run test=bist_fault must fail on a copy of the RTL in which the TAP captures the BIST status straight from the core.
# Usage: tap_status_raw.sh [WORK], by default build/tap-status-raw
set -euo pipefail

work=${1:-build/tap-status-raw}
threads=${THREADS:-2}
rm -rf "$work"
mkdir -p "$work/rtl"

# planted fault: Capture-DR takes done and the fail map with no qualifier
python3 - rtl/iwb_tap.sv "$work/rtl/iwb_tap.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
held = "dr_capture = {16'd0, status_q, status_done_q};"
if text.count(held) != 1:
    sys.exit("FAIL the status capture line is not in rtl/iwb_tap.sv")
open(sys.argv[2], "w").write(text.replace(held, "dr_capture = {16'd0, bist_fail_map, bist_fail, bist_done};"))
PY

# RTL in design.json's order, the TAP from the copy
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ "$file" = rtl/iwb_tap.sv ]; then files+=("$work/rtl/iwb_tap.sv"); else files+=("$file"); fi
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module punakha_iwb_tb -j "$threads" --Mdir "$work/obj" -o bench \
  tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v "${files[@]}" \
  tb/iwb_ref_model.sv tb/iwb_stimulus.sv tb/punakha_iwb_tb.sv > "$work/build.log" 2>&1 \
  || { echo "FAIL bench build (log $work/build.log)"; exit 1; }

"$work/obj/bench" +test=bist_fault +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1 +period_ns=1.176 \
  > "$work/run.log" 2>&1 || true
grep -E '^ERROR .*sweep run' "$work/run.log" | head -n 5 || true
if grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL test=bist_fault passes with the raw status capture"
  exit 1
fi
if ! grep -qE '^ERROR .*sweep run' "$work/run.log"; then
  echo "FAIL test=bist_fault did not fail on the status sweep (log $work/run.log)"
  exit 1
fi
echo "PASS test=bist_fault fails with the raw status capture"
