# Planted faults for scripts/xprop.sh: the flop that drives pcie_wr_ready loses
# its D input, and way macro 0 loses its write enable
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

header = re.search(r"^module\s+punakha_iwb\b.*?\);\n", text, re.M | re.S)
if not header:
    fail("no punakha_iwb module")


def plant(name, start, end, pin, expected):
    bad = text[:start] + f".{pin}(xprop_cut)" + text[end:]
    bad = bad[:header.end()] + "  wire xprop_cut;\n" + bad[header.end():]
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    bad_netlist = os.path.join(folder, "bad.v")
    open(bad_netlist, "w").write(bad)
    run = subprocess.run(["bash", "scripts/xprop.sh", bad_netlist], env={**os.environ, "XPROP_OUT": folder},
                         capture_output=True, text=True)
    print(run.stdout, end="")
    lines = run.stdout.splitlines()
    caught = any(line.startswith(expected) for line in lines)
    ran = any(re.match(r"XPROP FAIL: \d+ checks failed", line) for line in lines)
    if run.returncode == 0 or not caught or not ran:
        fail(f"the check did not fail '{expected}' on the {name} netlist")


# cut reset of pcie_wr_ready
_, start, end = pins["D"]
print(f"cut D of {cell} {name} (was {pins['D'][0]}), which drives {port}")
plant("reset", start, end, "D", f"FAIL {port} control")

# An undriven wen_in reads Z, so the enable stays unknown after reset and the
# model sees it at every edge.
macro = re.search(r"^\s*fakeregfile_64x64\s+\\u_lookup\.u_way0\.u_macro\s+\((.*?)\);", text, re.M | re.S)
if not macro:
    fail("no way macro 0")
enable = re.search(r"\.wen_in\(\s*(\\\S+\s|[^()\s]+)\s*\)", macro.group(1))
if not enable:
    fail("no wen_in on way macro 0")
print(f"cut wen_in of u_lookup.u_way0.u_macro (was {enable.group(1).strip()})")
plant("enable", macro.start(1) + enable.start(), macro.start(1) + enable.end(), "wen_in",
      "FAIL macro read and write enables, unknown from")

print(f"PASS xprop_bad: the check fails on the cut reset of {port} and on the cut write enable of way macro 0")
