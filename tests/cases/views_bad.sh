#!/usr/bin/env bash
# The views read-back must fail on a copy of the views with five planted faults: pin pcie_wr_data[0]
# moved 1 um along the north edge in the LEF, the SS late model's setup arcs of axi_wready 50 ps longer,
# the SS early model's setup arcs of axi_awready 50 ps longer (arcs that a top level reading the pair
# never uses), one tie cell more in the netlist, and the func SDC's hold uncertainty at 6 ps for 8.
# Each must fail its own check, and nothing may fail on the copy that passes on the views themselves.
# Usage: views_bad.sh VIEWS DATABASE SIGNOFF_OUT WORK
set -uo pipefail

views=$1
database=$2
signoff=$3
work=$4
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work/views"
for file in "$views"/*; do
  ln -s "$(realpath "$file")" "$work/views/$(basename "$file")"
done
for file in punakha_iwb.lef punakha_iwb_SS_late.lib punakha_iwb_SS_early.lib punakha_iwb.v punakha_iwb_func.sdc; do
  rm "$work/views/$file"
done

$python - "$views" "$work/views" <<'PY' || exit 1
import re
import sys

source, target = sys.argv[1:]

# LEF: the pin's one rectangle 1 um east
text = open(f"{source}/punakha_iwb.lef").read()
pin = re.search(r"  PIN pcie_wr_data\[0\]\n.*?  END pcie_wr_data\[0\]\n", text, re.S)
moved = re.sub(r"RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
               lambda m: f"RECT  {float(m[1]) + 1:.3f} {m[2]} {float(m[3]) + 1:.3f} {m[4]} ;", pin[0], count=1)
assert moved != pin[0], "no rectangle on pcie_wr_data[0]"
open(f"{target}/punakha_iwb.lef", "w").write(text.replace(pin[0], moved))

# Liberty: both setup constraints of one input plus 50 ps
def longer_setup(model, port):
    text = open(f"{source}/{model}").read()
    pin = re.search(rf'    pin\("{port}"\) \{{\n.*?\n    \}}\n', text, re.S)
    setup = re.search(r"timing_type : setup_rising;.*?\n      \}\n", pin[0], re.S)
    longer = re.sub(r'values\("([-\d.]+)"\)', lambda m: f'values("{float(m[1]) + 50:.5f}")', setup[0])
    assert longer.count("values") == 2, f"{port} has no rise and fall setup constraint"
    open(f"{target}/{model}", "w").write(text.replace(pin[0], pin[0].replace(setup[0], longer)))

longer_setup("punakha_iwb_SS_late.lib", "axi_wready")
longer_setup("punakha_iwb_SS_early.lib", "axi_awready")

# netlist: a tie cell that drives nothing, before the end of the module
text = open(f"{source}/punakha_iwb.v").read()
assert text.rstrip().endswith("endmodule")
head = text.rstrip()[: -len("endmodule")]
open(f"{target}/punakha_iwb.v", "w").write(head + " TIEHIx1_ASAP7_75t_R planted_tie (.H());\nendmodule\n")

# SDC: 2 ps less hold uncertainty
text = open(f"{source}/punakha_iwb_func.sdc").read()
line = "set_clock_uncertainty -hold 8 [get_clocks {clk hclk tck}]"
assert text.count(line) == 1, "no hold uncertainty line in the func SDC"
open(f"{target}/punakha_iwb_func.sdc", "w").write(text.replace(line, line.replace("-hold 8", "-hold 6")))
PY

# The same narrowed read-back on the views themselves and on the planted copy
for run in good bad; do
  folder=$views
  [ $run = bad ] && folder=$work/views
  CHECK_CORNERS=SS CHECK_MODES=func bash scripts/check_views.sh "$folder" "$database" "$signoff" "$work/$run" \
    > "$work/$run.log" 2>&1
  echo "$?" > "$work/$run.status"
done
grep -E '^(PASS|FAIL|VIEWS)' "$work/bad.log"
if [ "$(cat "$work/bad.status")" -eq 0 ]; then
  echo "MISSED: the read-back passed the planted views"
  exit 1
fi

expected=(
  'lef_pins:^FAIL lef_pins: 1 wrong: pcie_wr_data\[0\] at '
  'arcs_SS:^FAIL arcs_SS: 1 of [0-9]+ arcs .*: axi_wready max: model '
  'single_SS:^FAIL single_SS: 1 of [0-9]+ arcs .*: axi_awready max: model '
  'netlist_equiv:^FAIL netlist_equiv: punakha_iwb.v differs from '
  'sdc_func:^FAIL sdc_func: setup [-0-9.]+ ns, hold [-0-9.]+ ns at SS against '
)
caught=0
for entry in "${expected[@]}"; do
  name=${entry%%:*}
  pattern=${entry#*:}
  if grep -qE "^FAIL $name:" "$work/good.log"; then
    echo "MISSED: $name fails on the views themselves too"
  elif grep -qE "$pattern" "$work/bad.log"; then
    caught=$((caught + 1))
  else
    echo "MISSED: no line like $pattern"
  fi
done

# nothing fails on the planted copy but what fails on the views and the planted faults
failures() { grep -E '^FAIL ' "$1" | cut -d: -f1 | sort -u; }
others=$(comm -23 <(failures "$work/bad.log") <(failures "$work/good.log") | grep -vE '^FAIL (lef_pins|arcs_SS|single_SS|netlist_equiv|sdc_func)$')
if [ -n "$others" ]; then
  echo "MISSED: other checks failed too: $others"
  exit 1
fi
[ $caught -eq ${#expected[@]} ] && echo "CAUGHT: $caught of ${#expected[@]} planted faults, each by its own check"
