#!/usr/bin/env python3
"""Clock trees of a sign-off run: cells, levels, sinks, routed length and power."""

import argparse
import collections
import csv
import math
import re
import sys

from power_classes import FLOP, STANDARD_CELL, Failed, classify, level, read_instances
from power_units import Netlist, level_inputs

CLOCK_PORTS = ["clk_core", "pclk"]
TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
GATE = re.compile(r"^ICG")


class ClockTree:
    """Every pin that a clock port reaches through clock buffers and clock gates."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.buffers = {}
        self.gates = {}
        self.sinks = []
        self.nets = {}
        for port in CLOCK_PORTS:
            if port in netlist.ports:
                self.walk(port)
        if not self.sinks:
            raise Failed(f"{netlist.path}: no clock port reaches a register")

        # Every clock buffer and every flop but the spares must hang in a tree.
        clocked = {sink[1] for sink in self.sinks if sink[0] == "flop"}
        for name, (cell, _) in netlist.instances.items():
            if name.startswith("clkbuf") and name not in self.buffers:
                raise Failed(f"{netlist.path}: clock buffer {name} is reached from no clock port")
            if FLOP.match(cell) and not name.startswith("spare_c") and name not in clocked:
                raise Failed(f"{netlist.path}: flop {name} takes its clock from no clock port")

    def walk(self, port):
        """Breadth first, so that each cell gets its level from the root (the port is level 0)."""
        queue = collections.deque([port])
        self.nets[port] = (port, 0, None)
        while queue:
            net = queue.popleft()
            _, depth, gate = self.nets[net]
            for name, pin in self.netlist.loads.get(net, []):
                if name is None:
                    self.sinks.append(("port", pin, port, depth, gate))
                    continue
                cell, pins = self.netlist.instances[name]
                if name.startswith("clkbuf"):
                    if not TREE_CELL.match(cell):
                        raise Failed(f"{self.netlist.path}: clock buffer {name} is a {cell}")
                    self.buffers[name] = (port, depth + 1, gate)
                    following, below = pins.get("Y"), gate
                elif GATE.match(cell) and pin == "CLK":
                    self.gates[name] = (port, depth + 1, gate)
                    self.sinks.append(("clock gate", name, port, depth, gate))
                    following, below = pins.get("GCLK"), name
                else:
                    if FLOP.match(cell) and pin == "CLK":
                        kind = "flop"
                    elif STANDARD_CELL.match(cell):
                        kind = "other"
                    else:
                        kind = "macro"
                    self.sinks.append((kind, name, port, depth, gate))
                    continue
                if following:
                    if following in self.nets:
                        raise Failed(f"{self.netlist.path}: clock net {following} is reached twice")
                    self.nets[following] = (port, depth + 1, below)
                    queue.append(following)


def read_def_clock_nets(run):
    """Connections and routed length per layer of every USE CLOCK net in a run's final.def."""
    path = f"{run}/layout/final.def"
    nets = {}
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    section = False
    statement = []
    with handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            name = unescape_def(text.split()[1])
            head = text.split("+", 1)[0]
            pins = set()
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins.add((None if component == "PIN" else unescape_def(component), unescape_def(pin)))
            nets[name] = {"pins": pins, "length": route_length(text, path) / scale, "ndr": "+ NONDEFAULTRULE" in text}
    if scale is None or not section:
        raise Failed(f"{path}: no units or no NETS section")
    if statement:
        raise Failed(f"{path}: unparsed net '{''.join(statement)[:80]}'")
    return nets, path


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def route_length(text, path):
    """Manhattan length of the wires in a net's routing, in database units."""
    length = 0
    if "+ ROUTED" not in text:
        return 0
    routing = text.split("+ ROUTED", 1)[1]
    for element in re.split(r"\bNEW\b", routing):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is None:
                if "*" in (x, y):
                    raise Failed(f"{path}: a route starts with '*'")
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


def tree_nets(tree):
    """Connections of every net of the tree in the netlist, as the DEF lists them."""
    nets = {}
    for net in tree.nets:
        pins = {(name, pin) for name, pin in tree.netlist.loads.get(net, [])}
        driver = tree.netlist.drivers.get(net)
        if driver:
            pins.add(driver)
        nets[net] = {(None, pin) if name is None else (name, pin) for name, pin in pins}
    return nets


def describe(run, limits, srams, partition_report=None):
    partition_top = partition_report and partition_report["top"]
    result = level(run, limits, srams, partition_report)
    rows, path = read_instances(run)
    netlist = Netlist(run)
    tree = ClockTree(netlist)
    power = {name: (cell, values) for name, cell, values in rows}

    # Power of the clock network
    split = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, cell, values in rows:
        if classify(name, cell, srams, partition_top) != "clock network":
            continue
        if name in tree.buffers:
            part = "buffers above the gates" if tree.buffers[name][2] is None else "buffers below the gates"
        elif name in tree.gates:
            part = "clock gates"
        else:
            raise Failed(f"{path}: clock network cell {name} is not in a clock tree")
        for index in range(3):
            split[part][index] += values[index]
    found = math.fsum(sum(values) for values in split.values())
    if abs(found - result["sums"]["clock network"]) > 1e-6:
        raise Failed(f"clock tree cells add up to {found:.6f} mW, but the power by class gives "
                     f"{result['sums']['clock network']:.6f} mW")

    # Routing against the netlist
    def_nets, def_path = read_def_clock_nets(run)
    netlist_nets = tree_nets(tree)
    for net, pins in netlist_nets.items():
        if net not in def_nets:
            raise Failed(f"{def_path}: clock net {net} of the netlist is not a USE CLOCK net")
        if def_nets[net]["pins"] != pins:
            extra = sorted(map(str, def_nets[net]["pins"] ^ pins))[:2]
            raise Failed(f"{def_path}: clock net {net} does not connect what the netlist connects ({', '.join(extra)})")
    return {"result": result, "tree": tree, "split": split, "def": def_nets, "power": power, "netlist": netlist}


def summary(name, described):
    tree = described["tree"]
    lines = [f"{name}: clock tree"]
    records = []

    # Cells
    cells = collections.Counter(tree.netlist.instances[buffer][0] for buffer in tree.buffers)
    gates = collections.Counter(tree.netlist.instances[gate][0] for gate in tree.gates)
    lines.append("  cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items()))
                 + "; gates: " + ", ".join(f"{cell} {count}" for cell, count in sorted(gates.items())))
    for port in CLOCK_PORTS:
        above = sum(1 for value in tree.buffers.values() if value[0] == port and value[2] is None)
        below = sum(1 for value in tree.buffers.values() if value[0] == port and value[2] is not None)
        if not above and not below:
            continue
        lines.append(f"  {port}: {above} buffers above the gates, {below} below them, "
                     f"{sum(1 for value in tree.gates.values() if value[0] == port)} gates")
        records += [(name, port, "buffers above gates", above), (name, port, "buffers below gates", below)]

    # Sinks and levels
    lines.append(f"  {'sink':<12}{'root':<10}{'gated':<8}{'count':>7}{'levels min':>12}{'max':>6}")
    groups = collections.defaultdict(list)
    for kind, _, port, depth, gate in tree.sinks:
        groups[(kind, port, "gated" if gate else "ungated")].append(depth)
    for (kind, port, gated), depths in sorted(groups.items()):
        lines.append(f"  {kind:<12}{port:<10}{gated:<8}{len(depths):>7}{min(depths):>12}{max(depths):>6}")
        records.append((name, port, f"{kind} {gated} sinks", len(depths)))
        records.append((name, port, f"{kind} {gated} levels min", min(depths)))
        records.append((name, port, f"{kind} {gated} levels max", max(depths)))

    # Routing
    below_gates = {net for net, value in tree.nets.items() if value[2] is not None}
    lengths = collections.Counter()
    for net in tree.nets:
        lengths["below the gates" if net in below_gates else "above the gates"] += described["def"][net]["length"]
    ndr = sum(1 for net in tree.nets if described["def"][net]["ndr"])
    lines.append(f"  routing: {len(tree.nets)} clock nets ({ndr} on the clock rule), "
                 f"{lengths['above the gates']:.0f} um above the gates and {lengths['below the gates']:.0f} um below")
    records += [(name, "all", "route um above gates", round(lengths["above the gates"], 1)),
                (name, "all", "route um below gates", round(lengths["below the gates"], 1))]

    # Power
    split = described["split"]
    lines.append(f"  {'clock network mW':<26}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for part in ["buffers above the gates", "buffers below the gates", "clock gates"]:
        internal, switching, leakage = split[part]
        lines.append(f"  {part:<26}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{internal + switching + leakage:>9.3f}")
        records += [(name, part, "internal mW", internal), (name, part, "switching mW", switching),
                    (name, part, "leakage mW", leakage)]
    totals = [math.fsum(split[part][index] for part in split) for index in range(3)]
    lines.append(f"  {'clock network':<26}{totals[0]:>10.3f}{totals[1]:>11.3f}{totals[2]:>9.3f}{sum(totals):>9.3f}")
    flop_internal = math.fsum(values[0] for cell, values in described["power"].values() if FLOP.match(cell))
    lines.append(f"  the flops' own internal power ({flop_internal:.3f} mW, clock pins included) counts under flops")
    return lines, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off folder of the level")
    parser.add_argument("--limits", required=True, help="locked limits of the level")
    parser.add_argument("--partition-run", help="for the top: the partition's sign-off folder")
    parser.add_argument("--partition-limits", help="for the top: the partition's locked limits")
    parser.add_argument("--text", help="copy of the tables")
    parser.add_argument("--csv", help="figures as CSV")
    args = parser.parse_args()

    try:
        srams, partition_report = level_inputs(args)
        described = describe(args.run, args.limits, srams, partition_report)
        name = described["result"]["report"]["name"]
        lines, records = summary(name, described)
    except Failed as error:
        print(f"clock tree: {error} FAIL")
        return 1

    text = f"Written by scripts/clock_tree.py from {args.run}\n\n" + "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write("# written by scripts/clock_tree.py\n")
            writer = csv.writer(handle)
            writer.writerow(["level", "part", "figure", "value"])
            writer.writerows(records)
    return 0


if __name__ == "__main__":
    sys.exit(main())
