# Reset fault for scripts/xprop.sh, in which the flop that drives pcie_wr_ready loses its D input
import os
import re
import subprocess
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("NETLIST", "build/pd/final.v")
out = os.environ.get("XPROP_BAD_OUT", "build/xprop-bad")
port = "pcie_wr_ready"

# The synchronous reset is folded into the gates in front of D, so the whole
# D input is cut. The flop then never takes its reset value and the check
# must name pcie_wr_ready.
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def fail(text):
    print(f"FAIL xprop_bad: {text}")
    sys.exit(1)


if not os.path.isfile(netlist):
    fail(f"no netlist {netlist}")
text = open(netlist).read()

driver = {}
for match in instance_pattern.finditer(text):
    cell = match.group(1)
    pins = {}
    for pin in pin_pattern.finditer(match.group(3)):
        if pin.group(2):
            pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(), match.start(3) + pin.end())
    for output in ("Y", "Q", "QN"):
        if output in pins:
            driver[pins[output][0]] = (cell, match.group(2).strip(), pins)
for match in assign_pattern.finditer(text):
    driver[match.group(1).strip()] = ("assign", "", {"A": (match.group(2).strip(), 0, 0)})

# back through buffers and inverters to the flop
net = port
for _ in range(16):
    if net not in driver:
        fail(f"no driver of {net}")
    cell, name, pins = driver[net]
    if "D" in pins and "CLK" in pins:
        break
    if cell != "assign" and not re.match(r"(INV|BUF|HB)", cell):
        fail(f"{port} is driven by {cell} {name}, not by a flop")
    net = pins["A"][0]
else:
    fail(f"no flop within 16 cells of {port}")

_, start, end = pins["D"]
bad = text[:start] + ".D(xprop_cut)" + text[end:]
header = re.search(r"^module\s+punakha_iwb\b.*?\);\n", bad, re.M | re.S)
if not header:
    fail("no punakha_iwb module")
bad = bad[:header.end()] + "  wire xprop_cut;\n" + bad[header.end():]

os.makedirs(out, exist_ok=True)
bad_netlist = os.path.join(out, "bad.v")
open(bad_netlist, "w").write(bad)
print(f"cut D of {cell} {name} (was {pins['D'][0]}), which drives {port}")

run = subprocess.run(["bash", "scripts/xprop.sh", bad_netlist], env={**os.environ, "XPROP_OUT": out},
                     capture_output=True, text=True)
print(run.stdout, end="")
lines = run.stdout.splitlines()
caught = any(line.startswith(f"FAIL {port} control") for line in lines)
ran = any(re.match(r"XPROP FAIL: \d+ checks failed", line) for line in lines)
if run.returncode == 0 or not caught or not ran:
    fail(f"the check did not flag {port} on the bad netlist")
print(f"PASS xprop_bad: the check fails on the cut reset of {port}")
