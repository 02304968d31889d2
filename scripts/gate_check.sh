#!/usr/bin/env bash
# Idle-edge check of every clock gate in every bench run on the RTL: design.json's bench, sign-off's extra benches
# and the restart bench with its probe top
# Usage: gate_check.sh WORK. DESIGN_ROOT names another checkout's design.json and RTL (a planted copy),
# and RUNS, a pattern, keeps only the runs whose name matches it.
set -u

work=${1:?work folder}
threads=${THREADS:-4}
limit=${RUN_TIMEOUT:-600}
root=${DESIGN_ROOT:-.}
pattern=${RUNS:-.}

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
[ ${#design[@]} -gt 0 ] || fail "no RTL files in $root/design.json"
macros=(tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v)
check=(tb/iwb_gate_edges.sv tb/iwb_gate_check.sv)

# One line a run: bench name, top, the design's path in it, files, plusargs.
# The restart bench runs under its probe top, which adds the run with the
# stuck bit in the second BIST run alone, so its sign-off entry is left out.
python3 - "$work/jobs.txt" <<'PY' || fail "cannot read design.json or signoff/punakha_iwb.toml"
import json, sys, tomllib
jobs = []
bench = json.load(open("design.json"))["bench"]
for plusargs in bench["plusargs"]:
    jobs.append(("main", bench["top"], "bench.dut", bench["files"], plusargs))
for extra in tomllib.load(open("signoff/punakha_iwb.toml", "rb")).get("extra_bench", []):
    if extra["top"] == "punakha_iwb_restart_tb":
        continue
    for plusargs in extra["plusargs"]:
        jobs.append((extra["top"], extra["top"], "bench.dut", extra["files"], plusargs))
restart = ["tb/iwb_ref_model.sv", "tb/iwb_stimulus.sv", "tb/punakha_iwb_restart_tb.sv", "tb/punakha_iwb_restart_probe.sv"]
for plusargs in ["+test=held_reset", "+test=reset_access", "+test=bist_twice",
                 "+test=bist_twice +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1",
                 "+test=bist_twice +stuck_inst=u_way2 +stuck_bit=40 +stuck_value=0",
                 "+test=bist_twice +late_stuck=u_data5 +late_stuck_bit=17 +late_stuck_value=1"]:
    jobs.append(("restart", "punakha_iwb_restart_probe", "bench.bench.dut", restart, plusargs))
with open(sys.argv[1], "w") as out:
    for name, top, path, files, plusargs in jobs:
        out.write(f"{name}|{top}|{path}|{' '.join(files)}|{plusargs}\n")
PY
awk -F'|' '{ key = $5; sub(/^\+/, "", key); gsub(/ \+/, ",", key); print $1 ":" key "|" $0 }' "$work/jobs.txt" \
  | awk -F'|' -v pattern="$pattern" '$1 ~ pattern' | cut -d'|' -f2- > "$work/jobs.kept"
[ -s "$work/jobs.kept" ] || fail "no run matches $pattern"

# build NAME TOP PATH FILES: one build for every run of the same sources
build() {
  local name=$1 top=$2 path=$3
  local files
  read -r -a files <<< "$4"
  local obj="$work/$name"
  local inputs file
  for file in "${design[@]}" "${macros[@]}" "${check[@]}" "${files[@]}"; do
    [ -f "$file" ] || fail "no file $file"
  done
  inputs=$({ verilator --version; echo "$top $path"; sha256sum "${design[@]}" "${macros[@]}" "${files[@]}" "${check[@]}" "$0"; } 2>&1)
  if [ -x "$obj/obj/bench" ] && [ "$inputs" = "$(cat "$obj/inputs.txt" 2> /dev/null)" ]; then
    return 0
  fi
  rm -rf "$obj"
  mkdir -p "$obj"
  echo "build $name"
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" --assert +define+BENCH_TOP="$top" \
    +define+BENCH_DUT="$path" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY --top-module iwb_gate_check --Mdir "$obj/obj" -o bench \
    "${macros[@]}" "${design[@]}" "${files[@]}" "${check[@]}" > "$obj/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$obj/obj/bench" ]; then
    grep -m 10 '%Error' "$obj/build.log"
    fail "build of $name (log $obj/build.log)"
  fi
  echo "$inputs" > "$obj/inputs.txt"
}

# one run: PASS needs BENCH PASS, GATE CHECK PASS and one GATE line per gate
run_one() {
  local build_name=$1 plusargs=$2
  local name log status gates lines
  name=$build_name:$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g')
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout "$limit" "$work/$build_name/obj/bench" $plusargs +period_ns=1.176 > "$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then echo "FAIL $name: time-out after $limit s"; return 1; fi
  if [ $status -ne 0 ]; then echo "FAIL $name: simulator exit $status (log $log)"; return 1; fi
  if [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -qE '%Error|Assertion failed' "$log"; then
    echo "FAIL $name: the bench failed (log $log)"
    return 1
  fi
  if grep -q '^ERROR gate' "$log" || ! grep -q '^GATE CHECK PASS' "$log"; then
    echo "FAIL $name: $(grep -m1 -E '^ERROR gate|^GATE CHECK' "$log")"
    return 1
  fi
  gates=$(grep -oE '^GATE CHECK PASS: [0-9]+' "$log" | grep -oE '[0-9]+$')
  lines=$(grep -cE '^GATE [^ ]+ passed [0-9]+ needed [0-9]+ idle 0$' "$log")
  if [ "$gates" != "$lines" ]; then echo "FAIL $name: $lines gate lines for $gates gates"; return 1; fi
  echo "PASS $name: $gates gates"
}

while IFS='|' read -r name top path files _; do
  build "$name" "$top" "$path" "$files"
done < <(sort -u -t'|' -k1,1 "$work/jobs.kept")
rm -f "$work"/*:*.log

export -f run_one
export work limit
results=$(cut -d'|' -f1,5 "$work/jobs.kept" \
  | xargs -d '\n' -P "$threads" -I{} bash -c 'spec="{}"; run_one "${spec%%|*}" "${spec#*|}"')
echo "$results" | sort

# each gate's edges, passed and needed, in each run
for log in "$work"/*:*.log; do
  [ -f "$log" ] || continue
  run=$(basename "$log" .log)
  grep -E '^GATE [^ ]+ passed' "$log" | awk -v run="$run" '{print run, $2, $4, $6, $8}'
done > "$work/gate_edges.txt"
echo "edges by gate and run (run, gate, passed, needed, idle) in $work/gate_edges.txt"

passed=$(echo "$results" | grep -c '^PASS')
total=$(wc -l < "$work/jobs.kept")
echo "$passed passed, $((total - passed)) failed"
[ "$passed" -eq "$total" ]
