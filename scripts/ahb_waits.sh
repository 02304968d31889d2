#!/usr/bin/env bash
# AHB wait states by register at the rated clocks: the bench's runs that make
# AHB transfers, each with tb/ahb_wait_probe.sv counting the hclk cycles with
# ahb_hreadyout low in every data phase. Prints, for each access and register,
# the wait states seen and how often. Transfers that wait across a core reset
# or for a held CFG write are among them; the table names neither.
# Usage: ahb_waits.sh [WORK], by default build/ahb-waits
set -euo pipefail

work=${1:-build/ahb-waits}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module ahb_wait_probe -j "$threads" --Mdir "$work/obj" -o probe \
  tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v $files \
  tb/iwb_ref_model.sv tb/iwb_stimulus.sv tb/punakha_iwb_tb.sv tb/ahb_wait_probe.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL probe build (log $work/build.log)"; exit 1; }

for test in workload registers bist tap resets strict axi_stalls; do
  "$work/obj/probe" +test=$test +waits="$work/$test.txt" +period_ns=1.176 > "$work/$test.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$work/$test.log"; then
    echo "FAIL test=$test did not pass under the probe (log $work/$test.log)"
    exit 1
  fi
done

python3 - "$work" <<'PY'
import collections, glob, sys
seen = collections.defaultdict(collections.Counter)
for path in sorted(glob.glob(f"{sys.argv[1]}/*.txt")):
    for line in open(path):
        kind, address, waits = line.split()
        seen[(kind, address)][int(waits)] += 1
if not seen:
    sys.exit("FAIL no AHB transfer counted")
print("access address waits:count")
for (kind, address), counts in sorted(seen.items()):
    print(kind, "0x" + address, " ".join(f"{w}:{n}" for w, n in sorted(counts.items())))
PY
