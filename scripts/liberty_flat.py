#!/usr/bin/env python3
import re
import sys

# Each register is allowed BASE_PS either way, and more on the side that
# the model's lumped loads move it. An input's launching register drives the
# model's whole pin capacitance C (fF), so it is late by up to
# PIN_CAP_PS_PER_FF * C: pessimistic for setup, optimistic for hold. Each
# output's clock-to-output carries the block's OCV at a heavier load than
# this top's, which makes it pessimistic by up to output_load_ps.
CHECKS = {
    "ss": {"kind": "setup", "index": 0, "input_side": "pessimistic", "output_load_ps": 1.5},
    "ff": {"kind": "hold", "index": 1, "input_side": "optimistic", "output_load_ps": 0.6},
}
BASE_PS = 1.0
PIN_CAP_PS_PER_FF = 0.3


def read_table(path):
    rows = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL liberty flat: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6 or fields[2] not in ("in", "out"):
            sys.exit(f"FAIL liberty flat: {path} line {number} not understood: '{line}'")
        try:
            values = [None if value == "none" else float(value) for value in fields[3:]]
        except ValueError:
            sys.exit(f"FAIL liberty flat: {path} line {number} not understood: '{line}'")
        rows[fields[0]] = (fields[1], fields[2], values)
    if not rows:
        sys.exit(f"FAIL liberty flat: {path} is empty")
    return rows


# Pin capacitance of every input of the model
def read_capacitance(path):
    capacitance = {}
    pin = None
    direction = None
    try:
        with open(path) as library:
            for line in library:
                match = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*{', line)
                if match:
                    pin = match.group(2) if match.group(1) == "pin" else None
                    direction = None
                match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
                if match:
                    direction = match.group(1)
                match = re.match(r"\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", line)
                if match and pin is not None and direction == "input":
                    capacitance[pin] = float(match.group(1))
    except OSError as error:
        sys.exit(f"FAIL liberty flat: cannot read {path}: {error}")
    if not capacitance:
        sys.exit(f"FAIL liberty flat: no input pin capacitance in {path}")
    return capacitance


def read_bits(path):
    bits = {}
    try:
        with open(path) as registers:
            for number, line in enumerate(registers, 1):
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"FAIL liberty flat: {path} line {number} not understood: '{line.rstrip()}'")
                bits[fields[0]] = fields[2]
    except OSError as error:
        sys.exit(f"FAIL liberty flat: cannot read {path}: {error}")
    return bits


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in CHECKS:
        sys.exit("usage: liberty_flat.py ss|ff MODEL_TABLE FLAT_TABLE MODEL_LIB REGISTERS")
    corner, model_path, flat_path, library_path, registers_path = sys.argv[1:]
    check = CHECKS[corner]
    model = read_table(model_path)
    flat = read_table(flat_path)
    capacitance = read_capacitance(library_path)
    bits = read_bits(registers_path)
    label = f"liberty flat {corner} {check['kind']}"

    failures = []
    if set(model) != set(flat):
        for register in sorted(set(model) ^ set(flat)):
            failures.append(f"{register} is in one run only")

    # PER REGISTER
    # Difference is model slack minus flat slack, so positive is optimistic
    groups = {}
    nearest = None
    for register in sorted(set(model) & set(flat), key=list(model).index):
        group, side, model_values = model[register]
        model_slack = model_values[check["index"]]
        flat_slack = flat[register][2][check["index"]]
        entry = groups.setdefault(group, {"side": side, "count": 0, "untimed": 0, "differences": []})
        entry["count"] += 1
        if model_slack is None and flat_slack is None:
            entry["untimed"] += 1
            continue
        if model_slack is None or flat_slack is None:
            failures.append(f"{register} ({group}) {check['kind']} slack model {model_slack} flat {flat_slack}, "
                            "timed in one run only")
            continue
        difference = model_slack - flat_slack
        entry["differences"].append(difference)
        bounds = {"optimistic": BASE_PS, "pessimistic": BASE_PS}
        if side == "in":
            if bits.get(register) not in capacitance:
                failures.append(f"{register} ({group}) has no pin capacitance in {library_path}")
                continue
            bounds[check["input_side"]] += PIN_CAP_PS_PER_FF * capacitance[bits[register]]
        else:
            bounds["pessimistic"] += check["output_load_ps"]
        optimistic_bound, pessimistic_bound = bounds["optimistic"], bounds["pessimistic"]
        share = difference / optimistic_bound if difference >= 0 else -difference / pessimistic_bound
        if nearest is None or share > nearest[0]:
            nearest = (share, register, difference, optimistic_bound if difference >= 0 else -pessimistic_bound)
        if difference > optimistic_bound:
            failures.append(f"{register} ({group}) {check['kind']} slack model {model_slack:.2f} flat {flat_slack:.2f}, "
                            f"optimistic by {difference:.2f} ps, bound {optimistic_bound:.2f} ps")
        elif -difference > pessimistic_bound:
            failures.append(f"{register} ({group}) {check['kind']} slack model {model_slack:.2f} flat {flat_slack:.2f}, "
                            f"pessimistic by {-difference:.2f} ps, bound {pessimistic_bound:.2f} ps")

    # TABLE
    print(f"{corner.upper()} {check['kind']} slack, model minus flat (ps), positive when the model is optimistic")
    print(f"{'group':<12} {'side':<4} {'regs':>4} {'untimed':>7} {'optimistic':>10} {'pessimistic':>11} {'mean':>7}  sign")
    for group, entry in groups.items():
        differences = entry["differences"]
        if differences:
            optimistic = max(0.0, max(differences))
            pessimistic = max(0.0, -min(differences))
            mean = sum(differences) / len(differences)
            if max(abs(value) for value in differences) < 0.005:
                sign = "equal"
            elif min(differences) >= 0:
                sign = "optimistic"
            elif max(differences) <= 0:
                sign = "pessimistic"
            else:
                sign = "mixed"
            figures = f"{optimistic:>10.2f} {pessimistic:>11.2f} {mean:>7.2f}  {sign}"
        else:
            figures = f"{'-':>10} {'-':>11} {'-':>7}  untimed"
        print(f"{group:<12} {entry['side']:<4} {entry['count']:>4} {entry['untimed']:>7} {figures}")

    if nearest:
        print(f"nearest its bound: {nearest[1]} {nearest[2]:+.2f} ps against {nearest[3]:+.2f} ps")
    for failure in failures:
        print(f"FAIL {label}: {failure}")
    timed = sum(len(entry["differences"]) for entry in groups.values())
    if failures or timed == 0:
        print(f"FAIL {label}: {len(failures)} of {len(model)} registers outside the bounds")
        sys.exit(1)
    print(f"PASS {label}: {timed} registers within the bounds, {len(model) - timed} untimed in both runs")


main()
