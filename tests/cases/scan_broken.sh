#!/usr/bin/env bash
# The scan shift must fail on a copy of the netlist in which the 400th flop of chain 5 has its scan input tied low.
# Usage: scan_broken.sh [NETLIST [CHAINS [WORK]]], by default build/pd/final.v, build/pd/scan_chains.txt, build/scan-shift-broken
set -euo pipefail

netlist=${1:-build/pd/final.v}
chains=${2:-build/pd/scan_chains.txt}
work=${3:-build/scan-shift-broken}
mkdir -p "$work"

name=$(awk '$1 == 5 && $2 == 400 { print $3 }' "$chains")
if [ -z "$name" ]; then
  echo "FAIL no flop 400 on chain 5 in $chains"
  exit 1
fi

# The database escapes brackets in names, write_verilog escapes the whole name.
if [[ "$name" =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
  target="$name "
else
  target="\\${name//\\/} "
fi
TARGET="$target" awk '
  BEGIN { target = ENVIRON["TARGET"] }
  !done && index($0, " " target) { inside = 1 }
  inside && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { inside = 0; done = 1 }
  { print }
  END { if (!done) exit 1 }' "$netlist" > "$work/broken.v" || { echo "FAIL $name not found in $netlist"; exit 1; }
echo "scan input of $name tied low"

if bash scripts/scan_shift.sh "$work/broken.v" "$chains" "$work"; then
  echo "FAIL the scan shift passed a broken chain"
  exit 1
fi
grep -q '^FAIL trace chain 5: stops' "$work/trace.log"
test "$(grep -c '^PASS trace chain' "$work/trace.log")" -eq 15
grep -q '^FAIL chain 5:' "$work/scan_shift.log"
test "$(grep -c '^PASS chain' "$work/scan_shift.log")" -eq 15
echo "PASS the trace and the shift caught the broken chain 5 and passed the other 15"
