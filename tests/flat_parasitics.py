#!/usr/bin/env python3
# Star parasitics for the small test designs

import re
import sys
from pathlib import Path

CELL_OUTPUTS = {"Y", "QN", "GCLK"}
NODE_CAP_FF = 0.3
BRANCH_RES_KOHM = 0.03

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY
"""


def read_module(text):
    """Module name, its ports with directions, and its instances."""
    name = re.search(r"^\s*module\s+(\w+)", text, re.MULTILINE).group(1)
    ports = {}
    for direction, high, port in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.MULTILINE):
        bits = [f"{port}[{bit}]" for bit in range(int(high) + 1)] if high else [port]
        for bit in bits:
            ports[bit] = "I" if direction == "input" else "O"
    instances = []
    for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((\s*\..*?)\);", text, re.MULTILINE):
        instances.append((cell, inst, re.findall(r"\.(\w+)\((\w+(?:\[\d+\])?)\)", pins)))
    return name, ports, instances


def write_spef(netlist, partitions, path):
    """Give every net one node per pin and a star of resistors from its driver."""
    name, ports, instances = read_module(Path(netlist).read_text())
    partition_ports = {}
    for partition in partitions:
        module, module_ports, _ = read_module(Path(partition).read_text())
        partition_ports[module] = module_ports

    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "I":
            drivers[port] = ("*P", port, "I", None)
        else:
            loads.setdefault(port, []).append(("*P", port, "O", None))
    for cell, inst, pins in instances:
        for pin, net in pins:
            if cell in partition_ports:
                output = partition_ports[cell][pin] == "O"
            else:
                output = pin in CELL_OUTPUTS
            node = ("*I", f"{inst}:{pin}", "O" if output else "I", cell)
            if output:
                drivers[net] = node
            else:
                loads.setdefault(net, []).append(node)

    lines = [HEADER.format(design=name), "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in ports.items()]
    lines.append("")
    for net in sorted(loads):
        if net not in drivers:
            continue
        nodes = [drivers[net]] + loads[net]
        lines.append(f"*D_NET {net} {NODE_CAP_FF * len(nodes):.1f}")
        lines.append("*CONN")
        for kind, pin, direction, cell in nodes:
            lines.append(f"{kind} {pin} {direction}" + (f" *D {cell}" if cell else ""))
        lines.append("*CAP")
        lines += [f"{index} {node[1]} {NODE_CAP_FF}" for index, node in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{index} {nodes[0][1]} {node[1]} {BRANCH_RES_KOHM}"
                  for index, node in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write_spef(sys.argv[1], sys.argv[3:], sys.argv[2])
