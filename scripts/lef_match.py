#!/usr/bin/env python3
"""Compare the ECO'd block's LEF with release 1.2's where the chip reads it."""
import sys
from pathlib import Path

# The chip routes over the block only on M7's bands and M8 and M9, and the
# bands are judged by check_views.py. The other obstructions follow the
# block's own wires and Vt implants, which an ECO changes by design.
HELD_LAYERS = ("M8", "M9")


def parse(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    header, pins, obstructions = [], {}, {}
    macro_seen = False
    section, name, layer = None, None, None
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        if line.startswith("MACRO "):
            macro_seen = True
        if section == "pin":
            pins[name].append(line)
            if line == f"END {name}":
                section = None
        elif section == "obs":
            if line.startswith("LAYER "):
                layer = line.split()[1]
                obstructions.setdefault(layer, set())
            elif line == "END":
                section = None
            elif line.startswith("RECT ") or line.startswith("POLYGON "):
                obstructions[layer].add(" ".join(line.split()))
            else:
                raise SystemExit(f"FAIL lef match: {path} line {number} not read: {line}")
        elif line.startswith("PIN "):
            section, name = "pin", line.split()[1]
            pins[name] = []
        elif line == "OBS":
            section = "obs"
        else:
            header.append(line)
    if not macro_seen or not pins:
        raise SystemExit(f"FAIL lef match: no macro or no pins in {path}")
    return header, pins, obstructions


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_match.py RELEASE_LEF ECO_LEF")
    release, eco = parse(sys.argv[1]), parse(sys.argv[2])
    failures = 0

    if release[0] != eco[0]:
        differing = [line for line in eco[0] if line not in release[0]] + [line for line in release[0] if line not in eco[0]]
        print(f"FAIL lef match: header differs: {differing[:3]}")
        failures += 1

    for name in sorted(set(release[1]) | set(eco[1])):
        if release[1].get(name) != eco[1].get(name):
            print(f"FAIL lef match: pin {name} differs")
            failures += 1

    for layer in HELD_LAYERS:
        before, after = release[2].get(layer, set()), eco[2].get(layer, set())
        if not before:
            print(f"FAIL lef match: release LEF has no {layer} obstruction")
            failures += 1
        elif before != after:
            print(f"FAIL lef match: {layer} obstructions differ, {len(before - after)} gone and {len(after - before)} new")
            failures += 1

    changed = sorted(layer for layer in set(release[2]) | set(eco[2])
                     if layer not in HELD_LAYERS and release[2].get(layer) != eco[2].get(layer))
    if failures:
        raise SystemExit(1)
    print(f"PASS lef match: header, {len(eco[1])} pins and the {' and '.join(HELD_LAYERS)} obstructions equal release 1.2's; "
          f"obstructions differ on {', '.join(changed) or 'no layer'}")


if __name__ == "__main__":
    main()
