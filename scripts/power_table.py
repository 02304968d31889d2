#!/usr/bin/env python3
"""Power of a flat netlist by group, by unit, by register file and by clock tree cell kind.

Reads a per-instance power table (instance, cell, internal, switching,
leakage and total power in W: sign-off's power/instances.tsv or the
instances.tsv of scripts/power_window.sh) and the cell groups that
scripts/power_window.tcl writes (cells.tsv). Units follow the instance
names where they have one. Each unnamed cell takes the unit that most of its
loads belong to, through any unnamed cells after it, and a cell whose loads
reach no unit takes the unit of most of its drivers. Clock network cells
form a unit of their own, and the port buffers and the reset synchronizer
are the top level.
"""

import argparse
import collections
import re
import sys

UNITS = ["u_store", "u_lookup", "u_axi", "u_ingress", "u_sched", "u_mbist", "u_regs", "u_tap"]
TOP = "top-level"
CLOCK = "clock tree cells"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
GROUPS = ["macro", "clock", "sequential", "combinational"]
GROUP_NAMES = {"macro": "register files", "clock": "clock network", "sequential": "sequential",
               "combinational": "combinational"}
CLOCK_KINDS = [
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("trunk buffers and taps", lambda name, cell: name.startswith(("clktrunk_", "clktap_", "clkgate_"))),
    ("leaf buffers", lambda name, cell: name.startswith("clkbuf_leaf_")),
    ("register file leaf buffers", lambda name, cell: name.startswith("clkbuf_macro_")),
    ("delay cells", lambda name, cell: name.startswith("clkdelay_")),
    ("dummy loads", lambda name, cell: name.startswith("clkload")),
    ("other tree buffers", lambda name, cell: name.startswith("clkbuf_")),
    ("others", lambda name, cell: True),
]
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path):
    """Returns {instance: (cell, [(pin, net)])}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances = {}
    for statement in text.split(";"):
        stripped = statement.strip()
        if not stripped or stripped.split(None, 1)[0] in ("module", "input", "output", "wire", "assign",
                                                          "endmodule"):
            continue
        match = STATEMENT.match(stripped)
        if not match:
            raise SystemExit(f"power_table: statement not understood: {stripped[:120]}")
        cell, name, body = match.groups()
        pins = []
        for pin, nets in CONNECTION.findall(body):
            for net in NET.findall(nets):
                pins.append((pin, net.lstrip("\\")))
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def named_unit(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else None


def assign_units(instances, groups):
    """Unit of every instance."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    fixed = {}
    for name, (cell, pins) in instances.items():
        if re.match(r"^(input|output)\d+$", name) or name.startswith("u_rst_sync."):
            fixed[name] = TOP
        elif named_unit(name):
            fixed[name] = named_unit(name)
    units = {}

    # Forward: the unit of most loads. The clock network keeps its own unit
    # here, but a clock gate stands for its unit when its enable logic is placed.
    def forward(start):
        stack = [(start, False)]
        entered = set()
        while stack:
            name, expanded = stack.pop()
            if name in units or (not expanded and name in entered):
                continue
            targets = [load for pin, net in instances[name][1] if pin in OUTPUT_PINS for load in loads.get(net, [])]
            if not expanded:
                entered.add(name)
                stack.append((name, True))
                for target in targets:
                    if target not in fixed and target not in units and groups.get(target) != "clock":
                        stack.append((target, False))
                continue
            votes = collections.Counter()
            for target in targets:
                label = fixed.get(target) or units.get(target)
                if label and label not in (TOP, CLOCK, None):
                    votes[label] += 1
            units[name] = votes.most_common(1)[0][0] if votes else None

    for name in instances:
        if name not in fixed and groups.get(name) != "clock":
            forward(name)

    # Backward for cells whose loads reach no unit, from their drivers.
    for _ in range(64):
        changed = False
        for name, label in list(units.items()):
            if label is not None:
                continue
            votes = collections.Counter()
            for pin, net in instances[name][1]:
                if pin in OUTPUT_PINS or net not in drivers:
                    continue
                source = drivers[net]
                source_label = fixed.get(source) or units.get(source)
                if source_label and source_label not in (TOP, CLOCK):
                    votes[source_label] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    result = {}
    for name in instances:
        if groups.get(name) == "clock":
            result[name] = CLOCK
        else:
            result[name] = fixed.get(name) or units.get(name) or TOP
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="per-instance power table")
    parser.add_argument("--cells", required=True, help="cells.tsv of scripts/power_window.tcl")
    parser.add_argument("--netlist", required=True, help="the flat netlist that the database holds")
    args = parser.parse_args()

    groups = {}
    masters = {}
    with open(args.cells) as file:
        next(file)
        for line in file:
            name, master, group = line.rstrip("\n").split("\t")
            groups[name] = group
            masters[name] = master

    power = {}
    with open(args.instances) as file:
        header = next(file).rstrip("\n").split("\t")
        columns = [header.index(key) for key in ("instance", "internal_w", "switching_w", "leakage_w", "total_w")]
        for line in file:
            fields = line.rstrip("\n").split("\t")
            name = fields[columns[0]].replace("\\", "")
            values = [float(fields[index]) * 1e3 for index in columns[1:]]
            if name in groups:
                power[name] = values
            elif any(values):
                raise SystemExit(f"power_table: {name} draws power but has no group in {args.cells}")
    missing = set(groups) - set(power)
    if missing:
        raise SystemExit(f"power_table: {len(missing)} grouped cells have no power row, e.g. {sorted(missing)[0]}")

    instances = read_netlist(args.netlist)
    unknown = set(groups) - set(instances)
    if unknown:
        raise SystemExit(f"power_table: {len(unknown)} cells are not in the netlist, e.g. {sorted(unknown)[0]}")
    units = assign_units(instances, groups)

    def table(title, keys, key_of):
        sums = collections.OrderedDict((key, [0.0, 0.0, 0.0, 0.0, 0]) for key in keys)
        for name, values in power.items():
            key = key_of(name)
            if key is None:
                continue
            row = sums.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
            for index in range(4):
                row[index] += values[index]
            row[4] += 1
        print(f"\n{title}\n{'':32s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} mW")
        total = [0.0, 0.0, 0.0, 0.0, 0]
        for key, row in sums.items():
            print(f"{key:32s} {row[4]:7d} {row[0]:9.3f} {row[1]:9.3f} {row[2]:8.3f} {row[3]:8.3f}")
            total = [a + b for a, b in zip(total, row)]
        print(f"{'total':32s} {total[4]:7d} {total[0]:9.3f} {total[1]:9.3f} {total[2]:8.3f} {total[3]:8.3f}")

    table("By group", [GROUP_NAMES[group] for group in GROUPS], lambda name: GROUP_NAMES[groups[name]])
    table("By unit", UNITS + [TOP, CLOCK], lambda name: units[name])
    print(f"\nBy unit and group, total mW\n{'':32s} " + " ".join(f"{GROUP_NAMES[group]:>14s}" for group in GROUPS))
    for unit in UNITS + [TOP, CLOCK]:
        sums = [sum(values[3] for name, values in power.items() if units[name] == unit and groups[name] == group)
                for group in GROUPS]
        print(f"{unit:32s} " + " ".join(f"{value:14.3f}" for value in sums))
    table("Register files", [], lambda name: name if groups[name] == "macro" else None)

    # Flops by register, named as in the netlist with every index dropped
    def register(name):
        if groups[name] != "sequential" or not named_unit(name):
            return None
        return re.sub(r"\[\d+\]", "", name.split("$", 1)[0])

    sizes = collections.Counter(register(name) for name in power)
    table("Registers of 32 flops or more", [],
          lambda name: register(name) if register(name) and sizes[register(name)] >= 32 else None)

    def clock_kind(name):
        if groups[name] != "clock":
            return None
        return next(kind for kind, test in CLOCK_KINDS if test(name, masters[name]))

    table("Clock network cells", [kind for kind, _ in CLOCK_KINDS], clock_kind)
    table("Clock gates", [], lambda name: name if groups[name] == "clock" and masters[name].startswith("ICG") else None)
    return 0


if __name__ == "__main__":
    sys.exit(main())
