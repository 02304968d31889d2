"""Writes the scan tables of the integration notes from the stitcher's chain file and a netlist (run with $PYTHON_EXE).

usage: scan_table.py CHAINS NETLIST OUTPUT
"""
import os
import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 4:
    sys.exit(__doc__)
chain_path, netlist_path, output_path = sys.argv[1:]


def fail(message):
    sys.exit(f"scan_table: {message}")


# chain file
chains = defaultdict(list)
with open(chain_path) as lines:
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() or fields[5] not in ("0", "1"):
            fail(f"{chain_path} line {number} not understood: {line.strip()}")
        chain, position, instance, cell, domain, parity = fields
        if int(position) != len(chains[int(chain)]):
            fail(f"{chain_path} line {number}: chain {chain} position {position} out of order")
        chains[int(chain)].append((instance.replace("\\", ""), cell, domain, int(parity)))
if not chains:
    fail(f"{chain_path} holds no chain")

# netlist: one module of cell instances
statement_pattern = re.compile(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
loads = defaultdict(list)
outputs = {}
with open(netlist_path) as netlist:
    text = re.sub(r"//[^\n]*", "", netlist.read())
modules = 0
for statement in text.split(";"):
    statement = statement.strip()
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    if not statement or statement.startswith(("input ", "output ", "wire ")):
        continue
    if statement.startswith("module "):
        modules += 1
        continue
    found = statement_pattern.match(statement)
    if not found:
        fail(f"{netlist_path}: statement not understood: {statement[:120]}")
    cell, instance, body = found.groups()
    instance = instance.lstrip("\\").strip()
    for pin, net in pin_pattern.findall(body):
        net = net.strip().lstrip("\\")
        if pin in ("Y", "Q", "QN", "H", "L"):
            outputs[(instance, pin)] = net
        elif net:
            loads[net].append((instance, cell, pin))
if modules != 1:
    fail(f"{netlist_path} holds {modules} modules, not one flat module")

passes = re.compile(r"^(BUF|HB\d)")
inverts = re.compile(r"^(INV|CKINV)")


def fan_out(net):
    """Loads behind a net, through buffers and inverters, with the inversion on the way and the buffers passed."""
    found = []
    passed = 0
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inverted = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        found.append(("net", net, inverted))
        for instance, cell, pin in loads.get(net, []):
            if pin == "A" and (passes.match(cell) or inverts.match(cell)):
                passed += 1
                waiting.append((outputs.get((instance, "Y"), ""), inverted ^ bool(inverts.match(cell))))
            else:
                found.append((instance, cell, pin, inverted))
    return found, passed


def scan_successor(net, chain):
    found, _ = fan_out(net)
    stops = []
    for entry in found:
        if entry[0] == "net":
            if entry[1] == f"scan_out[{chain}]":
                stops.append(("port", f"scan_out[{chain}]", entry[2]))
            continue
        instance, cell, pin, inverted = entry
        if (cell.startswith("SDF") and pin == "SI") or (instance.startswith("scan_lockup_") and pin == "D"):
            stops.append((instance, cell, inverted))
    return stops


# Each chain is traced from scan_in to scan_out and must hold the chain
# file's elements in its order, so the table can't describe a stale file.
rows = []
for chain in sorted(chains):
    elements = chains[chain]
    net = f"scan_in[{chain}]"
    if net not in loads:
        fail(f"netlist has no load on {net}")
    traced = []
    parity = 0
    while True:
        stops = scan_successor(net, chain)
        if len(stops) != 1:
            after = traced[-1] if traced else f"scan_in[{chain}]"
            fail(f"chain {chain}: {len(stops)} scan loads after {after}")
        instance, cell, inverted = stops[0]
        parity ^= inverted
        if instance == "port":
            break
        traced.append(instance)
        if len(traced) > len(elements):
            fail(f"chain {chain}: the netlist chain is longer than the chain file's {len(elements)} elements")
        pin = "Q" if instance.startswith("scan_lockup_") else "QN"
        parity ^= pin == "QN"
        net = outputs.get((instance, pin))
        if not net:
            fail(f"chain {chain}: {instance} has no {pin} net")
    listed = [element[0] for element in elements]
    if traced != listed:
        index = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
        netlist_has = traced[index] if index < len(traced) else "the end"
        file_has = listed[index] if index < len(listed) else "the end"
        fail(f"chain {chain} position {index}: the netlist has {netlist_has}, the chain file {file_has}")
    if parity != elements[-1][3]:
        fail(f"chain {chain}: inversion {parity} in the netlist, {elements[-1][3]} in the chain file")
    registers = [element for element in elements if not element[0].startswith("scan_lockup_")]
    lockups = [element for element in elements if element[0].startswith("scan_lockup_")]
    domains = []
    for element in registers:
        if not domains or domains[-1] != element[2]:
            domains.append(element[2])
    rows.append([str(chain), f"{len(registers):,}", str(len(lockups)), ", ".join(domains),
                 f"``{registers[0][0]}``", f"``{registers[-1][0]}``", "yes" if parity else "no"])

# scan_en and test_mode, traced
port_rows = []
for port in ("scan_en", "test_mode"):
    if port not in loads:
        fail(f"netlist has no load on {port}")
    found, passed = fan_out(port)
    reached = Counter()
    for entry in found:
        if entry[0] == "net":
            continue
        instance, cell, pin, inverted = entry
        if cell.startswith("SDF") and pin == "SE":
            kind = "SE of a scan flop"
        elif cell.startswith("ICG") and pin == "SE":
            kind = "SE of a clock gate"
        else:
            kind = f"{pin} of {cell.split('_ASAP7')[0]}"
        reached[kind + (" (inverted)" if inverted else "")] += 1
    loads_text = ", ".join(f"{count:,} {kind}" for kind, count in sorted(reached.items()))
    port_rows.append([f"``{port}``", loads_text, str(passed)])


def table(header, body):
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule, ""]


source = f"{os.path.basename(chain_path)} and {os.path.basename(netlist_path)}"
text = [f".. Generated by scripts/scan_table.py from {source}. Rerun it rather than edit this file.", ""]
text += table(["Chain", "Flops", "Lockups", "Domains in order", "First register", "Last register", "Inverted"], rows)
text += table(["Port", "Loads", "Buffers"], port_rows)
with open(output_path, "w") as output:
    output.write("\n".join(text))
print(f"scan_table: {len(rows)} chains traced, wrote {output_path}")
