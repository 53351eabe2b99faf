#!/usr/bin/env python3
"""Put the routed block's derated port timing into its Liberty model."""
import re
import sys

TEMPLATE = "input_slew_constraint"
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def read_table(path):
    figures = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path} line {number}: cannot read '{line.rstrip()}'")
            figures[(fields[0], fields[1])] = float(fields[2])
    return figures


# Input figures by pin, check, edge and slew
def input_tables(block, path):
    tables = {}
    for (pin, kind), value in block.items():
        match = re.fullmatch(r"(setup|hold)_(rise|fall)@([\d.]+)", kind)
        if match:
            check, edge, slew = match.groups()
            tables.setdefault(pin, {}).setdefault((check, edge), {})[float(slew)] = value
    slews = None
    for pin, curves in tables.items():
        for key in [(check, edge) for check in ("setup", "hold") for edge in ("rise", "fall")]:
            found = sorted(curves.get(key, {}))
            if slews is None:
                slews = found
            if found != slews or len(found) < 2:
                sys.exit(f"{path}: {pin} {key[0]}_{key[1]} at slews {found}, not {slews}")
    return tables, slews or []


def main():
    if len(sys.argv) != 6 or sys.argv[4] not in ("late", "early"):
        sys.exit("usage: liberty_ocv.py NOMINAL_LIB BLOCK_TABLE MODEL_TABLE late|early OUT_LIB")
    nominal, block_path, model_path, side, out_path = sys.argv[1:]
    block = read_table(block_path)
    model = read_table(model_path)
    inputs, slews = input_tables(block, block_path)
    outputs = {pin for (pin, kind) in block if re.fullmatch(side + r"_(rise|fall)(@[\d.]+fF)?", kind)}
    index = ", ".join(f"{slew:g}" for slew in slews)

    pin = None
    timing_type = None
    table_name = None
    loads = None
    template_written = False
    changed = {}
    lines = []
    with open(nominal) as source:
        for line in source:
            # Slew template with the library's own, ahead of the first bus type or cell
            if not template_written and re.match(r"\s*(type|cell)\s*\(", line):
                lines += [f"  lu_table_template({TEMPLATE}) {{\n",
                          "    variable_1 : constrained_pin_transition;\n",
                          f'    index_1("{index}");\n', "  }\n"]
                template_written = True

            match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
            if match:
                pin = match.group(1)
                timing_type = None
            match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
            if match:
                timing_type = match.group(1)
            known = pin in inputs or pin in outputs
            constraint = known and timing_type in CHECKS and pin in inputs

            match = re.match(r'(\s*)(\w+)\((\w+)\)(\s*{\s*)$', line)
            if match:
                table_name = match.group(2)
                loads = None
                if constraint and table_name in ("rise_constraint", "fall_constraint"):
                    line = f"{match.group(1)}{table_name}({TEMPLATE}){match.group(4)}"
            match = re.match(r'\s*index_1\("([^"]*)"\);', line)
            if match and table_name in ("cell_rise", "cell_fall"):
                loads = [float(value) for value in match.group(1).split(",")]
            if constraint and table_name in ("rise_constraint", "fall_constraint") and re.match(r"\s*index_\d\(", line):
                continue

            match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
            if match and known:
                values = [float(value) for value in match.group(2).split(",")]
                new = None
                edge = EDGES.get(table_name)
                if constraint and table_name in ("rise_constraint", "fall_constraint"):
                    curve = inputs[pin][(CHECKS[timing_type], edge)]
                    new = [curve[slew] for slew in slews]
                    indent = re.match(r"\s*", line).group(0)
                    lines.append(f'{indent}index_1("{index}");\n')
                elif timing_type == "rising_edge" and table_name in ("cell_rise", "cell_fall") and pin in outputs:
                    # Each point takes the block's figure at its own load
                    if loads is None or len(loads) != len(values):
                        sys.exit(f"{nominal}: {pin} {table_name} has no load index for its values")
                    new = []
                    for load, value in zip(loads, values):
                        kind = f"{side}_{edge}@{load:g}fF"
                        if (pin, kind) not in block or (pin, kind) not in model:
                            sys.exit(f"{nominal}: no {kind} figure for {pin}")
                        new.append(value + block[(pin, kind)] - model[(pin, kind)])
                elif timing_type not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                    sys.exit(f"{nominal}: pin {pin} has an arc of type {timing_type}")
                if new is not None:
                    line = match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(3)
                    changed.setdefault(pin, set()).add((timing_type, table_name))
            lines.append(line)

    # Every figure of the block's table must have found its arc
    for name in inputs:
        for timing_type in CHECKS:
            for table_name in ("rise_constraint", "fall_constraint"):
                if (timing_type, table_name) not in changed.get(name, set()):
                    sys.exit(f"{nominal}: no {table_name} of a {timing_type} arc for {name}")
    for name in outputs:
        for table_name in ("cell_rise", "cell_fall"):
            if ("rising_edge", table_name) not in changed.get(name, set()):
                sys.exit(f"{nominal}: no {table_name} of a rising_edge arc for {name}")
    if inputs and not template_written:
        sys.exit(f"{nominal}: no cell group to put the slew template ahead of")

    with open(out_path, "w") as out:
        out.writelines(lines)
    print(f"{out_path}: {len(changed)} pins carry the derated {side} timing of the block, "
          f"input checks at {index} ps of slew")


main()
