#!/usr/bin/env bash
# The idle-edge check must fail on a copy of the RTL with five gates wider than their loads, while the bench passes.
# Usage: gate_open.sh [WORK], by default build/gate-open
set -euo pipefail

work=${1:-build/gate-open}
rm -rf "$work"
mkdir -p "$work/design/rtl"

# Planted: the store's valid flags held open, the way macros' write clock
# open on reads too, the line queue's write slot clocked with no line, and a
# new gate in the BIST controller that the check has no load condition for.
# Two more hold a store macro's enable high at the wrapper's input, so that
# the gate and the macro pin agree and only the pipeline shows the port idle:
# u_data5 reads on every edge, and u_data3 is written for every line, with
# lane 3 masked off where the line has no bytes there.
python3 - "$work/design" <<'PY'
import json, shutil, sys
out = sys.argv[1]
faults = {
    "rtl/iwb_entry_store.sv": [(".enable      (allocating || free_valid_q || !rst_n),", ".enable      (1'b1),"),
                               ("    .ren          (grant_valid),\n    .rdata        (data_rdata[5]),",
                                "    .ren          (1'b1),\n    .rdata        (data_rdata[5]),"),
                               ("    .wen          (data_wen[3]),", "    .wen          (ws_valid),")],
    "rtl/iwb_rf_64x64.sv": [(".enable      (macro_wen || bist_active),", ".enable      (macro_wen || macro_ren || bist_active),")],
    "rtl/iwb_chain_lookup.sv": [("assign slot_enable = slot_load_q[slot] && line_valid;", "assign slot_enable = slot_load_q[slot];")],
    "rtl/iwb_mbist.sv": [("  // element decode\n", "  iwb_clock_gate u_spare_gate (\n    .clk         (clk),\n    .enable      (1'b0),\n"
                           "    .test_enable (scan_en),\n    .gated_clk   ()\n  );\n\n  // element decode\n")],
}
design = json.load(open("design.json"))
for file in design["files"]:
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

status=0
DESIGN_ROOT="$work/design" RUNS='^main:test=latency$' bash scripts/gate_check.sh "$work/check" > "$work/check.log" 2>&1 || true
log="$work/check/main:test=latency.log"
[ -f "$log" ] || { cat "$work/check.log"; echo "FAIL no log of the planted run"; exit 1; }
grep -m 6 '^ERROR gate' "$log" || true
grep -E '^GATE CHECK' "$log" || true

if ! grep -qx 'BENCH PASS' "$log"; then
  echo "FAIL the bench itself failed on the planted copy (log $log)"
  status=1
fi
for gate in 'u_store\.u_valid_gate' 'u_lookup\.u_way[0-3]\.u_wclk_gate' 'u_lookup\.g_slot\[[0-4]\]\.u_gate' \
            'u_store\.u_data5\.u_rclk_gate' 'u_store\.u_data3\.u_wclk_gate'; do
  if grep -qE "^ERROR gate $gate: edge" "$log"; then
    echo "PASS the idle-edge check flags $gate"
  else
    echo "FAIL the idle-edge check passes $gate held open (log $log)"
    status=1
  fi
done
if grep -q '^ERROR gate u_mbist.u_spare_gate: no load condition' "$log"; then
  echo "PASS the idle-edge check names the gate that it has no load condition for"
else
  echo "FAIL the idle-edge check passes a gate that it has no load condition for (log $log)"
  status=1
fi
if ! grep -q '^GATE CHECK FAIL' "$log" || grep -q '^PASS main:test=latency' "$work/check.log"; then
  echo "FAIL the run of the planted copy was not failed (log $work/check.log)"
  status=1
fi
exit $status
