#!/usr/bin/env bash
# Power at TT of one bench run on a final netlist, over a window of that run
# Usage: power_window.sh NETLIST ODB SPEF TEST WINDOW WORK
#   WINDOW is FROM:TO in ns, counting edges after FROM up to TO, or "all" for the whole run.
#   POWER_BUILD holds the simulator build (default WORK/build), which every run of one netlist shares.
#   POWER_INIT=0 or 1 starts flops and memories at all zeros or all ones instead of at random. The kit's
#   flops keep QN, so 1 starts them at Q = 0.
#   POWER_QUIET=1 fails the run when an interface port toggles in the window.
#   e.g. power_window.sh build/pd/final.v build/pd/final.odb build/signoff/punakha_iwb/parasitics/TT.spef \
#        tap 272.832:4952.136 build/power-idle
set -u

netlist=${1:?netlist}
odb=${2:?database}
spef=${3:?spef}
test_name=${4:?test}
window=${5:?window FROM:TO or all}
work=${6:?work folder}
seed=${POWER_SEED:-1}
init=${POWER_INIT:-2}
min_share=${POWER_MIN_SHARE:-0.95}
limit=${POWER_TIMEOUT:-3600}
build_limit=${POWER_BUILD_TIMEOUT:-5400}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "POWER FAIL $test_name $window: $1"
  exit 1
}

for file in "$netlist" "$odb" "$spef"; do
  [ -s "$file" ] || fail "no file $file"
done
if [ "$window" = all ]; then
  from=0
  to=1e12
elif [[ "$window" =~ ^([0-9]+(\.[0-9]+)?):([0-9]+(\.[0-9]+)?)$ ]]; then
  from=${BASH_REMATCH[1]}
  to=${BASH_REMATCH[3]}
else
  fail "window \"$window\" is neither FROM:TO in ns nor all"
fi
python3 -c "import sys; sys.exit(0 if float('$to') > float('$from') else 1)" || fail "empty window, $to ns is not after $from ns"
mkdir -p "$work" || fail "cannot create $work"
netlist=$(realpath "$netlist")
odb=$(realpath "$odb")
spef=$(realpath "$spef")
work=$(realpath "$work")
build=${POWER_BUILD:-$work/build}
mkdir -p "$build" || fail "cannot create $build"
build=$(realpath "$build")
cd "$root" || fail "no repository at $root"

models=("$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
        "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v
        "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no cell model $file"
done
sources=(tb/iwb_ref_model.sv tb/iwb_stimulus.sv tb/punakha_iwb_tb.sv tb/models/fakeregfile_64x64.v
         tb/models/fakeregfile_128x64.v tb/gate_flops.v)
dump=scripts/power_window_dump.cpp

# Build, as scripts/gate_bench.sh does, with the netlist's own nets traced to
# SAIF. Cell and macro models are left out of the trace, and nets whose names
# begin with an underscore are kept in. A tracing_off on the bench would also
# drop the netlist below it.
trace_config="\`verilator_config
tracing_off -file \"$cells/*\"
tracing_off -file \"*/tb/models/*\"
tracing_off -file \"*/tb/gate_flops.v\""
options=(--cc --exe --build --timing --timescale 1ns/1ps --output-groups 24
         -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --trace-saif --trace-underscore
         -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module punakha_iwb_tb --prefix Vbench -o bench)
exec 9> "$build/build.lock"
flock 9
inputs=$({ verilator --version; echo "${options[*]}"; echo "$trace_config"; sha256sum "$netlist" "${sources[@]}" "${models[@]}" "$dump"; } 2>&1)
if [ ! -x "$build/obj/bench" ] || [ "$inputs" != "$(cat "$build/inputs.txt" 2> /dev/null)" ]; then
  echo "build $netlist in $build"
  rm -rf "$build/obj" "$build/inputs.txt"
  sed -E -e 's/\b((SDF[HL]|DFF[HL]QN|DFFASRHQN)x[0-9])_ASAP7_75t_(L|R|SL)\b/\1_delayed/g' \
    -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$build/netlist.v" || fail "cannot copy $netlist"
  echo "$trace_config" > "$build/trace.vlt"
  start=$(date +%s)
  timeout "$build_limit" verilator "${options[@]}" -j "${THREADS:-4}" --Mdir "$build/obj" \
    "$build/trace.vlt" "${sources[@]/#/$root/}" "$build/netlist.v" "${models[@]}" "$root/$dump" > "$build/build.log" 2>&1
  status=$?
  echo "built in $(( $(date +%s) - start )) s"
  [ $status -eq 124 ] && fail "build time-out after $build_limit s (log $build/build.log)"
  [ $status -eq 0 ] && [ -x "$build/obj/bench" ] || { grep -m 10 '%Error' "$build/build.log"; fail "build exit $status (log $build/build.log)"; }
  echo "$inputs" > "$build/inputs.txt"
fi
flock -u 9

# Two runs of the same seed, to the window's start and to its end. Their
# difference is the window's activity. Flops and memories start at random,
# as in scripts/gate_bench.sh.
run() {
  local name=$1 stop=$2
  timeout "$limit" "$build/obj/bench" +verilator+rand+reset+"$init" +verilator+seed+"$seed" +test="$test_name" \
    +period_ns=1.176 +power_stop_ns="$stop" +power_saif="$work/$name.saif" > "$work/$name.log" 2>&1
}
rm -f "$work"/{before,through}.{saif,log} "$work/activity.txt"
start=$(date +%s)
run before "$from" &
before_pid=$!
run through "$to"
through_status=$?
wait $before_pid
before_status=$?
echo "simulated in $(( $(date +%s) - start )) s"
for name in before through; do
  status_name=${name}_status
  [ "${!status_name}" -eq 124 ] && fail "$name run time-out after $limit s (log $work/$name.log)"
  [ "${!status_name}" -eq 0 ] || fail "$name run exit ${!status_name} (log $work/$name.log)"
  grep -E '^POWER dump' "$work/$name.log" || fail "$name run wrote no SAIF (log $work/$name.log)"
done
if grep -q 'bench finished' "$work/through.log"; then
  grep -qx 'BENCH PASS' "$work/through.log" || fail "the bench did not pass (log $work/through.log)"
fi
grep -qE '^BENCH FAIL|%Error|Assertion failed' "$work"/{before,through}.log && fail "the bench failed (logs in $work)"

quiet=$([ "${POWER_QUIET:-0}" = 1 ] && echo --quiet)
python3 scripts/saif_window.py $quiet --requested "$from:$to" "$work/before.saif" "$work/through.saif" "$work/activity.txt" \
  || fail "no activity for the window"

# power at TT from the window's activity
POWER_ODB=$odb POWER_SPEF=$spef POWER_ACTIVITY=$work/activity.txt POWER_OUT=$work POWER_MIN_SHARE=$min_share \
  openroad -no_splash -no_init -exit -threads "${THREADS:-4}" scripts/power_window.tcl > "$work/power.log" 2>&1
status=$?
grep -E '^(POWER |annotated:|not annotated:|(Sequential|Combinational|Clock|Macro|Total) )' "$work/power.log"
[ $status -eq 0 ] || fail "power analysis exit $status (log $work/power.log)"
grep -q '^POWER PASS' "$work/power.log" || fail "no result in $work/power.log"
