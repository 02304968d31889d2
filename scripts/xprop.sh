#!/usr/bin/env bash
# Four-state reset simulation of a gate-level netlist in Icarus, run from the project's root
set -u

netlist=${1:-${NETLIST:-build/pd/final.v}}
out=${XPROP_OUT:-build/xprop}
limit=${XPROP_TIMEOUT:-1800}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "XPROP FAIL: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out" || fail "cannot create $out"

cells=$(ls "$platform"/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ -n "$cells" ] && [ -f "$platform/empty.v" ] || fail "no cell models in $platform"

# The kit has Verilog for the RVT cells only. The LVT and SLVT cells have the
# same functions, so the netlist copy is moved onto their RVT names.
sed -E 's/(_ASAP7_75t_)(L|SL)([[:space:]])/\1R\3/g' "$netlist" > "$out/netlist.v" || fail "cannot copy $netlist"

echo "netlist $netlist"
echo "compile"
# Icarus answers each edge-sensitive ifnone path of the kit with a "sorry", which is harmless
# because those paths carry zero delays.
timeout "$limit" iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" \
  tb/xprop_tb.sv tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
  $cells "$platform/empty.v" "$out/netlist.v" > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -n 20
[ $status -eq 124 ] && fail "compile time-out after $limit s"
[ $status -eq 0 ] || fail "compile exit $status (log $out/compile.log)"

echo "simulate"
start=$(date +%s)
timeout "$limit" vvp -n "$out/xprop.vvp" > "$out/simulate.log" 2>&1
status=$?
echo "simulated in $(( $(date +%s) - start )) s"
grep -E '^(PASS|FAIL|INFO|XPROP|checked)' "$out/simulate.log"
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "simulator exit $status (log $out/simulate.log)"
grep -q '^XPROP PASS' "$out/simulate.log" || fail "no verdict in $out/simulate.log"
