#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus with the kit's cell models.
# Usage: scan_shift.sh [NETLIST [CHAINS [WORK]]], by default build/pd/final.v, build/pd/scan_chains.txt, build/scan-shift
set -euo pipefail

netlist=${1:-build/pd/final.v}
chains=${2:-build/pd/scan_chains.txt}
work=${3:-build/scan-shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no $file"
    exit 1
  fi
done
mkdir -p "$work"

# The kit's models carry the RVT names only. The other flavours have the same
# function, so the netlist's cells are renamed to them, and the scan flops to
# the bench's delayed wrappers of them.
sed -E -e 's/\b(SDF[HL]x[0-9])_ASAP7_75t_(L|R|SL)\b/\1_delayed/g' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  "$netlist" > "$work/netlist.v"

# Chains traced through the netlist and held to the stitch record. The bench
# takes the traced length and parity of each whole chain, and the record's for
# a chain that does not trace, so that it still judges a broken chain.
rm -f "$work/expected.txt"
trace_status=0
${PYTHON_EXE:-python3} scripts/trace_scan.py "$netlist" "$chains" "$work/expected.txt" > "$work/trace.log" 2>&1 || trace_status=1
cat "$work/trace.log"
if ! grep -qE '^TRACE (PASS|FAIL)' "$work/trace.log"; then
  echo "FAIL the chain trace gave no verdict"
  exit 1
fi
expected=$(grep -c '^+length' "$work/expected.txt" 2> /dev/null || true)
if [ "$expected" != 16 ]; then
  echo "FAIL no expected length for every one of 16 chains"
  exit 1
fi
plusargs=$(tr '\n' ' ' < "$work/expected.txt")

rm -f "$work/scan_shift.vvp"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    tb/scan_shift_tb.sv "$work/netlist.v" tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
    "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | head -20
  echo "FAIL netlist does not compile"
  exit 1
fi

start=$(date +%s)
status=0
# shellcheck disable=SC2086
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" vvp -n "$work/scan_shift.vvp" $plusargs > "$work/scan_shift.log" 2>&1 || status=$?
cat "$work/scan_shift.log"
echo "simulated in $(( $(date +%s) - start )) s"
if [ "$status" -eq 124 ]; then
  echo "FAIL time-out after ${SCAN_SHIFT_TIMEOUT:-3600} s"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "FAIL the simulator stopped with exit $status"
  exit 1
fi
if [ "$trace_status" -ne 0 ]; then
  echo "FAIL the chains of the netlist do not trace as stitched"
  exit 1
fi
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"
