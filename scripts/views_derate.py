"""Late and early Liberty models from write_timing_model's model and the flat block's arcs.

Usage: views_derate.py MODEL ARCS SDC LATE EARLY
"""
import csv
import re
import sys


def read_arcs(path):
    arcs = {}
    with open(path) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            for column in ("nominal", "derated"):
                arcs[row["port"], row["side"], row["edge"], column] = (
                    float(row[column]) if row[column] else None)
    return arcs


def global_derates(path):
    derates = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
        if match:
            derates[match[1]] = float(match[2])
    if set(derates) != {"early", "late"}:
        sys.exit(f"views_derate: no global early and late cell derate in {path}")
    return derates


def figure(arcs, port, side, edge, column):
    value = arcs.get((port, side, edge, column))
    if value is None:
        sys.exit(f"views_derate: the flat block has no {column} {side} {edge} arc at {port}")
    return value


def derive(model, arcs, derates, view):
    """Rewrite every table of the model for the late or the early view."""
    factor = derates[view]
    output = []
    port = timing_type = table = None
    changed = 0
    for line in model.splitlines():
        if match := re.match(r'\s*library \((\w+)\) \{', line):
            line = line.replace(match[1], f"{match[1]}_{view}")
        elif match := re.match(r'\s*pin\("([^"]+)"\) \{', line):
            port, timing_type = match[1], None
        elif match := re.match(r"\s*timing_type : (\w+);", line):
            timing_type = match[1]
        elif match := re.match(r"\s*(\w+)\((\w+)\) \{", line):
            table = match[1]
        elif match := re.match(r'(\s*)values\("([^"]*)"\);', line):
            values = [float(value) for value in match[2].split(",")]
            edge = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
            if timing_type in ("setup_rising", "hold_rising"):
                # a check moves by what the derates add on the flat block
                side = "max" if timing_type == "setup_rising" else "min"
                shift = (figure(arcs, port, side, edge, "derated")
                         - figure(arcs, port, side, edge, "nominal"))
                values = [value + shift for value in values]
            elif timing_type == "rising_edge" and table.startswith("cell_"):
                # The table comes from the latest path. Its load slope takes
                # the derate of the output stage, and its value at the flat
                # block's load is the latest or earliest derated arc.
                side = "max" if view == "late" else "min"
                target = figure(arcs, port, side, edge, "derated")
                latest = figure(arcs, port, "max", edge, "nominal")
                values = [factor * value + target - factor * latest for value in values]
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                scale = derates["early" if timing_type.startswith("min") else "late"]
                values = [scale * value for value in values]
            elif timing_type is not None and not table.endswith("_transition"):
                sys.exit(f"views_derate: {port} has a {timing_type} {table} table")
            else:
                output.append(line)
                continue
            changed += 1
            line = f'{match[1]}values("{",".join(f"{value:.5f}" for value in values)}");'
        output.append(line)
    return "\n".join(output) + "\n", changed


def main():
    model_path, arcs_path, sdc_path, late_path, early_path = sys.argv[1:]
    model = open(model_path).read()
    arcs = read_arcs(arcs_path)
    derates = global_derates(sdc_path)
    for view, path in (("late", late_path), ("early", early_path)):
        text, changed = derive(model, arcs, derates, view)
        open(path, "w").write(text)
        print(f"views: {path}, {changed} tables, cell derate {derates[view]}")


if __name__ == "__main__":
    main()
