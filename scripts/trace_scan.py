"""Scan chains traced through a gate-level netlist and held to the stitch record.

Usage: trace_scan.py NETLIST CHAINS [PLUSARGS]
"""

import re
import sys

CHAIN_COUNT = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    """A name as the database writes it: no escape, no backslashes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})}, assigns as {lhs: rhs}."""
    with open(path) as handle:
        words = tokens(handle.read())
    instances = {}
    assigns = {}
    index = 0
    count = len(words)

    def net_at(position):
        # a name, an escaped name or a constant, with an optional bit select
        name = words[position]
        position += 1
        if position + 2 < count and words[position] == "[" and words[position + 2] == "]":
            name += "[" + words[position + 1] + "]"
            position += 3
        return plain(name), position

    while index < count:
        word = words[index]
        if word in ("module", "input", "output", "inout", "wire", "endmodule"):
            while index < count and words[index] != ";" and word != "endmodule":
                index += 1
            index += 1
            continue
        if word == "assign":
            left, index = net_at(index + 1)
            if words[index] != "=":
                raise SystemExit(f"FAIL trace: cannot read the assign to {left}")
            right, index = net_at(index + 1)
            assigns[left] = right
            while words[index] != ";":
                index += 1
            index += 1
            continue

        # CELL NAME ( .PIN(NET) , .PIN({NET, NET}) ... ) ;
        cell = word
        name = plain(words[index + 1])
        if words[index + 2] != "(":
            raise SystemExit(f"FAIL trace: cannot read the statement at {cell} {name}")
        index += 3
        pins = {}
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise SystemExit(f"FAIL trace: cannot read the pins of {name}")
            pin = words[index + 1]
            index += 3
            nets = []
            while words[index] != ")":
                if words[index] in ("{", "}", ","):
                    index += 1
                    continue
                net, index = net_at(index)
                nets.append(net)
            pins[pin] = nets
            index += 1
        if words[index + 1] != ";":
            raise SystemExit(f"FAIL trace: no semicolon after {name}")
        index += 2
        instances[name] = (cell, pins)
    return instances, assigns


def read_record(path):
    """Stitch record as {chain: [(instance, cell, parity)]} in position order."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"FAIL trace: {path} line {number} does not have six fields")
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise SystemExit(f"FAIL trace: {path} line {number} is out of order")
            entries.append((plain(fields[2]), fields[3], int(fields[5])))
    return chains


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_latch(cell):
    return re.match(r"D[HL]Lx", cell) is not None


def passes_through(cell):
    return re.match(r"(BUF|HB[0-9]|INV|CKINV)", cell) is not None


def inverts(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: trace_scan.py NETLIST CHAINS [PLUSARGS]")
    netlist, record_path = sys.argv[1], sys.argv[2]
    instances, assigns = read_netlist(netlist)
    record = read_record(record_path)

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns.items():
        loads.setdefault(right, []).append((left, "="))

    scan_outs = {f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)}

    def scan_loads(start):
        """Scan inputs, latch inputs and scan_out ports behind a net: [(element, inversions, cells between)]."""
        found = []
        queue = [(start, 0, 0)]
        seen = set()
        while queue:
            net, inversions, between = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append((net, inversions, between))
            for name, pin in loads.get(net, []):
                if pin == "=":
                    queue.append((name, inversions, between))
                    continue
                cell = instances[name][0]
                if is_scan_flop(cell) and pin == "SI":
                    found.append((name, inversions, between))
                elif is_latch(cell) and pin == "D":
                    found.append((name, inversions, between))
                elif passes_through(cell) and pin == "A":
                    for output in instances[name][1].get("Y", []):
                        queue.append((output, inversions + inverts(cell), between + 1))
        return found

    # ASAP7's SDFH has only QN, so every flop inverts, and a lockup latch
    # passes its bit on through Q.
    flops = [name for name, (cell, _) in instances.items() if is_scan_flop(cell)]
    latches = [name for name, (cell, _) in instances.items() if is_latch(cell)]
    chains_of = dict.fromkeys(flops, 0)
    failed = 0
    traced = {}

    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        elements = []
        parity = 0
        error = ""
        on_chain = set()
        buffers = 0
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                error = f"{'forks' if found else 'stops'} at net {net}"
                break
            element, inversions, between = found[0]
            parity = (parity + inversions) % 2
            buffers += between
            if element in scan_outs:
                if element != f"scan_out[{chain}]":
                    error = f"ends at {element}"
                break
            if element in on_chain:
                error = f"loops at {element}"
                break
            on_chain.add(element)
            cell, pins = instances[element]
            if is_latch(cell):
                output = pins.get("Q", [])
            else:
                chains_of[element] += 1
                parity ^= 1
                output = pins.get("QN", [])
            elements.append((element, cell, parity))
            if len(output) != 1:
                error = f"{element} drives nothing"
                break
            net = output[0]

        length = sum(1 for _, cell, _ in elements if is_scan_flop(cell))
        lockups = len(elements) - length
        if error:
            failed += 1
            print(f"FAIL trace chain {chain}: {error} after {length} flops")
            continue
        traced[chain] = (length, parity)

        # the same elements in the same order as the stitch record
        stitched = record.get(chain, [])
        stitched_length = sum(1 for _, cell, _ in stitched if is_scan_flop(cell))
        stitched_parity = stitched[-1][2] if stitched else 0
        difference = ""
        if (length, lockups, parity) != (stitched_length, len(stitched) - stitched_length, stitched_parity):
            difference = (f"{length} flops, {lockups} lockups, parity {parity} in the netlist, "
                          f"{stitched_length}, {len(stitched) - stitched_length}, {stitched_parity} stitched")
        else:
            for position, (traced_entry, stitched_entry) in enumerate(zip(elements, stitched)):
                if traced_entry[0] != stitched_entry[0]:
                    difference = (f"position {position} is {traced_entry[0]} in the netlist, "
                                  f"{stitched_entry[0]} stitched")
                    break
        if difference:
            failed += 1
            print(f"FAIL trace chain {chain}: {difference}")
        else:
            print(f"PASS trace chain {chain}: {length} flops, {lockups} lockups, parity {parity}, "
                  f"{buffers} buffers and inverters between, as stitched")

    off = [name for name in flops if chains_of[name] == 0]
    twice = [name for name in flops if chains_of[name] > 1]
    if flops and not off and not twice:
        print(f"PASS trace coverage: {len(flops)} scan flops, each on exactly one chain")
    else:
        failed += 1
        print(f"FAIL trace coverage: {len(flops)} scan flops, {len(off)} on no chain {' '.join(off[:3])}, "
              f"{len(twice)} on more than one")

    stitched_names = {entry[0] for entries in record.values() for entry in entries}
    on_chains = sum(1 for name in latches if name in stitched_names)
    print(f"INFO trace: {len(latches)} latches in the netlist, {on_chains} of them in the stitch record")

    # The shift bench takes the traced length and parity of a whole chain, and
    # the record's for a chain that does not trace, so that it still judges it.
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            for chain in range(CHAIN_COUNT):
                if chain in traced:
                    length, parity = traced[chain]
                elif record.get(chain):
                    length = sum(1 for _, cell, _ in record[chain] if is_scan_flop(cell))
                    parity = record[chain][-1][2]
                else:
                    continue
                handle.write(f"+length{chain}={length} +parity{chain}={parity}\n")

    if failed:
        print(f"TRACE FAIL: {failed} checks failed")
        sys.exit(1)
    print(f"TRACE PASS: {CHAIN_COUNT} chains as stitched")


if __name__ == "__main__":
    main()
