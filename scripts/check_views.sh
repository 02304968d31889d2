#!/usr/bin/env bash
# Read-back of the hand-off views against the routed database and the sign-off run.
# Usage: check_views.sh VIEWS DATABASE SIGNOFF_OUT WORK; CHECK_CORNERS and CHECK_MODES narrow the timing.
set -uo pipefail

views=$1
database=$2
signoff=$3
work=$4
corners=${CHECK_CORNERS:-SS TT FF}
config=signoff/punakha_iwb.toml
python=${PYTHON_EXE:-python3}
openroad="openroad -exit -no_init -threads ${THREADS:-2}"
technology=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt
mkdir -p "$work"
: > "$work/results.txt"

result() {
  echo "$1" | tee -a "$work/results.txt"
}

# A step that ends badly or prints no verdict fails, whatever it printed
run() {
  local name=$1
  shift
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$work/$name.log" | tee -a "$work/results.txt"
  if [ $status -ne 0 ] || ! grep -qE '^(PASS|FAIL) ' "$work/$name.log"; then
    result "FAIL $name: exit status $status, log $work/$name.log"
  fi
}

modes=$($python scripts/signoff_config.py $config modes) || { result "FAIL config: modes of $config"; exit 1; }
supply=$($python scripts/signoff_config.py $config supply) || { result "FAIL config: supply of $config"; exit 1; }
modes=${CHECK_MODES:-$(for pair in $modes; do echo -n "${pair%%:*} "; done)}

# every view present
missing=()
for file in punakha_iwb.gds punakha_iwb.lef punakha_iwb.v punakha_iwb_physical.v \
    $(for corner in SS TT FF; do echo punakha_iwb_${corner}_late.lib punakha_iwb_${corner}_early.lib punakha_iwb_$corner.spef; done) \
    $(for mode in $modes; do echo punakha_iwb_$mode.sdc; done); do
  [ -s "$views/$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -eq 0 ]; then
  result "PASS views_present: every view in $views"
else
  result "FAIL views_present: missing ${missing[*]}"
fi

# LEF against the database
CHECK_DB=$database CHECK_LEF=$views/punakha_iwb.lef CHECK_SUPPLY="$supply" run layout $openroad scripts/check_views_layout.tcl
die=$(sed -n 's/^DIE //p' "$work/layout.log")

# GDS in KLayout, and the one that sign-off judged
if [ -n "$die" ]; then
  run gds $python scripts/check_views_gds.py "$views/punakha_iwb.gds" "$technology" punakha_iwb $die
else
  result "FAIL gds: no die area from the layout step"
fi
grep -E '^(LAYERS|CELLS) ' "$work/gds.log" 2>/dev/null

# The hash that the sign-off run gave a file, found by the input path that
# ends the file's path. The ECO's report also lists release 1.1's database.
report=$signoff/report.json
signed() {
  $python - "$report" "$1" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
keys = [key for key in report["inputs"] if sys.argv[2].endswith("/" + key)]
print(report["inputs"][keys[0]] if len(keys) == 1 else "")
PY
}
if [ ! -s "$report" ]; then
  result "FAIL signed_off: no sign-off report $report"
else
  gds_hash=$(sha256sum < "$views/punakha_iwb.gds" | cut -d' ' -f1)
  if [ "$gds_hash" = "$(signed "$(dirname "$database")/final.gds")" ]; then
    result "PASS gds_signed_off: the GDS that the sign-off run read ($gds_hash)"
  else
    result "FAIL gds_signed_off: GDS $gds_hash is not the one that the sign-off run read"
  fi
fi

# The netlist that the sign-off equivalence check read, as the run's own
# command line names it, inside the run's output folder
command=$signoff/netlist/final.log.cmd
if [ -s "$report" ] && [ -s "$command" ]; then
  equiv=$($python -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"])' "$report")
  database_hash=$(sha256sum < "$database" | cut -d' ' -f1)
  run_folder=$(sed -n 's|^cd \(.*\)/netlist && .*|\1|p' "$command")
  read_netlist=$(grep -o 'read_verilog "[^"]*"' "$command" | sed 's/^read_verilog "\(.*\)"$/\1/')
  proved=$signoff/${read_netlist#"$run_folder"/}
  netlist_hash=$(sha256sum < "$views/punakha_iwb.v" | cut -d' ' -f1)
  if [ "$equiv" != pass ]; then
    result "FAIL netlist_equiv: the sign-off equivalence check reads '$equiv'"
  elif [ "$database_hash" != "$(signed "$database")" ]; then
    result "FAIL netlist_equiv: $database is not the database of the sign-off run"
  elif [ ! -s "$proved" ]; then
    result "FAIL netlist_equiv: no netlist $proved"
  elif [ "$netlist_hash" != "$(sha256sum < "$proved" | cut -d' ' -f1)" ]; then
    result "FAIL netlist_equiv: punakha_iwb.v differs from $proved in $(diff "$views/punakha_iwb.v" "$proved" | grep -c '^[<>]') lines"
  else
    result "PASS netlist_equiv: punakha_iwb.v is $proved, proved equal to synthesis on this database ($netlist_hash)"
  fi
else
  result "FAIL netlist_equiv: no sign-off report or netlist command line in $signoff"
fi

# Liberty and LEF in a top level against the flat block, corner by corner:
# the pair of models as a top level reads them, then each model alone
for corner in $corners; do
  export CHECK_CORNER=$corner CHECK_VIEWS=$views CHECK_WORK=$work
  rm -f "$work"/arcs_{pair,late,early}_$corner.tsv
  CHECK_VIEW=pair $openroad scripts/check_views_timing.tcl > "$work/pair_$corner.log" 2>&1 ||
    result "FAIL pair_$corner: exit status $?, log $work/pair_$corner.log"
  CHECK_VIEW=late run late_$corner $openroad scripts/check_views_timing.tcl
  CHECK_VIEW=early run early_$corner $openroad scripts/check_views_timing.tcl
  CHECK_VIEW=flat run flat_$corner $openroad scripts/check_views_timing.tcl
  echo "arcs at $corner (ps):"
  sed -n '/^group /,/^\(PASS\|FAIL\)/p' "$work/flat_$corner.log" | grep -vE '^(PASS|FAIL)'
done

# each mode's SDC view against the sign-off run's slack at SS
for mode in $modes; do
  CHECK_MODE=$mode CHECK_CORNER=SS CHECK_VIEWS=$views $openroad scripts/check_views_sdc.tcl > "$work/sdc_$mode.log" 2>&1
  status=$?
  unmatched=$(grep -cE 'STA-03(49|5[0-9]|6[0-9])\].*not found' "$work/sdc_$mode.log")
  read -r setup hold < <(sed -n "s/^SLACK $mode SS //p" "$work/sdc_$mode.log")
  read -r signed_setup signed_hold < <($python -c '
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print(figures[f"setup_slack_{sys.argv[2]}_SS_ns"], figures[f"hold_slack_{sys.argv[2]}_SS_ns"])' "$report" "$mode" 2>/dev/null)
  if [ $status -ne 0 ] || [ -z "${setup:-}" ] || [ -z "${signed_setup:-}" ]; then
    result "FAIL sdc_$mode: no slack from the view or from the sign-off report, log $work/sdc_$mode.log"
  elif [ "$unmatched" -ne 0 ]; then
    result "FAIL sdc_$mode: $unmatched names match nothing, log $work/sdc_$mode.log"
  elif $python -c 'import sys; a = [float(x) for x in sys.argv[1:]]; sys.exit(abs(a[0] - a[2]) > 0.001 or abs(a[1] - a[3]) > 0.001)' \
      "$setup" "$hold" "$signed_setup" "$signed_hold"; then
    result "PASS sdc_$mode: setup $setup ns, hold $hold ns at SS, as the sign-off run (within 1 ps)"
  else
    result "FAIL sdc_$mode: setup $setup ns, hold $hold ns at SS against the sign-off run's $signed_setup and $signed_hold"
  fi
  unset setup hold signed_setup signed_hold
done

failed=$(grep -c '^FAIL ' "$work/results.txt")
passed=$(grep -c '^PASS ' "$work/results.txt")
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "VIEWS PASS: $passed checks"
else
  echo "VIEWS FAIL: $failed of $((passed + failed)) checks"
  exit 1
fi
