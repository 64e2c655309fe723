#!/usr/bin/env python3
"""Sign-off power by RTL unit and class, for the partition or the block."""

import argparse
import collections
import csv
import glob
import math
import re
import sys

from power_classes import CLASSES, STANDARD_CELL, Failed, classify, level, macro_figures, read_instances, read_report

UNIT_HELP = """\
Every named register, clock gate, tie cell and macro belongs to the RTL unit of its instance
name. Every cell that the tools made (_N_, rebuffer*, hold*, input*, output*, clkbuf*,
load_slew*, remap*, clockgate$*, scan_out_buffer*, port_buffer*) is shared equally among the
units of the registers, clock gates, macros and partition pins that its outputs reach through
other such cells. A cell that reaches only output ports is shared among the units that drive
it instead, and one that touches nothing but ports counts under "ports". The SRAMs count once
at the specification's figure, as in the power by class, and at the top the partitions count
at the partition run's class sums.

The class sums of the table must equal those of the power by class to 1 nW, and every row of
the power table must name a cell of the netlist (fill and tap aside) and the reverse.
"""

TOLERANCE_MW = 1e-6
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
TOOL_NAMES = re.compile(r"^(_\d+_|rebuffer\d+|hold\d+|input\d+|output\d+|clkbuf_\w+|load_slew\d+|remap\d+"
                        r"|clockgate\$_\d+|scan_out_buffer_\d+|port_buffer_\d+)$")
LANE = re.compile(r"^g_delay\[\d+\]\.g_antenna\[\d+\]\.u_lane\.(\w+)")

# RTL units by instance name
CORR_UNITS = [
    ("lane products", r"^(real_|imag_|term_)|^u_product_gate$"),
    ("lane sums", r"^sum_|^u_accumulate_gate$"),
    ("lane holding pair", r"^hold_|^u_hold_gate$"),
    ("lane chip copies", r"^(chip|first)$|^u_chip_gate$"),
]
CORR_BLOCKS = {
    "u_lane_gate": "lanes' shared clock gate",
    "u_replica": "chip path",
    "u_taps": "sample taps",
    "u_magnitude": "magnitude stages",
    "u_update": "power sum and partial-sum store",
    "u_search": "local search",
    "u_requester": "crossbar request port",
    "u_bank": "crossbar return and bank port",
    "u_ports": "port registers",
    "u_readout": "readout",
}
TOP_BLOCKS = {
    "u_xbar": "crossbar spine",
    "u_ring_writer": "ring writer",
    "u_sequencer": "sequencer",
    "u_merge": "merge and threshold",
    "u_report": "report",
    "u_regs": "registers",
    "u_command": "registers",
    "u_status": "registers",
    "u_reset_sync": "registers",
}
PARTITIONS = "partitions"
SRAMS = "SRAMs"
PORTS = "ports"
SPARES = "spare cells"
FILL = "fill and tap"
CORR_ORDER = [name for name, _ in CORR_UNITS] + list(CORR_BLOCKS.values()) + [SRAMS]
TOP_ORDER = list(dict.fromkeys(TOP_BLOCKS.values())) + [PARTITIONS]
TAIL_ORDER = [PORTS, SPARES, FILL]
SHORT_CLASSES = ["SRAMs", "clock", "flops", "hold", "logic", "spares", "fill"]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells, ports and nets of a run's final.v, with the pin directions of its macros."""

    def __init__(self, run):
        self.path = f"{run}/layout/final.v"
        try:
            text = open(self.path).read()
        except OSError as error:
            raise Failed(f"can't read {self.path}: {error.strerror}")
        self.macro_outputs = read_macro_outputs(run)
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.read(text)

    def read(self, text):
        start = text.find("module ")
        end = text.rfind("endmodule")
        if start < 0 or end < 0:
            raise Failed(f"{self.path}: no module")
        header = text.index(";", start)
        self.top = text[start + 7:header].split("(")[0].strip()
        line = text.count("\n", 0, header) + 1
        for statement in text[header + 1:end].split(";"):
            number = line
            line += statement.count("\n")
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] == "wire":
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1], number)
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Failed(f"{self.path} line {number}: unparsed '{statement[:80]}'")
            cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
            if name in self.instances:
                raise Failed(f"{self.path} line {number}: instance {name} appears twice")
            self.instances[name] = (cell, self.connections(body, number))

        # Drivers and loads
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = (None, name)
            else:
                self.loads[name].append((None, name))
        for name, (cell, pins) in self.instances.items():
            if not STANDARD_CELL.match(cell) and not self.macro_outputs.get(cell):
                raise Failed(f"{self.path}: no view with the output pins of macro {cell} ({name})")
            outputs = self.macro_outputs.get(cell, OUTPUT_PINS)
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    if net in self.drivers:
                        raise Failed(f"{self.path}: net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, direction, rest, number):
        match = re.match(r"^(\[(\d+):(\d+)\]\s*)?([\w$]+)$", rest.strip())
        if not match:
            raise Failed(f"{self.path} line {number}: unparsed port '{rest.strip()}'")
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[name] = direction

    def connections(self, body, number):
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(,|$)", body):
            pin, value = match.group(1), match.group(2)
            if value.startswith("{"):
                nets = [part.strip() for part in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    if net and not re.match(r"^\d+'[bh]", net):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = unescape(net)
            elif value and not re.match(r"^\d+'[bh]", value):
                pins[pin] = unescape(value)
        stripped = re.sub(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(,|$)", "", body).strip()
        if stripped:
            raise Failed(f"{self.path} line {number}: unparsed connection '{stripped[:80]}'")
        return pins

    def outputs(self, name):
        cell, pins = self.instances[name]
        outputs = self.macro_outputs.get(cell, OUTPUT_PINS)
        return [net for pin, net in pins.items() if pin in outputs or pin.split("[")[0] in outputs]

    def inputs(self, name):
        cell, pins = self.instances[name]
        outputs = self.macro_outputs.get(cell, OUTPUT_PINS)
        return [net for pin, net in pins.items() if not (pin in outputs or pin.split("[")[0] in outputs)]


def read_macro_outputs(run):
    """Output pins of each macro, from the views that the run read (macros/CELL/signoff_view.lef)."""
    outputs = {}
    for path in sorted(glob.glob(f"{run}/macros/*/signoff_view.lef")):
        macro = path.split("/")[-2]
        outputs[macro] = set()
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


class Activity(dict):
    """Toggle rate per second and duty of every pin and port of a run's workload."""

    def __init__(self, run):
        super().__init__()
        self.path = f"{run}/activity/activity.tcl"
        pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
        try:
            handle = open(self.path)
        except OSError as error:
            raise Failed(f"can't read {self.path}: {error.strerror}")
        # The sign-off's loop that applies the table follows the last entry.
        applier = None
        with handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if applier is None and line.startswith("foreach "):
                    applier = number
                if applier is not None:
                    if line.startswith("set "):
                        raise Failed(f"{self.path} line {number}: an entry after the loop of line {applier}")
                    continue
                match = pattern.match(line)
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except (AttributeError, ValueError):
                    raise Failed(f"{self.path} line {number}: unparsed '{line[:80]}'")
                if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                    raise Failed(f"{self.path} line {number}: no rate and duty '{line[:80]}'")
                key = re.sub(r"\\([\[\]$])", r"\1", match.group(1))
                self[key] = (rate, duty)
        if "clk_core" not in self or not self["clk_core"][0]:
            raise Failed(f"{self.path}: no toggles of clk_core")

    def port(self, name):
        if name not in self or not self[name][0]:
            raise Failed(f"{self.path}: no toggles of port {name}")
        return self[name][0]

    def rate(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self:
            raise Failed(f"{self.path}: no activity for {key}")
        return self[key][0]


class Units:
    """RTL unit of every cell of a level's netlist, shared by reach for the cells that the tools made."""

    def __init__(self, netlist, srams, partition_top=None):
        self.netlist = netlist
        self.srams = srams
        self.partition_top = partition_top
        self.corr = partition_top is None
        self.forward = {}
        self.backward = {}

    def named(self, name, cell):
        """Unit of an instance by its name, None for a cell that the tools made."""
        if cell in self.srams:
            return SRAMS
        if self.partition_top and cell == self.partition_top:
            return PARTITIONS
        if name.startswith("spare_c"):
            return SPARES
        if TOOL_NAMES.match(name):
            return None
        if self.corr:
            match = LANE.match(name)
            if match:
                for unit, pattern in CORR_UNITS:
                    if re.search(pattern, match.group(1)):
                        return unit
                raise Failed(f"lane instance {name} is in no lane unit")
            block = name.split(".")[0]
            if block in CORR_BLOCKS:
                return CORR_BLOCKS[block]
        else:
            block = name.split(".")[0]
            if block in TOP_BLOCKS:
                return TOP_BLOCKS[block]
            if re.match(r"^u_corr\d+(_\d+)?$", block):
                return PARTITIONS
        raise Failed(f"instance {name} ({cell}) is in no unit and not a name that the tools give")

    def terminal(self, name):
        """Unit that a load pin of this instance stands for, or None to pass through it."""
        cell = self.netlist.instances[name][0]
        unit = self.named(name, cell)
        if unit == SRAMS:
            return self.named(name.split(".")[0], "")
        return unit

    def reach(self, net, memo, step):
        """Set of units at the end of every path from net, walked by step."""
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if not expanded:
                if current in open_nets:
                    raise Failed(f"{self.netlist.path}: a loop of cells that the tools made through net {current}")
                open_nets.add(current)
                stack.append((current, True))
                for following in step(current, None):
                    if following not in memo:
                        stack.append((following, False))
                continue
            found = set()
            for following in step(current, found):
                found |= memo[following]
            memo[current] = frozenset(found)
            open_nets.discard(current)
        return memo[net]

    def forward_step(self, net, found):
        for name, pin in self.netlist.loads.get(net, []):
            if name is None:
                if found is not None:
                    found.add(("port", pin))
                continue
            unit = self.terminal(name)
            if unit is not None:
                if found is not None:
                    found.add(unit)
                continue
            yield from self.netlist.outputs(name)

    def backward_step(self, net, found):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return
        name, pin = driver
        if name is None:
            if found is not None:
                found.add(("port", pin))
            return
        unit = self.terminal(name)
        if unit is not None:
            if found is not None:
                found.add(unit)
            return
        yield from self.netlist.inputs(name)

    def share(self, name):
        """Units of an instance with the share of its power that each takes."""
        cell = self.netlist.instances[name][0]
        unit = self.named(name, cell)
        if unit is not None:
            return {unit: 1.0}
        units = set()
        for net in self.netlist.outputs(name):
            units |= self.reach(net, self.forward, self.forward_step)
        units = {unit for unit in units if isinstance(unit, str)}
        if not units:
            for net in self.netlist.inputs(name):
                units |= self.reach(net, self.backward, self.backward_step)
            units = {unit for unit in units if isinstance(unit, str)}
        if not units:
            return {PORTS: 1.0}
        return {unit: 1.0 / len(units) for unit in units}


def unit_table(run, limits, srams, partition_report=None):
    """Power of one level by unit and class in mW, after both checks on the class sums."""
    result = level(run, limits, srams, partition_report)
    rows, path = read_instances(run)
    netlist = Netlist(run)
    partition_top = partition_report and partition_report["top"]
    units = Units(netlist, srams, partition_top)
    parts = collections.defaultdict(lambda: collections.defaultdict(list))
    listed = set()

    for name, cell, power in rows:
        kind = classify(name, cell, srams, partition_top)
        listed.add(name)
        # Fill and tap cells are left out of the netlist.
        if kind == "fill and tap":
            parts[FILL][kind].append(power[3])
            continue
        if name not in netlist.instances:
            raise Failed(f"{path}: instance {name} ({cell}) is not in {netlist.path}")
        if netlist.instances[name][0] != cell:
            raise Failed(f"{path}: instance {name} is a {cell}, but a {netlist.instances[name][0]} in {netlist.path}")
        if kind == "partition":
            continue
        if kind == "SRAMs":
            parts[SRAMS][kind].append(srams[cell])
            continue
        for unit, share in units.share(name).items():
            parts[unit][kind].append(power[3] * share)
    missing = sorted(set(netlist.instances) - listed)
    if missing:
        raise Failed(f"{netlist.path}: {len(missing)} instances are not in {path}, such as {missing[0]}")

    table = {unit: {kind: math.fsum(values) for kind, values in classes.items()} for unit, classes in parts.items()}
    for kind in CLASSES:
        found = math.fsum(table[unit].get(kind, 0.0) for unit in table)
        if abs(found - result["sums"][kind]) > TOLERANCE_MW:
            raise Failed(f"{kind}: units add up to {found:.6f} mW, but the power by class gives "
                         f"{result['sums'][kind]:.6f} mW ({run})")
    result.update(table=table, netlist=netlist, units=units)
    return result


def format_table(title, table, order, extra=None):
    width = 11
    lines = [title, f"{'mW':<34}" + "".join(f"{kind:>{width}}" for kind in SHORT_CLASSES) + f"{'total':>{width}}"]
    rows = [unit for unit in order + TAIL_ORDER if unit in table] + sorted(set(table) - set(order) - set(TAIL_ORDER))
    for unit in rows + (list(extra) if extra else []):
        values = table[unit] if unit in table else extra[unit]
        lines.append(f"{unit:<34}" + "".join(f"{values.get(kind, 0.0):>{width}.3f}" for kind in CLASSES)
                     + f"{sum(values.values()):>{width}.3f}")
    return lines


def totals(table):
    return {kind: math.fsum(values.get(kind, 0.0) for values in table.values()) for kind in CLASSES}


def level_inputs(args):
    """SRAM figures of the level and, at the top, the partition report that the top's run read."""
    if bool(args.partition_run) != bool(args.partition_limits):
        raise Failed("--partition-run and --partition-limits go together")
    srams = macro_figures(args.partition_limits or args.limits)
    if not srams:
        raise Failed(f"{args.partition_limits or args.limits} gives no SRAM figure in [power.macro_mw]")
    if not args.partition_run:
        return srams, None
    partition = read_report(args.partition_run)
    top = read_report(args.run)
    if partition["sha256"] not in top.get("inputs", {}).values():
        raise Failed(f"{partition['path']} is not the partition report that {top['path']} read "
                     f"(no input with its SHA-256 {partition['sha256'][:12]})")
    return srams, partition


def run(args):
    srams, partition = level_inputs(args)
    lines, records = [], []

    if not partition:
        corr = unit_table(args.run, args.limits, srams)
        name = corr["report"]["name"]
        lines.append(f"{name}: {corr['report']['path']}, {len(corr['netlist'].instances)} cells in "
                     f"{corr['netlist'].path}; class sums reproduced to 1 nW PASS")
        lines.append("")
        lines += format_table(f"{name} by unit and class", corr["table"], CORR_ORDER,
                              {"total": totals(corr["table"])})
        records += [(name, unit, kind, value) for unit, values in corr["table"].items() for kind, value in values.items()]
        return lines, records

    corr = level(args.partition_run, args.partition_limits, srams)
    top = unit_table(args.run, args.limits, srams, partition)
    copies = top["counts"]["partition"]
    if not copies:
        raise Failed(f"{args.run} holds no instance of {partition['top']}")
    name = top["report"]["name"]
    inside = {kind: copies * corr["sums"][kind] for kind in CLASSES}
    own = totals(top["table"])
    block = {kind: own[kind] + inside[kind] for kind in CLASSES}
    lines.append(f"{name}: {top['report']['path']}, {len(top['netlist'].instances)} cells in {top['netlist'].path}, "
                 f"{copies} partitions of {partition['name']}; class sums reproduced to 1 nW PASS")
    lines.append("")
    lines += format_table(f"{name} by unit and class (the partitions' row holds the top's cells that reach "
                          f"their pins)", top["table"], TOP_ORDER,
                          {"top's own cells": own, f"{partition['name']} x {copies}": inside, "block": block})
    records += [(name, unit, kind, value) for unit, values in top["table"].items() for kind, value in values.items()]
    records += [(name, f"{partition['name']} x {copies}", kind, value) for kind, value in inside.items()]
    return lines, records


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=UNIT_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off folder of the level")
    parser.add_argument("--limits", required=True, help="locked limits of the level")
    parser.add_argument("--partition-run", help="for the top: the partition's sign-off folder")
    parser.add_argument("--partition-limits", help="for the top: the partition's locked limits")
    parser.add_argument("--text", help="copy of the table")
    parser.add_argument("--csv", help="table as CSV, one row a unit and class")
    args = parser.parse_args()

    try:
        lines, records = run(args)
    except Failed as error:
        print(f"power units: {error} FAIL")
        return 1

    text = f"Written by scripts/power_units.py from {args.run}\n\n" + "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write("# written by scripts/power_units.py\n")
            writer = csv.writer(handle)
            writer.writerow(["level", "unit", "class", "power_mw"])
            for name, unit, kind, value in sorted(records, key=lambda record: (record[1], CLASSES.index(record[2]))):
                writer.writerow([name, unit, kind, f"{value:.6f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
