"""The chain trace must fail on a netlist in which flop 400 of chain 5 has moved to chain 6.

Usage: scan_rewired.py [NETLIST [CHAINS [WORK]]], by default build/pd/final.v, build/pd/scan_chains.txt,
build/scan-rewired
"""

import os
import re
import subprocess
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/pd/final.v"
chains = sys.argv[2] if len(sys.argv) > 2 else "build/pd/scan_chains.txt"
work = sys.argv[3] if len(sys.argv) > 3 else "build/scan-rewired"
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# instances by chain and position, as the netlist writes their names, and each chain's flops, lockups and parity
names = {}
stitched = {}
with open(chains) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("#") or len(fields) != 6:
            continue
        chain = int(fields[0])
        names[(chain, int(fields[1]))] = fields[2].replace("\\", "")
        flops, lockups, _ = stitched.get(chain, (0, 0, 0))
        scan_flop = fields[3].startswith("SDF")
        stitched[chain] = (flops + scan_flop, lockups + (not scan_flop), int(fields[5]))
moved = names.get((5, 400))
after_moved = names.get((5, 401))
after_insert = names.get((6, 400))
if not (moved and after_moved and after_insert):
    fail(f"{chains} has no flops 400 and 401 on chain 5 and 400 on chain 6")

with open(netlist) as handle:
    text = handle.read()


def scan_input(name):
    """Span of the net inside the .SI( ) of an instance."""
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name
    instance = re.compile(r"\n\s*SDF\S+\s+" + re.escape(written) + r"\s*\(").search(text)
    if not instance:
        fail(f"{name} not found in {netlist}")
    found = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, instance.end())
    if not found or ";" in text[instance.end():found.start()]:
        fail(f"{name} has no scan input in {netlist}")
    return found.span(1)


spans = {name: scan_input(name) for name in (moved, after_moved, after_insert)}
nets = {name: text[begin:end] for name, (begin, end) in spans.items()}

# Chain 5 skips the flop, which goes in ahead of flop 400 of chain 6. Every
# chain stays whole and every flop on one chain, so a shift with the traced
# lengths passes, and only the stitch record tells the chains apart.
wiring = {after_moved: nets[moved], moved: nets[after_insert], after_insert: nets[after_moved]}
for name, (begin, end) in sorted(spans.items(), key=lambda item: -item[1][0]):
    text = text[:begin] + wiring[name] + text[end:]
rewired = os.path.join(work, "rewired.v")
with open(rewired, "w") as handle:
    handle.write(text)
print(f"{moved} moved from chain 5 to chain 6, ahead of {after_insert}")

trace = subprocess.run([sys.executable, "scripts/trace_scan.py", rewired, chains], capture_output=True, text=True)
print(trace.stdout, end="")
lines = trace.stdout.splitlines()
if trace.returncode == 0:
    fail("the trace passed a netlist that differs from the stitch record")
expected = []
for chain, change in ((5, -1), (6, 1)):
    flops, lockups, parity = stitched[chain]
    expected.append(f"FAIL trace chain {chain}: {flops + change} flops, {lockups} lockups, parity {1 - parity} "
                    f"in the netlist, {flops}, {lockups}, {parity} stitched")
for line in expected:
    if line not in lines:
        fail(f"the trace did not report: {line}")
if sum(line.startswith("PASS trace chain") for line in lines) != 14:
    fail("the trace did not pass the other 14 chains")
if not any(line.startswith("PASS trace coverage") for line in lines):
    fail("the trace lost a flop, so the rewiring is not the one planted")
print("PASS the trace caught chains 5 and 6 differing from the stitch record and passed the other 14")
