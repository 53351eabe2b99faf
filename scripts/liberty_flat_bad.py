#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def edit_liberty(path, pin, timing_type, tables, shift):
    lines = path.read_text().splitlines(keepends=True)
    current = None
    kind = None
    table = None
    edited = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current = match.group(1)
            kind = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(\w+)\([\w ]*\)\s*{", line)
        if match:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
        if match and current == pin and kind == timing_type and table in tables:
            values = [float(value) + shift for value in match.group(2).split(",")]
            lines[index] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            edited += 1
    if edited != len(tables):
        sys.exit(f"liberty_flat_bad.py: {edited} of the {len(tables)} tables {','.join(tables)} "
                 f"of the {timing_type} arc of {pin} found in {path}")
    path.write_text("".join(lines))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_flat_bad.py VIEWS EDITS OUT")
    views, edits, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)
    for name in ("cutter_cfr.v", "cutter_cfr.spef", "cutter_cfr_ss.lib", "cutter_cfr_ff.lib"):
        if not (views / name).is_file():
            sys.exit(f"liberty_flat_bad.py: no {views / name}")
        target = out / name
        target.unlink(missing_ok=True)
        if name.endswith(".lib"):
            shutil.copyfile(views / name, target)
        else:
            target.symlink_to((views / name).resolve())
    for line in edits.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("ss", "ff"):
            sys.exit(f"liberty_flat_bad.py: {edits} line '{line}' not understood")
        corner, pin, timing_type, tables, shift = fields
        edit_liberty(out / f"cutter_cfr_{corner}.lib", pin, timing_type, tables.split(","), float(shift))


if __name__ == "__main__":
    main()
