#!/usr/bin/env bash
# The scan table must refuse a chain file in which flops 10 and 11 of chain 5 have changed places.
# Usage: scan_table_bad.sh [CHAINS [NETLIST [WORK]]], by default build/pd/scan_chains.txt, build/pd/final.v, build/scan-table-bad
set -euo pipefail

chains=${1:-build/pd/scan_chains.txt}
netlist=${2:-build/pd/final.v}
work=${3:-build/scan-table-bad}
mkdir -p "$work"

awk 'NR == FNR { if ($1 == 5 && $2 == 10) ten = $3; if ($1 == 5 && $2 == 11) eleven = $3; next }
     FNR == 1 && (ten == "" || eleven == "") { exit 1 }
     $1 == 5 && $2 == 10 { $3 = eleven }
     $1 == 5 && $2 == 11 { $3 = ten }
     { print }' "$chains" "$chains" > "$work/scan_chains.txt" || { echo "FAIL no flops 10 and 11 on chain 5 in $chains"; exit 1; }

if ${PYTHON_EXE:-python3} scripts/scan_table.py "$work/scan_chains.txt" "$netlist" "$work/scan_chains.inc" > "$work/scan_table.log" 2>&1; then
  echo "FAIL the scan table took a chain file with two flops swapped"
  exit 1
fi
cat "$work/scan_table.log"
grep -q '^scan_table: chain 5 position 10:' "$work/scan_table.log"
echo "PASS the scan table refused the swapped flops of chain 5"
