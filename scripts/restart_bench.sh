#!/usr/bin/env bash
# Runs of the restart bench (tb/punakha_iwb_restart_tb.sv) on the RTL, or on a gate-level netlist, in Verilator
# Usage: restart_bench.sh WORK [NETLIST], e.g. restart_bench.sh /var/cache/punakha-tb/restart build/pd/final.v
# DESIGN_ROOT names another checkout's design.json and RTL (an earlier release, or a planted copy),
# ASSERTIONS=0 leaves the RTL's assertions out, so that only the bench's own checks judge, and RUNS,
# a pattern, keeps only the runs whose plusargs match it.
set -u

work=${1:?work folder}
netlist=${2:-}
threads=${THREADS:-4}
limit=${RUN_TIMEOUT:-1800}
build_limit=${BUILD_TIMEOUT:-3600}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The first five are the runs that sign-off can take as an extra bench. The
# last one needs the probe top, which plants the stuck bit for one run.
runs=(
  "+test=held_reset"
  "+test=reset_access"
  "+test=bist_twice"
  "+test=bist_twice +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1"
  "+test=bist_twice +stuck_inst=u_way2 +stuck_bit=40 +stuck_value=0"
  "+test=bist_twice +late_stuck=u_data5 +late_stuck_bit=17 +late_stuck_value=1"
)

# Starts: 0 all zeros, 1 all ones, 2:N random from seed N. The netlist is
# slow, so by default it takes one random start, as scripts/gate_bench.sh does.
if [ -n "$netlist" ]; then
  starts=${STARTS:-2:1}
else
  starts=${STARTS:-0 1 2:1 2:2}
fi

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

mkdir -p "$work" || fail "cannot create $work"
bench=(tb/iwb_ref_model.sv tb/iwb_stimulus.sv tb/punakha_iwb_restart_tb.sv tb/punakha_iwb_restart_probe.sv)
macros=(tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v)
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || fail "no netlist $netlist"
  models=("$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
          "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v
          "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v tb/gate_flops.v)
  design=("$work/netlist.v")
  inputs_files=("$netlist")
else
  models=()
  root=${DESIGN_ROOT:-.}
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root")
  [ ${#design[@]} -gt 0 ] || fail "no RTL files in design.json"
  inputs_files=("${design[@]}")
fi
for file in "${bench[@]}" "${macros[@]}" "${models[@]}" "${inputs_files[@]}"; do
  [ -f "$file" ] || fail "no file $file"
done

# one build for every run of the same sources
inputs=$({ verilator --version; echo "assertions ${ASSERTIONS:-1}"; sha256sum "${inputs_files[@]}" "${bench[@]}" "${macros[@]}" "${models[@]}" "$0"; } 2>&1)
if [ ! -x "$work/obj/bench" ] || [ "$inputs" != "$(cat "$work/inputs.txt" 2> /dev/null)" ]; then
  rm -rf "$work/obj" "$work/inputs.txt"
  start=$(date +%s)
  if [ -n "$netlist" ]; then
    echo "build $netlist"
    # flop names and flavours as in scripts/gate_bench.sh
    sed -E -e 's/\b((SDF[HL]|DFF[HL]QN|DFFASRHQN)x[0-9])_ASAP7_75t_(L|R|SL)\b/\1_delayed/g' \
      -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"
    timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -j "$threads" --output-groups 24 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --x-assign unique --x-initial unique +define+NETLIST \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module punakha_iwb_restart_probe --Mdir "$work/obj" -o bench \
      "${bench[@]}" "${macros[@]}" "${design[@]}" "${models[@]}" > "$work/build.log" 2>&1
  else
    echo "build RTL"
    assertions=--assert
    [ "${ASSERTIONS:-1}" = 0 ] && assertions=--no-assert
    timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -j "$threads" "$assertions" \
      --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module punakha_iwb_restart_probe --Mdir "$work/obj" -o bench \
      "${macros[@]}" "${design[@]}" "${bench[@]}" > "$work/build.log" 2>&1
  fi
  status=$?
  echo "built in $(( $(date +%s) - start )) s"
  [ $status -eq 124 ] && fail "build time-out after $build_limit s (log $work/build.log)"
  [ $status -eq 0 ] && [ -x "$work/obj/bench" ] || { grep -m 10 '%Error' "$work/build.log"; fail "build exit $status (log $work/build.log)"; }
  echo "$inputs" > "$work/inputs.txt"
fi

# one run: its log, then PASS or FAIL with the reason
run_one() {
  local start_spec=$1 plusargs=$2
  local name start_args log status
  name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g'),start=$start_spec
  case "$start_spec" in
    0) start_args=() ;;
    1) start_args=(+verilator+rand+reset+1) ;;
    2:*) start_args=(+verilator+rand+reset+2 +verilator+seed+"${start_spec#2:}") ;;
    *) echo "FAIL $name: unknown start $start_spec"; return 1 ;;
  esac
  log="$work/$name.log"
  # shellcheck disable=SC2086
  timeout "$limit" "$work/obj/bench" "${start_args[@]}" $plusargs +period_ns=1.176 > "$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then echo "FAIL $name: time-out after $limit s"; return 1; fi
  if [ $status -ne 0 ]; then echo "FAIL $name: simulator exit $status (log $log)"; return 1; fi
  if grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then echo "FAIL $name: $(grep -m1 -E '^ERROR|^BENCH FAIL|%Error' "$log")"; return 1; fi
  if [ "$(grep -E '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL $name: no BENCH PASS (log $log)"
    return 1
  fi
  echo "PASS $name" "$(grep -E '^FIGURE bist_twice_cycles' "$log" | cut -d' ' -f2-)"
}

# runs side by side, at most THREADS at once
jobs_file="$work/jobs.txt"
: > "$jobs_file"
for start_spec in $starts; do
  for plusargs in "${runs[@]}"; do
    echo "$start_spec|$plusargs" >> "$jobs_file"
  done
done
grep -E -- "${RUNS:-.}" "$jobs_file" > "$jobs_file.kept" || fail "no run matches ${RUNS:-.}"
mv "$jobs_file.kept" "$jobs_file"
export -f run_one
export work limit
results=$(xargs -d '\n' -P "$threads" -I{} bash -c 'spec="{}"; run_one "${spec%%|*}" "${spec#*|}"' < "$jobs_file")
echo "$results" | sort
passed=$(echo "$results" | grep -c '^PASS')
failed=$(echo "$results" | grep -c '^FAIL')
total=$(wc -l < "$jobs_file")
[ $((passed + failed)) -eq "$total" ] || failed=$((total - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
