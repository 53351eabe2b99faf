#!/usr/bin/env python3
"""Compare the Liberty models' port timing with the block's, and the LEF's pins with the plan."""
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0

# Each corner's model carries one side of the clock-to-output
SIDE = {"ss": "late", "ff": "early"}

# Edge and layer of each port by the pin plan, first match wins
PLAN = [
    (r"^(duc_.*|clk|rst_n)$", "west", "M4"),
    (r"^dac_.*$", "east", "M4"),
    (r"^(apb_.*|test_mode|scan_.*)$", "south", "M5"),
]
SUPPLY_LAYER = "M9"


def read_table(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"FAIL views: {path} line {number} not understood: '{line}'")
        figures[(fields[0], fields[1])] = float(fields[2])
    if not figures:
        raise SystemExit(f"FAIL views: {path} is empty")
    return figures


def compare(corner, block_path, model_path):
    block = read_table(block_path)
    model = read_table(model_path)
    side = SIDE[corner]
    other = "early" if side == "late" else "late"
    failures = 0
    worst = {}
    compared = 0
    slews = set()
    for (port, kind), value in sorted(block.items()):
        match = re.fullmatch(r"(setup|hold|late|early)_(rise|fall)(?:@([\d.]+)(fF)?)?", kind)
        if match is None:
            raise SystemExit(f"FAIL views: {block_path} has a figure of unknown kind '{port} {kind}'")
        check, _, slew, load = match.groups()
        if check == other:
            continue
        if slew and not load:
            slews.add(float(slew))
        compared += 1
        if (port, kind) not in model:
            print(f"FAIL liberty {corner}: {port} {kind} missing from the model")
            failures += 1
            continue
        difference = model[(port, kind)] - value
        group = re.sub(r"\[\d+\]$", "", port).rstrip("0123456789") + " " + check
        if group not in worst or abs(difference) > abs(worst[group][1]):
            worst[group] = (f"{port} {kind}", difference)
        if abs(difference) > TOLERANCE_PS:
            print(f"FAIL liberty {corner}: {port} {kind} block {value:.2f} ps, model {model[(port, kind)]:.2f} ps")
            failures += 1
    if len(slews) < 2:
        print(f"FAIL liberty {corner}: the input checks are taken at {len(slews)} input slews")
        failures += 1
    for group, (where, difference) in sorted(worst.items()):
        print(f"  {corner} {group:<16} worst {difference:+7.2f} ps at {where}")
    print(f"  {corner} {compared} figures compared, rise and fall, inputs at {len(slews)} slews "
          f"({', '.join(f'{slew:g}' for slew in sorted(slews))} ps)")

    # The side that the view does not carry, for the record
    spread = [model[key] - block[key] for key in block if key[1].startswith(other + "_") and key in model]
    if spread:
        print(f"  {corner} {other} clock-to-output is not in this view: model minus block {min(spread):+.1f} to {max(spread):+.1f} ps")
    return failures


def read_settings(path):
    values = {}
    for match in re.finditer(r"^set (m7_band_\w+) ([\d.]+)", Path(path).read_text(), re.M):
        values[match.group(1)] = float(match.group(2))
    for name in ("m7_band_offset", "m7_band_width", "m7_band_pitch"):
        if name not in values:
            raise SystemExit(f"FAIL views: {name} not in {path}")
    return values


def check_lef(lef_path, netlist_path, settings_path):
    text = Path(lef_path).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        raise SystemExit(f"FAIL views: no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    failures = 0

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", match.group(2))
        shapes = re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", match.group(2))
        rects = []
        for layer, block in shapes:
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block):
                rects.append((layer, *map(float, rect)))
        pins[match.group(1)] = (use.group(1) if use else "", rects)

    # Every port of the netlist is a pin of the abstract
    netlist = Path(netlist_path).read_text()
    ports = []
    for direction, low_high, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", netlist, re.M):
        if low_high:
            high, low = map(int, re.findall(r"\d+", low_high))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    if not ports:
        raise SystemExit(f"FAIL views: no ports in {netlist_path}")
    for port in ports:
        if port not in pins:
            print(f"FAIL lef: port {port} has no pin")
            failures += 1

    signal_count = 0
    misplaced = set()
    for name, (use, rects) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            layers = {rect[0] for rect in rects}
            if layers != {SUPPLY_LAYER}:
                print(f"FAIL lef: supply pin {name} on {sorted(layers)}, not {SUPPLY_LAYER}")
                failures += 1
            continue
        signal_count += 1
        plan = next(((edge, layer) for pattern, edge, layer in PLAN if re.match(pattern, name)), None)
        if plan is None:
            print(f"FAIL lef: pin {name} is not in the pin plan")
            failures += 1
            continue
        if not rects:
            print(f"FAIL lef: pin {name} has no shape")
            failures += 1
        for layer, x1, y1, x2, y2 in rects:
            edges = {edge for edge, touches in (("west", x1 <= 0.0), ("east", x2 >= width),
                                                 ("south", y1 <= 0.0), ("north", y2 >= height)) if touches}
            if edges != {plan[0]} or layer != plan[1]:
                print(f"FAIL lef: pin {name} on {layer} at {x1} {y1} {x2} {y2} touches {sorted(edges) or 'no edge'}, plan {plan[0]} on {plan[1]}")
                failures += 1
                misplaced.add(name)
    supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    if sorted({pins[name][0] for name in supplies}) != ["GROUND", "POWER"]:
        print(f"FAIL lef: supply pins {supplies} lack a power or a ground pin")
        failures += 1

    # M7 keep-out bands stay free of the block's own shapes
    bands = read_settings(settings_path)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    blocked = 0
    if obstruction:
        for layer, block in re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", obstruction.group(1)):
            if layer != "M7":
                continue
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block):
                x1, _, x2, _ = map(float, rect)
                left = bands["m7_band_offset"]
                while left + bands["m7_band_width"] <= width:
                    if x1 < left + bands["m7_band_width"] and x2 > left:
                        blocked += 1
                        if blocked <= 3:
                            print(f"FAIL lef: M7 shape {x1} to {x2} in the band at {left:.3f}")
                    left += bands["m7_band_pitch"]
    failures += blocked
    print(f"  lef {width} x {height} um, {signal_count - len(misplaced)} of {signal_count} signal pins on their planned edges and layers, "
          f"{len(supplies)} supply pins, {blocked} M7 shapes in the keep-out bands")
    return failures


def main():
    if len(sys.argv) != 8:
        raise SystemExit("usage: check_views.py BLOCK_SS MODEL_SS BLOCK_FF MODEL_FF LEF NETLIST SETTINGS")
    block_ss, model_ss, block_ff, model_ff, lef, netlist, settings = sys.argv[1:]
    failures = compare("ss", block_ss, model_ss)
    failures += compare("ff", block_ff, model_ff)
    failures += check_lef(lef, netlist, settings)
    if failures:
        print(f"FAIL views: {failures} disagreements")
        sys.exit(1)
    print(f"PASS views: Liberty within {TOLERANCE_PS} ps of the block at the ports at SS and FF, LEF pins as planned")


if __name__ == "__main__":
    main()
