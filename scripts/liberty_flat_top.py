#!/usr/bin/env python3
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_L"
CORE_INPUTS = ("duc_i0", "duc_i1", "duc_q0", "duc_q1", "duc_strobe")
CORE_OUTPUTS = ("dac_i0", "dac_i1", "dac_q0", "dac_q1", "dac_valid")
APB_INPUTS = ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")
APB_OUTPUTS = ("apb_prdata", "apb_pready", "apb_pslverr", "apb_irq")
# Short top wire on every register net and clock branch
WIRE_OHM = 50.0
WIRE_PF = 0.0005
# Tied to top ports and left without delays, so no path starts there
PASSED = ("clk", "apb_pclk", "test_mode", "scan_en", "rst_n", "apb_presetn", "scan_in", "scan_out")


def read_ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    start = text.find(f"module {module} ")
    if start < 0:
        sys.exit(f"liberty_flat_top.py: no module {module} in {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M):
        ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
    return ports


def bits(name, width):
    if width is None:
        return [(name, name)]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [(f"{name}[{index}]", f"{name}_{index}") for index in range(msb, lsb + step, step)]


def spef_text(wires):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "liberty_flat_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, pins in wires.items():
        # Clocks run as a star from the port, one short wire to each clock pin
        if net in ("clk", "apb_pclk"):
            driver, loads = net, pins
            connections = [f"*P {net} I"] + [f"*I {pin} I" for pin in loads]
        else:
            driver, loads = pins[0], pins[1:]
            connections = [f"*I {driver} O", f"*I {loads[0]} I"]
        caps = [(driver, WIRE_PF)] + [(pin, WIRE_PF) for pin in loads]
        lines += [f"*D_NET {net} {WIRE_PF * len(caps):.6f}", "*CONN"] + connections + ["*CAP"]
        lines += [f"{index} {node} {cap:.6f}" for index, (node, cap) in enumerate(caps, 1)]
        lines += ["*RES"] + [f"{index} {driver} {pin} {WIRE_OHM}" for index, pin in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: liberty_flat_top.py BLOCK_NETLIST TOP_NETLIST TOP_SPEF REGISTERS")
    netlist, top_path, spef_path, registers_path = sys.argv[1:]
    ports = read_ports(netlist, "cutter_cfr")

    groups = [(name, "in", "clk") for name in CORE_INPUTS] + [(name, "in", "apb_pclk") for name in APB_INPUTS] \
        + [(name, "out", "clk") for name in CORE_OUTPUTS] + [(name, "out", "apb_pclk") for name in APB_OUTPUTS]
    listed = {name for name, _, _ in groups} | set(PASSED)
    missing = sorted(listed - set(ports))
    unknown = sorted(set(ports) - listed)
    if missing or unknown:
        sys.exit(f"liberty_flat_top.py: ports missing {missing}, not placed {unknown}")

    lines = ["module liberty_flat_top (clk, apb_pclk, test_mode, scan_en, rst_n, apb_presetn, feed, scan_in, scan_out);"]
    lines += [f"  input {name};" for name in ("clk", "apb_pclk", "test_mode", "scan_en", "rst_n", "apb_presetn", "feed")]
    lines += ["  input [15:0] scan_in;", "  output [15:0] scan_out;"]
    connections = [f".{name}({name})" for name in PASSED]
    cells = []
    registers = []
    wires = {"clk": ["u_block:clk"], "apb_pclk": ["u_block:apb_pclk"]}
    for name, side, clock in groups:
        direction, width = ports[name]
        if direction != {"in": "input", "out": "output"}[side]:
            sys.exit(f"liberty_flat_top.py: {name} is an {direction}")
        bus = []
        for bit, label in bits(name, width):
            wire = f"{side}_{label}"
            register = f"{'launch' if side == 'in' else 'capture'}_{label}"
            lines.append(f"  wire {wire};")
            if side == "in":
                cells.append(f"  {FLOP} {register} (.CLK({clock}), .D(feed), .QN({wire}));")
                wires[wire] = [f"{register}:QN", f"u_block:{bit}"]
            else:
                cells.append(f"  {FLOP} {register} (.CLK({clock}), .D({wire}), .QN());")
                wires[wire] = [f"u_block:{bit}", f"{register}:D"]
            wires[clock].append(f"{register}:CLK")
            registers.append(f"{register} {name} {bit} {side} {clock}")
            bus.append(wire)
        connections.append(f".{name}({{{', '.join(bus)}}})" if width else f".{name}({bus[0]})")
    lines += cells
    lines.append(f"  cutter_cfr u_block ({', '.join(connections)});")
    lines.append("endmodule")

    with open(top_path, "w") as top:
        top.write("\n".join(lines) + "\n")
    with open(spef_path, "w") as spef:
        spef.write(spef_text(wires))
    with open(registers_path, "w") as table:
        table.write("\n".join(registers) + "\n")
    print(f"{top_path}: {len(registers)} registers around cutter_cfr")


main()
