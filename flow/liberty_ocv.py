#!/usr/bin/env python3
"""Put the routed block's derated port timing into its Liberty model."""
import re
import sys


def read_table(path):
    figures = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path} line {number}: cannot read '{line.rstrip()}'")
            figures[(fields[0], fields[1])] = float(fields[2])
    return figures


def main():
    if len(sys.argv) != 6 or sys.argv[4] not in ("late", "early"):
        sys.exit("usage: liberty_ocv.py NOMINAL_LIB BLOCK_TABLE MODEL_TABLE late|early OUT_LIB")
    nominal, block_path, model_path, side, out_path = sys.argv[1:]
    block = read_table(block_path)
    model = read_table(model_path)

    pin = None
    timing_type = None
    table_name = None
    changed = {}
    lines = []
    with open(nominal) as source:
        for line in source:
            match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
            if match:
                pin = match.group(1)
                timing_type = None
            match = re.match(r'\s*timing_type\s*:\s*(\w+)\s*;', line)
            if match:
                timing_type = match.group(1)
            match = re.match(r'\s*(\w+)\(\w+\)\s*{', line)
            if match:
                table_name = match.group(1)

            match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
            known = pin is not None and ((pin, "setup") in block or (pin, side) in block)
            if match and known:
                values = [float(value) for value in match.group(2).split(",")]
                new = None
                if timing_type == "setup_rising" and (pin, "setup") in block:
                    new = [block[(pin, "setup")]] * len(values)
                elif timing_type == "hold_rising" and (pin, "hold") in block:
                    new = [block[(pin, "hold")]] * len(values)
                elif timing_type == "rising_edge" and table_name in ("cell_rise", "cell_fall") and (pin, side) in block:
                    shift = block[(pin, side)] - model[(pin, side)]
                    new = [value + shift for value in values]
                elif timing_type not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                    sys.exit(f"{nominal}: pin {pin} has an arc of type {timing_type}")
                if new is not None:
                    line = match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(3)
                    changed.setdefault(pin, set()).add(timing_type)
            lines.append(line)

    # Every figure of the block's table must have found its arc
    for (name, kind) in block:
        wanted = {"setup": "setup_rising", "hold": "hold_rising", side: "rising_edge"}.get(kind)
        if wanted and wanted not in changed.get(name, set()):
            sys.exit(f"{nominal}: no {wanted} arc for {name}")

    with open(out_path, "w") as out:
        out.writelines(lines)
    print(f"{out_path}: {len(changed)} pins carry the derated {side} timing of the block")


main()
