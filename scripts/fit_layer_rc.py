#!/usr/bin/env python3
"""Fit per-layer wire R and C of a routed DEF to its extracted SPEF, as set_layer_rc lines."""
import argparse
import re

import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
VIAS = ['VIA12', 'VIA23', 'VIA34', 'VIA45', 'VIA56', 'VIA67']


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    nets, names = {}, {}
    net = None
    section = None
    c_unit = r_unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {'OHM': 1.0, 'KOHM': 1000.0}[unit.upper()]
            elif line.startswith('*D_NET'):
                words = line.split()
                name = names.get(words[1], words[1]).replace('\\', '')
                net = nets[name] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CONN', '*CAP')):
                section = None
            elif line.startswith('*END'):
                net = section = None
            elif section == 'res':
                words = line.split()
                if len(words) >= 4:
                    net[1] += float(words[3]) * r_unit
            elif net is None and line.startswith('*'):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    return nets


def read_def(path):
    """Routed length (um) on each layer and cut count of every net."""
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    nets = {}
    inside = False
    length = cuts = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            if line.startswith('NETS'):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                length = dict.fromkeys(LAYERS, 0.0)
                cuts = [0]
                nets[text.split()[1].replace('\\', '')] = (length, cuts)
                continue
            match = re.match(r'(?:\+ ROUTED|NEW)\s+(M\d)\s+(.*)', text)
            if not match:
                continue
            layer, rest = match.groups()
            x0 = y0 = None
            for x, y in point.findall(rest):
                x = x0 if x == '*' else int(x)
                y = y0 if y == '*' else int(y)
                if x0 is not None and layer in length:
                    length[layer] += (abs(x - x0) + abs(y - y0)) / scale
                x0, y0 = x, y
            via = re.search(r'\)\s*(VIA\w+)', rest)
            if via and via.group(1) in VIAS:
                cuts[0] += 1
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('spef', help='extraction with cut resistance')
    parser.add_argument('spef_without_vias', help='the same extraction with every cut layer at 0 ohm, so that resistance is fitted to wires alone')
    parser.add_argument('--min-length', type=float, default=1.0)
    parser.add_argument('--long', type=float, default=50.0, help='nets of at least this many um get residuals of their own')
    args = parser.parse_args()

    routes = read_def(args.def_file)
    full = read_spef(args.spef)
    wires_only = read_spef(args.spef_without_vias)

    lengths, caps, resistances, via_ohms, cut_counts = [], [], [], [], []
    for name, (length, cuts) in routes.items():
        if name.startswith('clknet') or name not in full or name not in wires_only:
            continue
        row = [length[layer] for layer in LAYERS]
        if sum(row) < args.min_length:
            continue
        lengths.append(row)
        caps.append(full[name][0])
        resistances.append(wires_only[name][1])
        via_ohms.append(full[name][1] - wires_only[name][1])
        cut_counts.append(cuts[0])
    lengths = np.array(lengths)

    # cut count and a constant take up via and pin-stub capacitance
    design = np.hstack([lengths, np.array(cut_counts)[:, None], np.ones((len(lengths), 1))])
    cap_fit = np.linalg.lstsq(design, np.array(caps), rcond=None)[0]
    res_fit = np.linalg.lstsq(lengths, np.array(resistances), rcond=None)[0]

    print(f'# {len(lengths)} signal nets of at least {args.min_length} um; '
          f'{sum(via_ohms) / sum(cut_counts):.2f} ohm per cut on average')
    long = lengths.sum(axis=1) >= args.long
    for label, quantity, fitted, measured in (
            ('C', 'total', design @ cap_fit, np.array(caps)),
            ('R', 'wire', lengths @ res_fit, np.array(resistances))):
        for name, chosen in (('all', np.ones(len(long), bool)), (f'{args.long:g} um or more', long)):
            error = fitted[chosen] / measured[chosen] - 1
            print(f'# {quantity} {label} per net, {name} ({chosen.sum()}): relative error median {np.median(error):+.1%}, '
                  f'|error| median {np.median(abs(error)):.1%}, 90th percentile {np.percentile(abs(error), 90):.1%}')
    for index, layer in enumerate(LAYERS):
        print(f'set_layer_rc -layer {layer} -resistance {res_fit[index] / 1000:.3E} '
              f'-capacitance {cap_fit[index]:.3E}')


if __name__ == '__main__':
    main()
