#!/usr/bin/env python3
"""Flops and latches of a final netlist by unit, behind a clock gate or not.

usage: gated_flops.py NETLIST

Follows each flop's or latch's clock pin up through buffers and inverters of
the clock tree to the cell that drives it. A clock that passes an ICG cell on
the way is gated; one that reaches a port or another cell without passing a
gate is free. The units are the instance names' first part, as in
scripts/power_table.py. Fails on a netlist that it cannot read, on a flop
whose clock it cannot trace to a port, and on a netlist without gates or
flops.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import UNITS, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PASSING = re.compile(r"^(BUF|INV|HB\dx)")
GATE = re.compile(r"^ICG")
CLOCK_PINS = ("CLK", "CLKN")
OUTPUTS = ("Y", "GCLK")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip().splitlines()[2])
    instances = read_netlist(sys.argv[1])
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            if pin in OUTPUTS:
                drivers[net] = name

    def trace(net):
        """(gated, root) of a clock net: whether a gate lies above it, and where it starts."""
        gated = False
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return gated, net
            cell, pins = instances[driver]
            if GATE.match(cell):
                gated = True
            elif not PASSING.match(cell):
                return gated, driver
            inputs = [n for p, n in pins if p in ("A", "CLK")]
            if len(inputs) != 1:
                raise SystemExit(f"gated_flops: {driver} ({cell}) has {len(inputs)} clock inputs")
            net = inputs[0]
        raise SystemExit(f"gated_flops: clock of net {net} not traced in 200 cells")

    counts = collections.defaultdict(lambda: [0, 0])
    gates = collections.Counter()
    roots = collections.Counter()
    for name, (cell, pins) in instances.items():
        unit = name.split(".", 1)[0] if "." in name and name.split(".", 1)[0] in UNITS else "top-level"
        if GATE.match(cell):
            gates[unit] += 1
            continue
        if not SEQUENTIAL.match(cell):
            continue
        clocks = [n for p, n in pins if p in CLOCK_PINS]
        if len(clocks) != 1:
            raise SystemExit(f"gated_flops: {name} ({cell}) has no single clock pin")
        gated, root = trace(clocks[0])
        if root not in ("clk", "hclk", "tck"):
            raise SystemExit(f"gated_flops: clock of {name} starts at {root}, not at a clock port")
        roots[root] += 1
        counts[(unit, root)][1 if gated else 0] += 1
    if not gates or not counts:
        raise SystemExit("gated_flops: no clock gates or no flops in the netlist")
    print(f"{'unit':12s} {'clock':6s} {'flops':>7s} {'gated':>7s} {'free':>7s} {'gates':>6s}")
    total = [0, 0]
    for unit in UNITS + ["top-level"]:
        for root in ("clk", "hclk", "tck"):
            free, gated = counts.get((unit, root), (0, 0))
            if free + gated == 0:
                continue
            total[0] += free
            total[1] += gated
            shown = gates[unit] if root == "clk" else 0
            print(f"{unit:12s} {root:6s} {free + gated:7d} {gated:7d} {free:7d} {shown:6d}")
    print(f"{'total':12s} {'':6s} {sum(total):7d} {total[1]:7d} {total[0]:7d} {sum(gates.values()):6d}")


if __name__ == "__main__":
    main()
