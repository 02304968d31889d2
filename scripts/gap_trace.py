#!/usr/bin/env python3
"""Slack lost between global route and the routed extraction, from the JSON
path reports of scripts/gap_trace.tcl. Times are in ps.

  gap_trace.py ends GRT.json ROUTED.json [SLACK]
      every endpoint of the routed report at or under SLACK (default 0),
      against its own worst path at global route, grouped by register
  gap_trace.py through ROUTED.json [SLACK] > PATHS
      the pins of those routed paths, one path a line, for GAP_THROUGH
  gap_trace.py paths GRT_THROUGH.json ROUTED_THROUGH.json
      the same paths timed through the same pins in both: the loss split into
      launch clock, data cells, data wires, capture clock, CRPR and setup,
      and the wire arcs that lost most

A report with no path, a line ahead of the JSON that is not the timer's
warning or note, an endpoint of the routed report that global route lacks,
or two paths that do not run through the same pins stop the script with an
error and a non-zero exit.
"""
import json
import re
import sys
from collections import defaultdict

PS = 1e12
KEYS = ("launch", "cells", "wires", "capture", "crpr", "setup", "slack")


def reports(name):
    """Every JSON report in the file, in order."""
    with open(name) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    found = []
    position = 0
    while True:
        begin = text.find('{"checks"', position)
        for line in text[position:begin if begin >= 0 else len(text)].splitlines():
            if line.strip() and not line.startswith(("[WARNING", "[INFO")):
                sys.exit(f"gap_trace: {name}: unread line: {line}")
        if begin < 0:
            break
        report, position = decoder.raw_decode(text, begin)
        found.append(report.get("checks") or [])
    if not found or not any(found):
        sys.exit(f"gap_trace: {name} holds no path")
    return found


def split(check):
    """Components of one setup check. A pin that the report gives a
    capacitance drives a net, so the step to it is a cell arc; the step to
    any other pin is a wire."""
    clock = check.get("source_clock_path") or []
    source = check["source_path"]
    if not source:
        sys.exit(f"gap_trace: empty path to {check['endpoint']}")
    launch = clock[-1]["arrival"] if clock else source[0]["arrival"]
    cells = wires = 0.0
    steps = []
    previous = launch
    for point in source:
        step = (point["arrival"] - previous) * PS
        previous = point["arrival"]
        driver = "capacitance" in point
        if driver:
            cells += step
        else:
            wires += step
        steps.append((point["pin"], point.get("net", ""), driver, step,
                      point.get("capacitance", 0.0) * 1e15, point["slew"] * PS))
    target = check.get("target_clock_path") or []
    return {
        "start": check["startpoint"],
        "launch": launch * PS,
        "cells": cells,
        "wires": wires,
        "capture": (target[-1]["arrival"] if target else 0.0) * PS,
        "crpr": check.get("crpr", 0.0) * PS,
        "setup": check.get("margin", 0.0) * PS,
        "slack": check["slack"] * PS,
        "steps": steps,
    }


def loss(grt, routed):
    """Slack lost from global route to routing, by component: a later
    launch, slower cells and wires, an earlier capture, less CRPR, a longer
    setup time."""
    return {
        "launch": routed["launch"] - grt["launch"],
        "cells": routed["cells"] - grt["cells"],
        "wires": routed["wires"] - grt["wires"],
        "capture": grt["capture"] - routed["capture"],
        "crpr": grt["crpr"] - routed["crpr"],
        "setup": routed["setup"] - grt["setup"],
        "slack": grt["slack"] - routed["slack"],
    }


def group(endpoint):
    """Register group of an endpoint: the instance without its bit indices
    and the synthesis suffix."""
    name = endpoint.rsplit("/", 1)[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def table(rows, title):
    print(f"{title:44} {'n':>4} " + " ".join(f"{k:>8}" for k in KEYS))
    total = defaultdict(float)
    count = 0
    for name, losses in rows:
        sums = defaultdict(float)
        for item in losses:
            for key in KEYS:
                sums[key] += item[key]
                total[key] += item[key]
        count += len(losses)
        print(f"{name[:44]:44} {len(losses):4d} " + " ".join(f"{sums[k] / len(losses):8.1f}" for k in KEYS))
    print(f"{'all, mean':44} {count:4d} " + " ".join(f"{total[k] / count:8.1f}" for k in KEYS))


def single(name):
    return {check["endpoint"]: check for report in reports(name) for check in report}


def ends(grt_name, routed_name, bound):
    grt = single(grt_name)
    routed = single(routed_name)
    chosen = [e for e, c in routed.items() if c["slack"] * PS <= bound]
    if not chosen:
        sys.exit(f"gap_trace: no routed endpoint at or under {bound} ps")
    missing = [e for e in chosen if e not in grt]
    if missing:
        sys.exit(f"gap_trace: {len(missing)} endpoints missing at global route, first {missing[0]}")
    groups = defaultdict(list)
    for end in chosen:
        groups[group(end)].append(loss(split(grt[end]), split(routed[end])))
    print(f"{len(chosen)} endpoints at or under {bound} ps after routing, each against its own worst path at global route")
    table(sorted(groups.items(), key=lambda item: -len(item[1])), "mean loss (ps) by register")
    worst = min(chosen, key=lambda e: routed[e]["slack"])
    print(f"worst routed endpoint {worst}: {routed[worst]['slack'] * PS:.1f} ps, "
          f"at global route {grt[worst]['slack'] * PS:.1f} ps")


def through(routed_name, bound):
    for check in single(routed_name).values():
        if check["slack"] * PS <= bound:
            print(" ".join(point["pin"] for point in check["source_path"]))


def paths(grt_name, routed_name):
    grt = [r[0] for r in reports(grt_name) if r]
    routed = [r[0] for r in reports(routed_name) if r]
    if len(grt) != len(routed):
        sys.exit(f"gap_trace: {len(grt)} paths at global route against {len(routed)} routed")
    groups = defaultdict(list)
    arcs = {}
    for g, r in zip(grt, routed):
        a, b = split(g), split(r)
        if [s[0] for s in a["steps"]] != [s[0] for s in b["steps"]]:
            sys.exit(f"gap_trace: the paths to {r['endpoint']} run through other pins")
        groups[group(r["endpoint"])].append(loss(a, b))
        for x, y in zip(a["steps"], b["steps"]):
            if not x[2]:
                arcs[(x[1], x[0])] = (x[3], y[3], x[5], y[5])
    print(f"{len(routed)} paths, each timed through the same pins at global route and routed")
    table(sorted(groups.items(), key=lambda item: -len(item[1])), "mean loss (ps) by register")
    ranked = sorted(arcs.items(), key=lambda item: item[1][0] - item[1][1])
    print(f"{len(arcs)} wire arcs, {sum(v[1] - v[0] for v in arcs.values()):.1f} ps lost in all; the 15 that lost most:")
    print(f"{'net':12} {'load pin':28} {'grt':>6} {'routed':>6}   slew grt, routed")
    for (net, pin), (before, after, slew_before, slew_after) in ranked[:15]:
        print(f"{net[:12]:12} {pin[:28]:28} {before:6.1f} {after:6.1f}   {slew_before:5.1f} {slew_after:5.1f}")
    nets = list(dict.fromkeys(net for (net, _), _ in ranked[:15]))
    print("nets: " + " ".join(nets))
    print("path nets: " + " ".join(sorted({net for net, _ in arcs})))


def main():
    args = sys.argv[1:]
    if len(args) >= 3 and args[0] == "ends":
        ends(args[1], args[2], float(args[3]) if len(args) > 3 else 0.0)
    elif len(args) >= 2 and args[0] == "through":
        through(args[1], float(args[2]) if len(args) > 2 else 0.0)
    elif len(args) == 3 and args[0] == "paths":
        paths(args[1], args[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
