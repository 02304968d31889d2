#!/usr/bin/env bash
# Load and change rates of the wide register banks, and the quiet windows, in RTL runs of the locked bench
# Usage: bank_rates.sh WORK [TEST FROM:TO]...
#   Each TEST FROM:TO pair is one run counted over that window in ns ("all" for the whole run), e.g.
#   bank_rates.sh build/bank-rates workload all tap 272.832:4952.136
set -u

work=${1:?work folder}
shift
[ $(( $# % 2 )) -eq 0 ] && [ $# -gt 0 ] || { echo "BANKS FAIL: give TEST WINDOW pairs"; exit 1; }
mkdir -p "$work" || exit 1
work=$(realpath "$work")
cd "$(dirname "$0")/.." || exit 1

sources=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || { echo "BANKS FAIL: cannot read design.json"; exit 1; }
echo "build $work/obj/probe"
verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_probe_tb --Mdir "$work/obj" -o probe $sources tb/models/fakeregfile_64x64.v \
  tb/models/fakeregfile_128x64.v tb/power_probe_tb.sv > "$work/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/build.log"; echo "BANKS FAIL: build (log $work/build.log)"; exit 1; }

# The bench's own settings for an RTL run: memories and flops start at zero.
while [ $# -gt 0 ]; do
  test_name=$1 window=$2
  shift 2
  window_args=()
  if [ "$window" != all ]; then
    [[ "$window" =~ ^([0-9.]+):([0-9.]+)$ ]] || { echo "BANKS FAIL: window $window"; exit 1; }
    window_args=(+probe_from_ns="${BASH_REMATCH[1]}" +probe_to_ns="${BASH_REMATCH[2]}")
  fi
  log="$work/$test_name-$window.log"
  "$work/obj/probe" +verilator+seed+1 +test="$test_name" "${window_args[@]}" +period_ns=1.176 > "$log" 2>&1
  status=$?
  grep -qx 'BENCH PASS' "$log" && [ $status -eq 0 ] || { echo "BANKS FAIL: test=$test_name (log $log)"; exit 1; }
  grep -E '^(QUIET|PROBE)' "$log"
  python3 - "$log" <<'PY' || exit 1
import sys

rows = [line.split() for line in open(sys.argv[1]) if line.startswith("BANK ")]
if not rows:
    sys.exit("BANKS FAIL: no BANK line")
print(f"{'register':26s} {'shape':>8s} {'cycles':>7s} {'load':>7s} {'element':>8s} {'change':>7s} {'element':>8s}  (% of cycles)")
for row in rows:
    fields = dict(zip(row[2::2], row[3::2]))
    elements, cycles = int(fields["elements"]), int(fields["cycles"])
    if cycles == 0:
        sys.exit(f"BANKS FAIL: {row[1]} saw no edge in the window")
    rate = lambda key, scale=1: 100.0 * int(fields[key]) / (cycles * scale)
    shape = f"{elements}x{fields['width']}"
    print(f"{row[1]:26s} {shape:>8s} {cycles:7d} {rate('load_any'):7.2f} {rate('load_elements', elements):8.2f} "
          f"{rate('change_any'):7.2f} {rate('change_elements', elements):8.2f}")
PY
done
echo "BANKS PASS"
