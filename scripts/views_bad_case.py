#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def edit_liberty(path, pin, timing_type, shift):
    lines = path.read_text().splitlines(keepends=True)
    current = None
    kind = None
    edited = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
        if match and current == pin and kind == timing_type:
            values = [float(value) + shift for value in match.group(2).split(",")]
            lines[index] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            edited += 1
    if edited == 0:
        sys.exit(f"views_bad_case.py: no {timing_type} arc of {pin} in {path}")
    path.write_text("".join(lines))


def edit_lef(path, pin, edge):
    text = path.read_text()
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if match is None or edge != "west":
        sys.exit(f"views_bad_case.py: cannot move {pin} to {edge}")
    moved = re.sub(r"RECT\s+[-\d.]+ ([-\d.]+) [-\d.]+ ([-\d.]+) ;", r"RECT  0 \1 0.24 \2 ;", match.group(0))
    path.write_text(text[:match.start()] + moved + text[match.end():])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_bad_case.py VIEWS EDITS OUT")
    views, edits, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    for name in ("cutter_cfr.v", "cutter_cfr.spef", "cutter_cfr.lef", "cutter_cfr_ss.lib", "cutter_cfr_ff.lib"):
        if not (views / name).is_file():
            sys.exit(f"views_bad_case.py: no {views / name}")
        target = out / name
        target.unlink(missing_ok=True)
        if name.endswith((".v", ".spef")):
            target.symlink_to((views / name).resolve())
        else:
            shutil.copyfile(views / name, target)
    for line in edits.read_text().splitlines():
        fields = line.split()
        if fields[0] == "liberty" and len(fields) == 5:
            edit_liberty(out / f"cutter_cfr_{fields[1]}.lib", fields[2], fields[3], float(fields[4]))
        elif fields[0] == "lef" and len(fields) == 3:
            edit_lef(out / "cutter_cfr.lef", fields[1], fields[2])
        else:
            sys.exit(f"views_bad_case.py: {edits} line '{line}' not understood")


if __name__ == "__main__":
    main()
