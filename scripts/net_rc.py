#!/usr/bin/env python3
"""Wire capacitance, driver-to-load resistance and Elmore delay of nets in
two SPEF files, for the trace of the slack lost between global route and
the routed extraction (runs/routing-gap.rst).

Usage: net_rc.py ESTIMATE.spef ROUTED.spef NET...

For each net, the load that is slowest in the second file is compared with
the same load in the first. The resistance is that of the least-resistance
path through the net's resistors (a tree in both files here); the Elmore
delay adds 0.5 fF for each load pin, which neither file holds. A net missing
from either file, or a load that its resistors do not reach, stops the
script with an error.
"""
import collections
import heapq
import re
import statistics
import sys

PIN_FF = 0.5


def parse(name, wanted):
    names, nets = {}, {}
    units = {"R": 1.0, "C": 1.0}
    current = section = None
    in_map = False
    with open(name) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * {"FF": 1.0, "PF": 1e3}[unit]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"\*(\d+)\s+(\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
                else:
                    continue
            if line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = names.get(key, key).replace("\\", "")
                current = net if wanted is None or net in wanted else None
                if current:
                    nets[current] = {"C": float(total) * units["C"], "R": [], "conn": [],
                                     "cap": collections.Counter()}
                section = None
                continue
            if current is None:
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()[1:]
                continue
            if line.startswith("*END"):
                current = None
                continue
            parts = line.split()
            if not parts:
                continue
            if section == "RES" and len(parts) >= 4:
                nets[current]["R"].append((parts[1], parts[2], float(parts[3]) * units["R"]))
            elif section == "CAP" and len(parts) in (3, 4):
                nets[current]["cap"][parts[1]] += float(parts[-1]) * units["C"]
            elif section == "CONN" and len(parts) >= 3:
                nets[current]["conn"].append((parts[0], parts[1], parts[2]))

    def resolve(node):
        match = re.match(r"(\*\d+)(.*)", node)
        return (names.get(match.group(1), match.group(1)) + match.group(2) if match else node).replace("\\", "")

    for net in nets.values():
        net["R"] = [(resolve(a), resolve(b), r) for a, b, r in net["R"]]
        net["conn"] = [(kind, resolve(node), direction) for kind, node, direction in net["conn"]]
        net["cap"] = {resolve(node): c for node, c in net["cap"].items()}
    return nets


def elmore(net, name):
    graph = collections.defaultdict(list)
    for a, b, r in net["R"]:
        graph[a].append((b, r))
        graph[b].append((a, r))
    drivers = [n for kind, n, d in net["conn"] if (kind, d) in (("*I", "O"), ("*P", "I"))]
    loads = [n for kind, n, d in net["conn"] if (kind, d) in (("*I", "I"), ("*P", "O"))]
    if len(drivers) != 1 or not loads:
        sys.exit(f"net_rc: {name}: {len(drivers)} drivers, {len(loads)} loads")
    cap = collections.Counter(net["cap"])
    for load in loads:
        cap[load] += PIN_FF
    distance, parent = {drivers[0]: 0.0}, {}
    queue = [(0.0, drivers[0])]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, r in graph[node]:
            if d + r < distance.get(other, float("inf")):
                distance[other] = d + r
                parent[other] = (node, r)
                heapq.heappush(queue, (d + r, other))
    below = collections.Counter()
    for node in sorted(distance, key=lambda n: -distance[n]):
        below[node] += cap.get(node, 0.0)
        if node in parent:
            below[parent[node][0]] += below[node]
    result = {}
    for load in loads:
        if load not in distance:
            sys.exit(f"net_rc: {name}: load {load} not reached by the resistors")
        delay, node = 0.0, load
        while node in parent:
            up, r = parent[node]
            delay += r * below[node]
            node = up
        result[load] = (distance[load], delay * 1e-3)  # ohm x fF = 1e-3 ps
    return result


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    wanted = set(sys.argv[3:])
    first, second = parse(sys.argv[1], wanted), parse(sys.argv[2], wanted)
    print(f"{'net':12} {'C est':>6} {'C rt':>6} {'R est':>6} {'R rt':>6} {'ratio':>5} {'Elm est':>7} {'Elm rt':>7}  slowest load")
    rows = []
    for name in sys.argv[3:]:
        if name not in first or name not in second:
            sys.exit(f"net_rc: {name} missing from {'the first' if name not in first else 'the second'} file")
        a, b = elmore(first[name], name), elmore(second[name], name)
        load = max(b, key=lambda n: b[n][1])
        if load not in a:
            sys.exit(f"net_rc: {name}: load {load} only in the second file")
        print(f"{name[:12]:12} {first[name]['C']:6.1f} {second[name]['C']:6.1f} {a[load][0]:6.0f} {b[load][0]:6.0f} "
              f"{b[load][0] / a[load][0]:5.2f} {a[load][1]:7.1f} {b[load][1]:7.1f}  {load}")
        rows.append((first[name]["C"], second[name]["C"], a[load][0], b[load][0], a[load][1], b[load][1]))
    for label, chosen in (("all", rows), ("Elmore of 10 ps or more, routed", [r for r in rows if r[5] >= 10.0])):
        if not chosen:
            print(f"{label}: no net")
            continue
        c_ratio = statistics.median(r[1] / r[0] for r in chosen if r[0] > 0)
        r_ratio = statistics.median(r[3] / r[2] for r in chosen if r[2] > 0)
        print(f"{label}: {len(chosen)} nets, median C ratio {c_ratio:.2f}, median R ratio {r_ratio:.2f}, "
              f"Elmore {sum(r[4] for r in chosen):.0f} ps estimated, {sum(r[5] for r in chosen):.0f} ps routed")


if __name__ == "__main__":
    main()
