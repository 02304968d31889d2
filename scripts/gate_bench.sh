#!/usr/bin/env bash
# One run of the bench on a gate-level netlist in Verilator, with the kit's cell models
# Usage: gate_bench.sh NETLIST WORK TEST [PLUSARG...], e.g. gate_bench.sh build/pd/final.v build/gate-bench bist
set -u

netlist=${1:?netlist}
work=${2:?work folder}
test_name=${3:?test}
shift 3
limit=${GATE_TIMEOUT:-1800}
build_limit=${GATE_BUILD_TIMEOUT:-3600}
seed=${GATE_SEED:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
run_name=$(echo "$test_name $*" | sed -E 's/ +$//; s/ \+/,/g; s/ /,/g')

fail() {
  echo "GATE FAIL $run_name: $1"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$work" || fail "cannot create $work"
models=("$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
        "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v
        "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no cell model $file"
done
sources=(tb/iwb_ref_model.sv tb/iwb_stimulus.sv tb/punakha_iwb_tb.sv tb/models/fakeregfile_64x64.v
         tb/models/fakeregfile_128x64.v tb/gate_flops.v)

# One build serves every run of the same netlist. The lock keeps two runs
# side by side from building into the same folder.
exec 9> "$work/build.lock"
flock 9
inputs=$({ verilator --version; sha256sum "$netlist" "${sources[@]}" "${models[@]}" "$0"; } 2>&1)
if [ ! -x "$work/obj/bench" ] || [ "$inputs" != "$(cat "$work/inputs.txt" 2> /dev/null)" ]; then
  echo "build $netlist"
  rm -rf "$work/obj" "$work/inputs.txt"

  # The kit's models carry the RVT names only, and the other flavours have
  # the same function. The flops go to the delayed wrappers of
  # tb/gate_flops.v, without which they race in Verilator.
  sed -E -e 's/\b((SDF[HL]|DFF[HL]QN|DFFASRHQN)x[0-9])_ASAP7_75t_(L|R|SL)\b/\1_delayed/g' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"

  # The netlist and the kit's models give no timescale, so they take the
  # bench's. The model is 150 MB of C++, mostly the kit's timing checks turned
  # into triggers. It is compiled at -O1 in small groups, because -Os in one
  # group a job took over 10 minutes and 3 GB a group.
  start=$(date +%s)
  timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" --output-groups 24 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module punakha_iwb_tb --Mdir "$work/obj" -o bench \
    "${sources[@]}" "$work/netlist.v" "${models[@]}" > "$work/build.log" 2>&1
  status=$?
  echo "built in $(( $(date +%s) - start )) s"
  [ $status -eq 124 ] && fail "build time-out after $build_limit s (log $work/build.log)"
  [ $status -eq 0 ] && [ -x "$work/obj/bench" ] || { grep -m 10 '%Error' "$work/build.log"; fail "build exit $status (log $work/build.log)"; }
  echo "$inputs" > "$work/inputs.txt"
fi
flock -u 9

# A random start of every flop and memory, as an uninitialised chip would have
log="$work/$run_name.log"
echo "run $run_name, seed $seed"
start=$(date +%s)
timeout "$limit" "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test="$test_name" "$@" \
  +period_ns=1.176 > "$log" 2>&1
status=$?
echo "simulated in $(( $(date +%s) - start )) s"
grep -E '^(FIGURE|BENCH|%Error)|^INFO (BIST|test)|stuck at' "$log"
[ $status -eq 124 ] && fail "time-out after $limit s (log $log)"
[ $status -eq 0 ] || fail "simulator exit $status (log $log)"
grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log" && fail "the bench failed (log $log)"
grep -qx 'BENCH PASS' "$log" || fail "no BENCH PASS in $log"
echo "GATE PASS $run_name"
