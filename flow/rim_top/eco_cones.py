#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers, as data for the top's ECO stage.

Reads the synthesized netlist of the changed RTL and the released layout's netlist. The changed
registers are those that the released netlist lacks and those named with --changed. Each one's
data pin, and the enable of a clock gate that only new registers need, is traced back through
combinational cells to registers, ports and partition pins. Every cell on the way is written
as a new cell, and every net that crosses the cone's edge is named by what drives it in the
released layout: a register's output, a port or a partition pin.
"""

import argparse
import fnmatch
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module"):text.index("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
        for name in names.split(","):
            ports[clean(name)] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(body) if net})
    return ports, cells


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    return directions


def port_bit(net, ports):
    base = re.sub(r"\[\d+\]$", "", net)
    return ports.get(net) or ports.get(base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[], help="released registers whose next state changes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    _, released = read_netlist(args.released)
    directions = read_directions(args.lef)

    def is_register(master):
        return master.startswith("DFF")

    def is_gate(master):
        return master.startswith("ICG")

    def outputs(name):
        master, pins = cells[name]
        return [pin for pin in pins if directions.get((master, pin)) == "OUTPUT"]

    def inputs(name):
        master, pins = cells[name]
        found = []
        for pin in pins:
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"no direction for {master}/{pin}")
            if direction == "INPUT":
                found.append(pin)
        return found

    driver = {}
    for name, (master, pins) in cells.items():
        for pin in outputs(name):
            driver[pins[pin]] = (name, pin)

    registers = [name for name, (master, _) in cells.items() if is_register(master)]
    new_registers = sorted(name for name in registers if name not in released)
    changed = []
    for pattern in args.changed:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern) and name in released]
        if not matched:
            sys.exit(f"--changed {pattern} matches no released register")
        changed += matched
    changed = sorted(set(changed))

    # Clock gates that only new registers hang on come along as new cells
    new_gates = []
    for name, (master, pins) in cells.items():
        if is_gate(master) and name not in released:
            new_gates.append(name)
    new_gates.sort()

    # Cones
    new_cells = set(new_registers) | set(new_gates)
    boundary = {}
    stack = []
    for name in new_registers + changed:
        stack.append(cells[name][1]["D"])
    for name in new_gates:
        stack.append(cells[name][1]["ENA"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            name, pin = driver[net]
            master = cells[name][0]
            if is_register(master) or is_gate(master) or master.startswith("rim_corr"):
                if name not in new_cells:
                    if is_gate(master):
                        sys.exit(f"a cone reaches the clock gate {name}")
                    if name not in released:
                        sys.exit(f"{name} is not in the released layout")
                    boundary[net] = ("pin", name, pin)
                continue
            new_cells.add(name)
            for input_pin in inputs(name):
                stack.append(cells[name][1][input_pin])
        elif port_bit(net, ports) == "input":
            boundary[net] = ("port", net)
        else:
            sys.exit(f"net {net} has no driver")

    # Clocks of new registers and gates
    clocks = {}
    for name in new_registers + new_gates:
        net = cells[name][1]["CLK"]
        if port_bit(net, ports) == "input":
            clocks[name] = ("port", net)
        elif net in driver and is_gate(cells[driver[net][0]][0]):
            gate = driver[net][0]
            clocks[name] = ("new_gate" if gate in new_gates else "gate", gate)
        else:
            sys.exit(f"the clock of {name} comes from neither a port nor a clock gate")

    def net_ref(net):
        if net in boundary:
            return list(boundary[net])
        return ["new", "eco_" + net.strip("_")]

    with open(args.output, "w") as out:
        out.write("# Generated by flow/rim_top/eco_cones.py from %s; do not edit\n" % args.netlist)
        out.write("set eco_new_registers {%s}\n" % " ".join("{%s}" % name for name in new_registers))
        out.write("set eco_changed_registers {%s}\n" % " ".join("{%s}" % name for name in changed))
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            master, pins = cells[name]
            cell_name = name if name in new_registers or name in new_gates else "eco_" + name.strip("_")
            connections = []
            for pin, net in sorted(pins.items()):
                if name in clocks and pin == "CLK":
                    connections.append("{%s clock %s}" % (pin, " ".join(clocks[name])))
                elif pin == "SE":
                    connections.append("{%s scan_enable}" % pin)
                else:
                    connections.append("{%s %s}" % (pin, " ".join(net_ref(net))))
            out.write("  {{%s} %s {%s}}\n" % (cell_name, master, " ".join(connections)))
        out.write("}\n")
        out.write("set eco_data_pins {\n")
        for name in changed:
            out.write("  {{%s} D %s}\n" % (name, " ".join(net_ref(cells[name][1]["D"]))))
        out.write("}\n")

    gates = len(new_cells) - len(new_registers) - len(new_gates)
    print(f"eco cones: {len(new_registers)} new registers, {len(new_gates)} new clock gates, "
          f"{len(changed)} changed registers, {gates} cone cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
