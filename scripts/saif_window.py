#!/usr/bin/env python3
"""Net activity of a window, from two SAIF files of the same run that end at the window's start and end.

Verilator's SAIF counts from time 0, so each count of the window is the
later file's minus the earlier one's. The first value of every net counts as
a transition in both files and drops out. Writes one line per net of the
design (the scope punakha_iwb_tb/dut): name, transitions per ns and the
share of the window spent high.
"""

import argparse
import re
import sys

SCOPE = ("punakha_iwb_tb", "dut")
NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)(fs|ps|ns)\)$")
PER_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}

# Interface ports that must not move in an idle window
QUIET_PORTS = ["pcie_wr_valid", "pcie_wr_ready", "axi_awvalid", "axi_wvalid", "axi_bvalid", "ahb_hsel",
               "ahb_htrans[1]", "ahb_hreadyout", "rst_n", "ahb_hresetn", "trst_n", "test_mode", "scan_en"]
HEADER = ("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER", "(DESIGN", "(DATE", "(VENDOR",
          "(VERSION")
CLOCKS = {"clk": 1.176, "hclk": 2.5, "tck": 20.0}


class SaifError(Exception):
    pass


def read_saif(path):
    """Returns (duration in ns, {net: (high time in ns, transitions)}) for the design's scope."""
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise SaifError(f"cannot read {path}: {error}")
    unit = None
    duration = None
    nets = {}
    scope = []
    for number, line in enumerate(text, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        if match := TIMESCALE.match(stripped):
            unit = int(match.group(1)) * PER_NS[match.group(2)]
        elif match := DURATION.match(stripped):
            duration = int(match.group(1))
        elif stripped.startswith("(INSTANCE "):
            scope.append(stripped.split(None, 1)[1])
        elif stripped == "(NET":
            scope.append(None)
        elif stripped == ")":
            if scope:
                scope.pop()
        elif match := NET.match(line):
            if tuple(scope[:-1]) == SCOPE and scope[-1] is None:
                name = match.group(1).replace("\\", "")
                nets[name] = (int(match.group(3)), int(match.group(4)))
        elif stripped.startswith(HEADER):
            continue
        else:
            raise SaifError(f"{path}:{number}: line not understood: {line[:120]}")
    if unit is None or duration is None:
        raise SaifError(f"{path}: no TIMESCALE or DURATION")
    if not nets:
        raise SaifError(f"{path}: no net under {'/'.join(SCOPE)}")
    return duration * unit, {name: (high * unit, toggles) for name, (high, toggles) in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="SAIF that ends at the window's start")
    parser.add_argument("through", help="SAIF that ends at the window's end")
    parser.add_argument("output", help="activity file for scripts/power_window.tcl")
    parser.add_argument("--quiet", action="store_true", help="fail when an interface port moves in the window")
    parser.add_argument("--requested", help="the window asked for, FROM:TO in ns, for the messages")
    args = parser.parse_args()

    try:
        start, before = read_saif(args.before)
        end, through = read_saif(args.through)
    except SaifError as error:
        print(f"WINDOW FAIL: {error}")
        return 1
    length = end - start
    print(f"WINDOW {start:.3f} to {end:.3f} ns, {length:.3f} ns, {len(through)} nets")
    if length <= 0:
        asked = f" {args.requested} ns" if args.requested else ""
        print(f"WINDOW FAIL: empty window{asked}, the run ended at {end:.3f} ns")
        return 1
    if set(before) != set(through):
        print(f"WINDOW FAIL: the two runs trace different nets ({len(set(before) ^ set(through))} differ)")
        return 1

    window = {}
    for name, (high, toggles) in through.items():
        high_before, toggles_before = before[name]
        count = toggles - toggles_before
        if count < 0 or high < high_before - 1e-6:
            print(f"WINDOW FAIL: net {name} counts less at the end than at the start, so the runs differ")
            return 1
        window[name] = (count, (high - high_before) / length)

    failed = False
    for clock, period in CLOCKS.items():
        if clock not in window:
            print(f"WINDOW FAIL: no net {clock}")
            return 1
        edges = window[clock][0] / 2
        expected = length / period
        print(f"clock {clock}: {edges:.0f} rising edges, {expected:.0f} at {period} ns")
        if edges < 0.9 * expected - 1:
            print(f"WINDOW FAIL: {clock} is not running through the window")
            failed = True
    moved = {port: window[port][0] for port in QUIET_PORTS if port in window and window[port][0]}
    missing = [port for port in QUIET_PORTS if port not in window]
    print("interface ports that toggle in the window: " +
          (", ".join(f"{port} {count}" for port, count in moved.items()) or "none"))
    if missing:
        print(f"WINDOW FAIL: ports not traced: {' '.join(missing)}")
        failed = True
    if args.quiet and moved:
        print("WINDOW FAIL: the window is not idle")
        failed = True
    if failed:
        return 1

    with open(args.output, "w") as file:
        file.write(f"# window {start:.3f} to {end:.3f} ns, nets: name, transitions per ns, share high\n")
        for name in sorted(window):
            count, duty = window[name]
            file.write(f"{name}\t{count / length:.9g}\t{min(max(duty, 0.0), 1.0):.6f}\n")
    print(f"WINDOW PASS: {len(window)} nets written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
