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

# Expected length and inversion of each chain from the stitch record, not
# from the netlist, so that a broken or rewired chain cannot set its own
# expectation. The parity on a chain's last flop is that of the whole chain.
plusargs=$(awk '
  /^#/ { next }
  $4 ~ /^SDF/ { length_of[$1]++; parity_of[$1] = $6 }
  END {
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in length_of)) { print "missing"; exit }
      printf "+length%d=%d +parity%d=%d ", chain, length_of[chain], chain, parity_of[chain]
    }
  }' "$chains")
if [[ "$plusargs" == *missing* ]]; then
  echo "FAIL $chains does not list 16 chains"
  exit 1
fi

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

# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $plusargs | tee "$work/scan_shift.log"
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"
