#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

KINDS = ["register files", "clock tree", "registers", "combinational", "fillers and taps"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf_|clktrunk_|clkload|delaybuf_)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")
MACRO_CLOCK_PIN = re.compile(r"clk|clock", re.IGNORECASE)
RESET_SYNC = re.compile(r"rst_sync|reset_sync")
DEPTH = 30
MISSING_SHARE = 1e-3
TOLERANCE = 1e-6


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def mw(watts):
    return watts * 1e3


# POWER TABLE
def read_power(path):
    if not path.is_file():
        fail(f"no power table {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} line 1: header {header} is not {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power value is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{path} line {number}: a power value is negative or not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > TOLERANCE * max(total, 1e-12):
                fail(f"{path} line {number}: total_w {total:g} is not internal + switching + leakage")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path} has no instances")
    return rows


# CONNECTIVITY FROM THE DATABASE
def dump_netlist(odb, netlist, openroad, tcl):
    if not odb.is_file():
        fail(f"no database {odb}")
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_NETLIST=str(netlist))
    netlist.unlink(missing_ok=True)
    log = netlist.with_suffix(".log")
    with open(log, "w") as stream:
        status = subprocess.run(openroad.split() + [str(tcl)], env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not netlist.is_file():
        tail = log.read_text().splitlines()[-5:]
        fail(f"openroad ended with status {status} reading {odb}: " + " | ".join(tail))


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.type = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    name = fields[1].replace("\\", "")
                    self.master[name] = fields[2]
                    self.type[name] = fields[3]
                    for index in range(4, len(fields) - 2, 3):
                        pin, direction, net = fields[index:index + 3]
                        if direction == "OUTPUT":
                            self.outputs[name].append((pin, net))
                            self.driver[net] = (name, pin)
                        else:
                            self.inputs[name].append((pin, net))
                            self.sinks[net].append((name, pin))
                elif fields[0] == "P" and fields[2] == "INPUT":
                    self.driver[fields[3]] = (None, fields[1])
        if not self.master:
            fail(f"no instances in {path}")

    def input_net(self, name, pin=None):
        for input_pin, net in self.inputs[name]:
            if pin is None or input_pin == pin:
                return net
        return None


# KINDS
def classify(netlist):
    kind = {}
    for name, master in netlist.master.items():
        if netlist.type[name] in PHYSICAL_TYPES or PHYSICAL_CELL.match(master):
            kind[name] = "fillers and taps"
        elif netlist.type[name] == "BLOCK":
            kind[name] = "register files"
        elif REGISTER.match(master):
            kind[name] = "registers"
        elif GATE.match(master) or CLOCK_NAME.match(name):
            kind[name] = "clock tree"
        else:
            kind[name] = "combinational"

    # Clock nets are traced back from every register and macro clock pin
    # through buffers, inverters and gates to their port, which also tells
    # whether a register is clocked every cycle or behind a gate.
    clock_of_net = {}
    traced = set()

    def trace(net):
        path = []
        gates_before = []
        gates = 0
        while net is not None and net not in clock_of_net:
            path.append(net)
            gates_before.append(gates)
            source = netlist.driver.get(net)
            if source is None:
                clock_of_net[net] = ("undriven", False)
                break
            cell, pin = source
            if cell is None:
                clock_of_net[net] = (pin, False)
                break
            master = netlist.master[cell]
            if GATE.match(master):
                traced.add(cell)
                gates += 1
                net = netlist.input_net(cell, "CLK")
            elif BUFFER.match(master) and len(netlist.inputs[cell]) == 1:
                traced.add(cell)
                net = netlist.input_net(cell)
            else:
                clock_of_net[net] = (f"{cell}/{pin}", False)
                break
        if net is None:
            fail(f"clock path through {path[-1]} has an unconnected input")
        root, root_gated = clock_of_net[net]
        for step, before in zip(path, gates_before):
            clock_of_net[step] = (root, root_gated or gates > before)
        return clock_of_net[path[0]] if path else clock_of_net[net]

    register_clock = {}
    for name, master in netlist.master.items():
        if kind[name] == "registers":
            net = netlist.input_net(name, "CLK")
            if net is not None:
                register_clock[name] = trace(net)
        elif kind[name] == "register files":
            for pin, net in netlist.inputs[name]:
                if MACRO_CLOCK_PIN.search(pin):
                    trace(net)

    # Dummy loads hang on clock nets without driving anything
    for net in list(clock_of_net):
        for cell, pin in netlist.sinks.get(net, []):
            if BUFFER.match(netlist.master[cell]) or GATE.match(netlist.master[cell]):
                traced.add(cell)
    by_name_only = [name for name, value in kind.items() if value == "clock tree" and name not in traced]
    for cell in traced:
        kind[cell] = "clock tree"
    return kind, register_clock, len(traced), by_name_only


# UNITS
def named_unit(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    top = "reset synchronisers" if RESET_SYNC.search(parts[0]) else parts[0]
    if top != "reset synchronisers" and len(parts) > 2 and parts[1].startswith("u_"):
        return (top, f"{parts[0]}.{parts[1]}")
    return (top, None)


def walk(netlist, kind, start, forward, endpoint_unit):
    reached = collections.Counter()
    seen_cells = {start}
    frontier = [start]
    for _ in range(DEPTH):
        following = []
        for cell in frontier:
            nets = netlist.outputs[cell] if forward else netlist.inputs[cell]
            for _, net in nets:
                neighbours = netlist.sinks.get(net, []) if forward else [netlist.driver.get(net, (None, None))]
                for neighbour, _ in neighbours:
                    if neighbour is None or neighbour in seen_cells:
                        continue
                    seen_cells.add(neighbour)
                    if kind[neighbour] in ("registers", "register files") or GATE.match(netlist.master[neighbour]):
                        unit = endpoint_unit.get(neighbour)
                        if unit is not None:
                            reached[unit] += 1
                    elif kind[neighbour] == "combinational":
                        following.append(neighbour)
        if not following:
            break
        frontier = following
    return reached


def attribute(netlist, kind):
    unit = {}
    for name, value in kind.items():
        if value == "fillers and taps":
            unit[name] = ("fillers and taps", None)
        elif value == "clock tree":
            unit[name] = ("clock tree", None)
        else:
            unit[name] = named_unit(name)

    # A clock gate counts as a register of the unit it is named in
    endpoint_unit = {}
    for name, value in unit.items():
        if kind[name] in ("registers", "register files") and value is not None:
            endpoint_unit[name] = value
        elif GATE.match(netlist.master[name]) and named_unit(name) is not None:
            endpoint_unit[name] = named_unit(name)
    way = {}
    for name in netlist.master:
        if unit[name] is not None:
            continue
        reached = walk(netlist, kind, name, True, endpoint_unit)
        way[name] = "fan-out"
        if not reached:
            reached = walk(netlist, kind, name, False, endpoint_unit)
            way[name] = "fan-in"
        if reached:
            unit[name] = max(sorted(reached, key=str), key=lambda key: reached[key])
        else:
            unit[name] = ("unattributed", None)
            way[name] = "none"
    return unit, way


# TABLES
def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                 for index, cell in enumerate(row)]
        lines.append("  ".join(cells))
    return "\n".join(lines)


def write_tsv(path, header, rows):
    with open(path, "w") as stream:
        for row in [header] + rows:
            stream.write("\t".join(str(cell) for cell in row) + "\n")


def register_group(name):
    return re.sub(r"_reg$", "", re.sub(r"\[\d+\]", "[*]", name))


def read_activity(path):
    toggles = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) \S+\}')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    if not toggles:
        fail(f"no activity in {path}")
    return toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--activity", type=Path)
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit -threads 4")
    parser.add_argument("--quiet-share", type=float, default=0.01)
    options = parser.parse_args()

    for path in (options.report, options.activity):
        if path is not None and not path.is_file():
            fail(f"no file {path}")
    options.out.mkdir(parents=True, exist_ok=True)
    power = read_power(options.tsv)
    netlist_path = options.out / "netlist.tsv"
    dump_netlist(options.odb, netlist_path, options.openroad, Path(__file__).with_name("power_breakdown.tcl"))
    netlist = Netlist(netlist_path)

    # TABLE AGAINST DATABASE
    total = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())
    missing = [name for name in power if name not in netlist.master]
    missing_power = sum(sum(power[name][1:]) for name in missing)
    if missing:
        print(f"{len(missing)} instances of the power table are not in {options.odb} ({mw(missing_power):.4f} mW):")
        for name in missing[:20]:
            print(f"  {name}")
        if missing_power > MISSING_SHARE * total:
            fail(f"{len(missing)} instances not in the database hold {mw(missing_power):.4f} mW, "
                 f"over {MISSING_SHARE:.1%} of {mw(total):.4f} mW")
    other_cell = [name for name in power if name in netlist.master and power[name][0] != netlist.master[name]]
    if other_cell:
        fail(f"{len(other_cell)} instances have another cell in the database, first {other_cell[0]} "
             f"{power[other_cell[0]][0]} against {netlist.master[other_cell[0]]}")
    # Renamed instances pair up with the table's unknown ones, so any more
    # instances without a row mean the table has lost rows
    unpowered = [name for name in netlist.master if name not in power]
    if unpowered:
        print(f"{len(unpowered)} instances of the database have no power row, first {unpowered[0]}")
        if len(unpowered) > len(missing):
            fail(f"{len(unpowered)} of {len(netlist.master)} instances of the database have no power row, "
                 f"against {len(missing)} rows not in the database")

    kind, register_clock, traced, by_name_only = classify(netlist)
    unit, way = attribute(netlist, kind)
    for name in missing:
        kind[name] = "combinational"
        unit[name] = ("unattributed", None)
        way[name] = "none"

    # Cells of a unit outside its named instances make up its own row
    parents = {top for top, sub in unit.values() if sub is not None}
    for name, (top, sub) in list(unit.items()):
        if sub is None and top in parents:
            unit[name] = (top, f"{top} (rest)")

    # SUMS
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_subunit = collections.defaultdict(lambda: collections.defaultdict(float))
    cells_by_unit = collections.Counter()
    by_way = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        entry = by_kind[kind[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        top, sub = unit[name]
        for table, key in ((by_unit, top), (by_subunit, sub)):
            if key is None:
                continue
            table[key][kind[name]] += internal + switching
            table[key]["leakage"] += leakage
        cells_by_unit[top] += 1
        if name in way:
            by_way[way[name]][0] += 1
            by_way[way[name]][1] += internal + switching + leakage

    kinds_sum = sum(entry[1] + entry[2] + entry[3] for entry in by_kind.values())
    units_sum = sum(sum(values.values()) for values in by_unit.values())
    print(f"Power table {options.tsv}: {len(power)} instances, {mw(total):.6f} mW")
    for label, value in (("kinds", kinds_sum), ("units", units_sum)):
        error = abs(value - total) / total
        print(f"sum of {label} {mw(value):.6f} mW, relative error {error:.1e}")
        if error > TOLERANCE:
            fail(f"the {label} add up to {mw(value):.6f} mW, not {mw(total):.6f} mW")

    report = options.out / "power_breakdown.rst"
    rst = []

    # BY KIND
    header = ["Kind", "Cells", "Internal mW", "Switching mW", "Dynamic mW", "Leakage mW", "Total mW"]
    rows = []
    for name in KINDS:
        count, internal, switching, leakage = by_kind.get(name, [0, 0.0, 0.0, 0.0])
        rows.append([name, count, f"{mw(internal):.3f}", f"{mw(switching):.3f}", f"{mw(internal + switching):.3f}",
                     f"{mw(leakage):.3f}", f"{mw(internal + switching + leakage):.3f}"])
    sums = [sum(by_kind[name][index] for name in KINDS) for index in range(4)]
    rows.append(["total", sums[0], f"{mw(sums[1]):.3f}", f"{mw(sums[2]):.3f}", f"{mw(sums[1] + sums[2]):.3f}",
                 f"{mw(sums[3]):.3f}", f"{mw(total):.3f}"])
    print("\nPower by kind")
    print(text_table(header, rows))
    roots = collections.Counter(clock for clock, _ in register_clock.values())
    print(f"clock tree: {traced} cells traced on clock nets, {len(by_name_only)} more by name or as gates; "
          "register clocks " + ", ".join(f"{clock} {count}" for clock, count in roots.most_common()))
    rst.append(rst_table("Power by kind", header, rows))
    write_tsv(options.out / "kinds.tsv", header, rows)

    # BY UNIT AND KIND
    dynamic = ["register files", "clock tree", "registers", "combinational"]
    header = ["Unit", "Cells"] + [f"{name} mW" for name in dynamic] + ["leakage mW", "total mW"]

    def unit_rows(table, cells):
        rows = []
        for key, values in sorted(table.items(), key=lambda item: -sum(item[1].values())):
            rows.append([key, cells[key]] + [f"{mw(values[name]):.3f}" for name in dynamic]
                        + [f"{mw(values['leakage']):.3f}", f"{mw(sum(values.values())):.3f}"])
        return rows

    rows = unit_rows(by_unit, cells_by_unit)
    column_sums = [sum(values[name] for values in by_unit.values()) for name in dynamic + ["leakage"]]
    rows.append(["total", sum(cells_by_unit.values())] + [f"{mw(value):.3f}" for value in column_sums]
                + [f"{mw(units_sum):.3f}"])
    print("\nPower by unit and kind (dynamic power in the kind columns, leakage of every kind in its own)")
    print(text_table(header, rows))
    rst.append(rst_table("Power by unit and kind", header, rows))
    write_tsv(options.out / "units.tsv", header, rows)

    cells_by_subunit = collections.Counter(unit[name][1] for name in power if unit[name][1] is not None)
    rows = unit_rows(by_subunit, cells_by_subunit)
    print("\nPower of the instances within units")
    print(text_table(header, rows))
    rst.append(rst_table("Power of the instances within units", header, rows))
    write_tsv(options.out / "subunits.tsv", header, rows)

    # ATTRIBUTION
    anonymous = sum(by_way[name][0] for name in by_way)
    print(f"\nAnonymous cells: {anonymous}, attributed by their fan-out registers "
          f"{by_way['fan-out'][0]} ({mw(by_way['fan-out'][1]):.3f} mW), by their fan-in registers "
          f"{by_way['fan-in'][0]} ({mw(by_way['fan-in'][1]):.3f} mW), unattributed "
          f"{by_way['none'][0]} ({mw(by_way['none'][1]):.3f} mW)")
    left = collections.Counter(power[name][0] for name in way if way[name] == "none")
    if left:
        print("unattributed cells drive no register, macro or port: "
              + ", ".join(f"{cell} {count}" for cell, count in left.most_common()))
    header = ["Attribution", "Cells", "mW"]
    rows = [[label, by_way[name][0], f"{mw(by_way[name][1]):.3f}"]
            for label, name in (("by fan-out registers", "fan-out"), ("by fan-in registers", "fan-in"),
                                ("unattributed", "none"))]
    rst.append(rst_table("Attribution of anonymous cells", header, rows))

    with open(options.out / "attribution.tsv", "w") as stream:
        stream.write("instance\tcell\tkind\tunit\twithin\tattributed_by\ttotal_w\n")
        for name, (cell, internal, switching, leakage) in power.items():
            if kind[name] != "fillers and taps":
                top, sub = unit[name]
                stream.write(f"{name}\t{cell}\t{kind[name]}\t{top}\t{sub or '-'}\t{way.get(name, 'name')}\t"
                             f"{internal + switching + leakage!r}\n")

    # SIGN-OFF REPORT
    if options.report is not None:
        figures = json.loads(options.report.read_text()).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            fail(f"no power_mw or macro_power_mw in {options.report}")
        macros = by_kind["register files"]
        table_macros = macros[1] + macros[2] + macros[3]
        added = figures["power_mw"] - mw(total)
        print(f"\nSign-off report {options.report}: {figures['power_mw']:.3f} mW against {mw(total):.3f} mW in the "
              f"table, {added:.3f} mW more; register files {figures['macro_power_mw']:.3f} mW against "
              f"{mw(table_macros):.3f} mW in the table, {figures['macro_power_mw'] - mw(table_macros):.3f} mW more "
              f"({(figures['macro_power_mw'] - mw(table_macros)) / max(macros[0], 1):.3f} mW for each of {macros[0]})")
        print("sign-off split " + ", ".join(f"{key} {figures[key]:.3f}" for key in
              ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if key in figures))

    # REGISTERS BY UNIT
    toggles = read_activity(options.activity) if options.activity is not None else None
    flops = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    instances = collections.defaultdict(collections.Counter)
    agree = collections.Counter()
    for name, (clock, gated) in register_clock.items():
        if name not in power:
            continue
        _, internal, switching, leakage = power[name]
        watts = internal + switching + leakage
        entry = flops[(unit[name][0], clock)]
        if gated:
            entry["gated"] += 1
            entry["gated_w"] += watts
            continue
        entry["every"] += 1
        entry["every_w"] += watts
        group = groups[(register_group(name), clock)]
        group["flops"] += 1
        group["watts"] += watts
        instance = instances[(name.rsplit(".", 1)[0], clock)]
        instance["flops"] += 1
        instance["watts"] += watts

        # Q switches only when D has changed, so a flop whose output net takes
        # almost no switching power spends its internal power on the clock pin
        if switching <= options.quiet_share * internal:
            for table in (entry, group, instance):
                table["quiet"] += 1
                table["quiet_w"] += watts
            if toggles is not None:
                group["quiet_toggles"] += toggles.get(f"{name}.D", 0.0)
        if toggles is not None and clock in toggles:
            rare = toggles.get(f"{name}.D", 0.0) < options.quiet_share * toggles[clock] / 2
            agree["checked"] += 1
            agree["agree"] += rare == (switching <= options.quiet_share * internal)

    header = ["Unit", "Clock", "Flops", "Every cycle", "Every cycle mW", "uW per flop", "Quiet", "Quiet mW",
              "Gated", "Gated mW"]
    rows = []
    for (key, clock), entry in sorted(flops.items(), key=lambda item: -item[1]["every_w"]):
        rows.append([key, clock, entry["every"] + entry["gated"], entry["every"], f"{mw(entry['every_w']):.3f}",
                     f"{1e6 * entry['every_w'] / entry['every']:.3f}" if entry["every"] else "-",
                     entry["quiet"], f"{mw(entry['quiet_w']):.3f}", entry["gated"], f"{mw(entry['gated_w']):.3f}"])
    print("\nRegisters by unit (every cycle: clock not behind a clock gate, quiet: of those, switching at most "
          f"{options.quiet_share:.0%} of internal)")
    print(text_table(header, rows))
    rst.append(rst_table("Registers by unit", header, rows))
    write_tsv(options.out / "registers.tsv", header, rows)

    quiet_count = sum(group["quiet"] for group in groups.values())
    quiet_watts = sum(group["quiet_w"] for group in groups.values())
    header = ["Register group", "Clock", "Flops", "Quiet flops", "Quiet mW", "Group mW"]
    if toggles is not None:
        header.append("Quiet D toggles per cycle")
    rows = []
    for (key, clock), group in sorted(groups.items(), key=lambda item: -item[1]["quiet_w"])[:10]:
        row = [key, clock, group["flops"], group["quiet"], f"{mw(group['quiet_w']):.3f}", f"{mw(group['watts']):.3f}"]
        if toggles is not None:
            cycles = toggles.get(clock, 0.0) / 2
            row.append(f"{group['quiet_toggles'] / group['quiet'] / cycles:.5f}" if group["quiet"] and cycles else "-")
        rows.append(row)
    print(f"\nQuiet registers clocked every cycle: {quiet_count} flops, {mw(quiet_watts):.3f} mW; largest groups")
    if agree["checked"]:
        print(f"the activity file agrees for {agree['agree']} of {agree['checked']} registers clocked every cycle "
              f"(D toggling on fewer than {options.quiet_share:.0%} of cycles)")
    print(text_table(header, rows))
    rst.append(rst_table("Largest groups of quiet registers", header, rows))
    write_tsv(options.out / "quiet_registers.tsv", header, rows)

    header = ["Instance", "Clock", "Flops", "Quiet flops", "Quiet mW", "Instance flops mW"]
    rows = [[key, clock, entry["flops"], entry["quiet"], f"{mw(entry['quiet_w']):.3f}", f"{mw(entry['watts']):.3f}"]
            for (key, clock), entry in sorted(instances.items(), key=lambda item: -item[1]["quiet_w"])[:10]]
    print("\nQuiet registers by instance")
    print(text_table(header, rows))
    rst.append(rst_table("Quiet registers by instance", header, rows))
    write_tsv(options.out / "quiet_instances.tsv", header, rows)

    report.write_text("\n".join(rst))
    print(f"\nwritten {report} and the TSV tables beside it")


if __name__ == "__main__":
    main()
