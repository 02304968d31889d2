#!/usr/bin/env python3
"""Effective resistance of each cut layer in the global-route estimate, as
set_layer_rc -via lines. The detailed router puts more cuts on a net than the
global route counts, so each via of the estimate is given the resistance that
makes its driver-to-load resistance match the routed extraction. The fit runs
over the load pins of the routed paths near failing and the slowest load of
every long net.

Usage: fit_via_rc.py MARKED.spef ROUTED.spef ROUTED.def ROUTED_PATHS.json [--before GRT.spef]

MARKED.spef is the estimate of scripts/fit_layer_rc.tcl (FIT_STAGE=grt), in
which every cut layer carries its own power of two in Mohm. ROUTED_PATHS.json
is a path report of scripts/gap_trace.tcl on the routed database. The
estimate joins some vias to the wire from a pin into its gcell in one
resistor, which is read as that wire and those cuts. A resistor whose value is
no sum of a wire and cuts of the eight cut layers, or a load that either file
lacks, stops the script with an error. A net whose estimate is not a tree is left
out and counted.
"""
import argparse
import collections
import sys

import numpy as np

from fit_layer_rc import read_def
from gap_trace import reports
from net_rc import elmore, parse

CUTS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6', 'V7', 'V8']
SETRC = [17.2, 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3]
MARK = 1e6


def fail(text):
    sys.exit(f'fit_via_rc: {text}')


def decode(net, name):
    """Wire ohms and cut layers crossed of every resistor of a marked net.
    A resistor may hold a wire and cuts together (a pin's wire into its gcell
    and the vias up from it). The estimate gives some vias twice between the
    same two nodes, which the timer takes in parallel, so they are merged into
    one resistor here with half the cuts and the wires in parallel."""
    pairs = collections.defaultdict(list)
    for a, b, ohms in net['R']:
        weight = int(round(ohms / MARK))
        wire = ohms - weight * MARK
        if weight >= 1 << len(CUTS) or weight < 0 or wire < -1.0:
            fail(f'{name}: resistor {a} {b} of {ohms:.1f} ohm is neither a wire nor marked cuts')
        pairs[(a, b) if a < b else (b, a)].append((wire, weight))
    resistors = []
    for (a, b), found in pairs.items():
        weights = set(weight for wire, weight in found)
        if len(weights) > 1:
            fail(f'{name}: resistors in parallel between {a} and {b} differ')
        weight = weights.pop()
        wire = 1.0 / sum(1.0 / w if w > 0 else float('inf') for w, _ in found)
        cuts = np.array([(weight >> bit) & 1 for bit in range(len(CUTS))]) / len(found)
        resistors.append((a, b, wire, cuts))
    return resistors


def merged(net):
    """The net with resistors in parallel between the same two nodes combined."""
    pairs = collections.defaultdict(float)
    for a, b, ohms in net['R']:
        pairs[(a, b) if a < b else (b, a)] += 1.0 / ohms if ohms > 0 else float('inf')
    return dict(net, R=[(a, b, 1.0 / conductance) for (a, b), conductance in pairs.items()])


def driver_of(net, name):
    drivers = [n for kind, n, d in net['conn'] if (kind, d) in (('*I', 'O'), ('*P', 'I'))]
    if len(drivers) != 1:
        fail(f'{name}: {len(drivers)} drivers')
    return drivers[0]


def compose(net, name):
    """Wire ohms and cut count by layer from the driver to every node."""
    resistors = decode(net, name)
    graph = collections.defaultdict(list)
    for a, b, wire, cuts in resistors:
        graph[a].append((b, wire, cuts))
        graph[b].append((a, wire, cuts))
    driver = driver_of(net, name)
    reached = {driver: (0.0, np.zeros(len(CUTS)))}
    stack = [driver]
    while stack:
        node = stack.pop()
        wire, cuts = reached[node]
        for other, step, crossed in graph[node]:
            if other not in reached:
                reached[other] = (wire + step, cuts + crossed)
                stack.append(other)
    if len(resistors) != len(reached) - 1:
        return None
    return reached


def with_vias(net, name, ohms):
    """The marked net with every cut at its fitted resistance."""
    values = [(a, b, wire + float(np.dot(cuts, ohms))) for a, b, wire, cuts in decode(net, name)]
    return dict(net, R=values)


def bounded_fit(design, target, lower):
    """Least squares with each value at or above its lower bound."""
    fixed = np.zeros(design.shape[1], bool)
    while True:
        free = ~fixed
        values = lower.copy()
        rest = target - design[:, fixed] @ lower[fixed]
        values[free] = np.linalg.lstsq(design[:, free], rest, rcond=None)[0]
        below = free & (values < lower)
        if not below.any():
            return values
        fixed |= below


def spread(label, errors):
    errors = np.array(errors)
    print(f'# {label} ({len(errors)}): relative error median {np.median(errors):+.1%}, '
          f'|error| median {np.median(abs(errors)):.1%}, 90th percentile {np.percentile(abs(errors), 90):.1%}')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('marked')
    parser.add_argument('routed')
    parser.add_argument('def_file')
    parser.add_argument('paths')
    parser.add_argument('--before', help='the estimate as the stage had it, for residuals before the fit')
    parser.add_argument('--long', type=float, default=50.0, help='routed um from which a net counts as long')
    args = parser.parse_args()

    lengths = {name: sum(length.values()) for name, (length, cuts) in read_def(args.def_file).items()}
    marked = parse(args.marked, None)
    routed = parse(args.routed, None)
    before = parse(args.before, None) if args.before else {}

    # the load pins of the routed paths
    loads = collections.defaultdict(set)
    for report in reports(args.paths):
        for check in report:
            for point in check['source_path'][1:]:
                if 'capacitance' not in point and point.get('net'):
                    instance, _, pin = point['pin'].rpartition('/')
                    loads[point['net']].add(f'{instance}:{pin}' if instance else pin)
    on_paths = set(loads)

    # every signal net of both files with a driver and a load
    routed_loads, skipped = {}, 0
    for name, net in routed.items():
        if name.startswith('clknet') or name not in marked:
            continue
        kinds = [(kind, d) for kind, n, d in net['conn']]
        if sum(k in (('*I', 'O'), ('*P', 'I')) for k in kinds) != 1 or not any(k in (('*I', 'I'), ('*P', 'O')) for k in kinds):
            skipped += 1
            continue
        routed_loads[name] = elmore(merged(net), name)
    missing = on_paths - set(routed_loads)
    if missing:
        fail(f'{len(missing)} nets of the paths missing from the files, first {sorted(missing)[0]}')

    # the slowest load of each net, and every path load
    rows = []
    for name, found in routed_loads.items():
        slowest = max(found, key=lambda n: found[n][1])
        chosen = loads[name] | {slowest}
        for load in chosen:
            if load not in found:
                fail(f'{name}: load {load} not in the routed file')
            rows.append((name, load, load == slowest))
    paths = compose_all(marked, {name for name, _, _ in rows})
    loops = {name for name, reached in paths.items() if reached is None}

    table = []
    for name, load, slowest in rows:
        if name in loops:
            continue
        if load not in paths[name]:
            fail(f'{name}: load {load} not reached in the estimate')
        wire, cuts = paths[name][load]
        length = lengths.get(name, 0.0)
        fitted = name in on_paths and load in loads[name] or slowest and length >= args.long
        table.append((name, load, slowest, length, fitted, wire, cuts, routed_loads[name][load][0]))

    used = [row for row in table if row[4]]
    design = np.array([row[6] for row in used])
    target = np.array([row[7] - row[5] for row in used])
    counted = design.sum(axis=0) > 0
    ohms = np.array(SETRC)
    ohms[counted] = bounded_fit(design[:, counted], target, np.array(SETRC)[counted])

    print(f'# {len(used)} loads fitted: {sum(1 for r in used if r[0] in on_paths and r[1] in loads[r[0]])} on '
          f'{len(on_paths)} nets of the routed paths, and the slowest load of the {sum(1 for r in used if r[2] and r[3] >= args.long)} '
          f'nets of {args.long:g} um or more; {skipped} nets without a driver and a load, and {len(loops)} '
          f'({len(loops & on_paths)} on the paths) whose estimate is not a tree, left out')
    print('# cuts of the estimate on the fitted loads: '
          + ', '.join(f'{cut} {count:.0f}' for cut, count in zip(CUTS, design.sum(axis=0)) if count))
    for cut, value, count in zip(CUTS, ohms, counted):
        if count:
            print(f'set_layer_rc -via {cut} -resistance {value / 1000:.3E}')

    # residuals: driver-to-load resistance, net capacitance, Elmore delay
    def estimate(row):
        return row[5] + float(np.dot(row[6], ohms))

    groups = (('fitted loads', used),
              ('slowest load of every net', [r for r in table if r[2]]),
              (f'slowest load, nets of {args.long:g} um or more', [r for r in table if r[2] and r[3] >= args.long]))
    for label, chosen in groups:
        spread(f'R after, {label}', [estimate(r) / r[7] - 1 for r in chosen if r[7] > 0])
        if before:
            old = {}
            for r in chosen:
                if r[0] not in old:
                    old[r[0]] = elmore(merged(before[r[0]]), r[0])
            spread(f'R before, {label}', [old[r[0]][r[1]][0] / r[7] - 1 for r in chosen if r[7] > 0])
        nets = {r[0] for r in chosen}
        spread(f'C after, {label}', [marked[n]['C'] / routed[n]['C'] - 1 for n in nets if routed[n]['C'] > 0])
        if before:
            spread(f'C before, {label}', [before[n]['C'] / routed[n]['C'] - 1 for n in nets if routed[n]['C'] > 0])

    delays = collections.defaultdict(float)
    cache = {}
    for name, load, *_ in used:
        if name not in cache:
            cache[name] = elmore(with_vias(marked[name], name, ohms), name), elmore(merged(before[name]), name) if before else {}
        delays['routed'] += routed_loads[name][load][1]
        delays['after'] += cache[name][0][load][1]
        delays['before'] += cache[name][1][load][1] if before else 0.0
    print(f"# Elmore delay summed over the fitted loads (ps): routed {delays['routed']:.0f}, "
          f"estimate after {delays['after']:.0f}" + (f", before {delays['before']:.0f}" if before else ''))


def compose_all(marked, names):
    return {name: compose(marked[name], name) for name in names}


if __name__ == '__main__':
    main()
