#!/usr/bin/env python3
"""Clock gate enables, register changes and bus toggles per cycle, from a value change dump of the RTL."""

import argparse
import collections
import csv
import re
import sys


class Failed(Exception):
    pass


# RTL
class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.gates = {}
        self.clocked = collections.defaultdict(set)
        self.feeds = collections.defaultdict(set)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_end(text, start):
    """Index after the end that closes the begin at start."""
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    raise Failed("a begin without its end")


def read_rtl(paths, gate_module):
    modules = {}
    texts = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise Failed(f"can't read {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = Module(match.group(1))
            texts[match.group(1)] = (path, match.group(2))
    if gate_module not in modules:
        raise Failed(f"no module {gate_module} in the RTL")

    names = "|".join(sorted(modules, key=len, reverse=True))
    instance = re.compile(rf"\b({names})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.S)
    register = re.compile(r"^\s*(?:[\w']+\s*:\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)*<=")
    for name, (path, text) in texts.items():
        module = modules[name]
        module.text = text

        # Instances and the clock gates' outputs
        for match in instance.finditer(text):
            kind, label = match.group(1), match.group(2)
            module.instances[label] = kind
            body = text[match.end():text.index(");", match.end())]
            for net in re.findall(r"\.\w+\s*\(\s*(\w+)\s*\)", body):
                module.feeds[net].add(label)
            if kind != gate_module:
                continue
            clock = re.search(r"\.gated_clk\s*\(\s*(\w+)\s*\)", body)
            if not clock:
                raise Failed(f"{path}: gate {label} has no plain gated_clk net")
            module.gates[label] = clock.group(1)

        # Registers of each clock
        for match in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)\s*", text):
            start = match.end()
            end = block_end(text, start) if re.match(r"begin\b", text[start:]) else text.index(";", start) + 1
            body = text[start:end]
            for line in re.split(r"[\n;]", body):
                found = register.match(line)
                if found:
                    module.clocked[match.group(1)].add(found.group(1))
    return modules


# Value change dump
class Dump:
    """Scopes and signals of a dump's header; the stream stays open at the first change."""

    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise Failed(f"can't read {path}: {error.strerror}")
        self.signals = {}
        self.children = collections.defaultdict(list)
        self.timescale = None
        scope = []
        for line in self.handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
                self.children[".".join(scope[:-1])].append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                self.signals[".".join(scope + [name])] = (code, width)
            elif words[0] == "$timescale":
                self.timescale = words[1] if len(words) > 2 and words[1] != "$end" else next(self.handle).strip()
            elif words[0] == "$enddefinitions":
                break
        else:
            raise Failed(f"{path}: no end of definitions")
        if self.timescale != "1ps":
            raise Failed(f"{path}: timescale {self.timescale}, not 1ps")

    def signal(self, path):
        if path not in self.signals:
            raise Failed(f"{self.path}: no signal {path}")
        return self.signals[path]


def find_gates(dump, modules, dut, top_module, gate_module):
    """Each clock gate of the dump with its enable and the registers that its clock drives."""
    gates = []
    stack = [(dut, top_module, dut)]
    while stack:
        scope, kind, module_scope = stack.pop()
        module = modules[kind]
        for child in dump.children.get(scope, []):
            base = re.sub(r"\[\d+\]$", "", child)
            path = f"{scope}.{child}"
            if base not in module.instances:
                stack.append((path, kind, module_scope))
                continue
            child_kind = module.instances[base]
            if child_kind != gate_module:
                if child_kind in modules:
                    stack.append((path, child_kind, path))
                continue
            names = module.clocked.get(module.gates[base], set())
            # A gate ahead of other gates counts the registers behind the gates of the instances that it clocks.
            fed = {label for label in module.feeds.get(module.gates[base], set()) if label != base}
            if not names and fed:
                gates.append({"gate": path[len(dut) + 1:], "enable": dump.signal(f"{path}.enable")[0],
                              "clock": dump.signal(f"{path}.clk")[0], "registers": [], "bits": 0,
                              "codes": set(), "feeds": sorted(fed)})
                continue
            macro_clock = re.search(rf"\.(?!gated_clk\b)\w+\s*\(\s*{module.gates[base]}\s*\)", module.text)
            if not names and macro_clock and not fed:
                gates.append({"gate": path[len(dut) + 1:], "enable": dump.signal(f"{path}.enable")[0],
                              "clock": dump.signal(f"{path}.clk")[0], "registers": [], "bits": 0,
                              "codes": set(), "macro": True})
                continue
            if not names:
                raise Failed(f"gate {path} drives {module.gates[base]}, which clocks no register in {kind}")
            signals = {}
            for name in sorted(names):
                found = registers(dump, module, scope, module_scope, name)
                if not found:
                    raise Failed(f"{dump.path}: no signal of register {name} above {scope}")
                signals.update(found)
            gates.append({"gate": path[len(dut) + 1:], "enable": dump.signal(f"{path}.enable")[0],
                          "clock": dump.signal(f"{path}.clk")[0],
                          "registers": sorted(names), "bits": sum(width for _, width in signals.values()),
                          "codes": {code for code, _ in signals.values()}})
    for gate in gates:
        if "feeds" not in gate:
            continue
        inner = [other for other in gates if "feeds" not in other
                 and any(feed in other["gate"].split(".") for feed in gate["feeds"])]
        if not inner:
            # A gate in front of a macro: the macro holds no register of the RTL to watch.
            gate["macro"] = True
            continue
        gate["codes"] = set().union(*(other["codes"] for other in inner))
        gate["bits"] = sum(other["bits"] for other in inner)
        gate["registers"] = sorted({name for other in inner for name in other["registers"]})
    return sorted(gates, key=lambda gate: gate["gate"])


def registers(dump, module, scope, module_scope, name):
    """Signals of a register, looked up from the gate's scope out to its module's, then in the module's
    generate blocks."""
    def here(where):
        return {path: value for path, value in dump.signals.items()
                if path.startswith(where + ".") and "." not in path[len(where) + 1:]
                and re.fullmatch(rf"{re.escape(name)}(\[\d+\])*", path[len(where) + 1:])}

    while True:
        found = here(scope)
        if found or scope == module_scope or "." not in scope:
            break
        scope = scope.rsplit(".", 1)[0]
    blocks = [module_scope]
    while blocks and not found:
        where = blocks.pop()
        for child in dump.children.get(where, []):
            if re.sub(r"\[\d+\]$", "", child) not in module.instances:
                found.update(here(f"{where}.{child}"))
                blocks.append(f"{where}.{child}")
    return found


def find_bus(dump, dut, spec):
    data, valid = spec.split(":")
    data_code, data_width = dump.signal(f"{dut}.{data}")
    valid_code, lanes = dump.signal(f"{dut}.{valid}")
    if data_width % lanes:
        raise Failed(f"{data} ({data_width} bits) does not split into the {lanes} lanes of {valid}")
    return {"bus": data, "valid": valid, "data": data_code, "valid_code": valid_code, "lanes": lanes,
            "width": data_width // lanes}


def scan(dump, clock, gates, buses):
    """Count per rising edge of each gate's clock: open gates and gates behind which a register changes;
    and per rising edge of the design's clock the bus toggles."""
    clocks = {clock} | {gate["clock"] for gate in gates}
    watched = clocks | {gate["enable"] for gate in gates} | {bus["data"] for bus in buses} | \
        {bus["valid_code"] for bus in buses}
    owners = collections.defaultdict(list)
    for index, gate in enumerate(gates):
        watched |= gate["codes"]
        for code in gate["codes"]:
            owners[code].append(index)
    values = {code: None for code in watched}
    changed = {}
    cycles = collections.Counter()
    for gate in gates:
        gate.update(opened=0, changed=0, idle_open=0, stray=0)
    for bus in buses:
        bus.update(cycles_invalid=0, toggles_invalid=0, bits=0, bits_invalid=0, cycles_toggled=0)

    def finish():
        rose = {code for code in clocks if values[code] == "0" and changed.get(code) == "1"}
        touched = set()
        for code, value in changed.items():
            if code in owners and values[code] is not None and value != values[code]:
                touched.update(owners[code])
        cycles.update(rose)
        for index, gate in enumerate(gates):
            if gate["clock"] in rose:
                opened = values[gate["enable"]] == "1"
                gate["opened"] += opened
                gate["changed"] += index in touched
                gate["idle_open"] += opened and index not in touched
            elif index in touched:
                gate["stray"] += 1
        if clock in rose:
            for bus in buses:
                count_bus(bus, values)
        values.update(changed)
        changed.clear()

    # The first step holds the initial values, which are no change.
    start = True
    for line in dump.handle:
        first = line[0]
        if first == "#":
            if start:
                values.update(changed)
                changed.clear()
                start = False
            else:
                finish()
        elif first in "01xz":
            code = line[1:].rstrip("\n")
            if code in watched:
                changed[code] = first
        elif first == "b":
            value, code = line[1:].split()
            if code in watched:
                changed[code] = value
        elif first in "r$\n":
            continue
        else:
            raise Failed(f"{dump.path}: unparsed '{line.strip()[:60]}'")
    finish()
    if not cycles[clock]:
        raise Failed(f"{dump.path}: the clock never rose")
    for gate in gates:
        gate["cycles"] = cycles[gate["clock"]]
        if gate["stray"]:
            raise Failed(f"a register behind {gate['gate']} changed off its clock's rising edge {gate['stray']} times")
    return cycles[clock]


def as_int(value):
    return int(value.replace("x", "0").replace("z", "0"), 2) if value is not None else 0


def count_bus(bus, values):
    """One cycle of a bus, from the values just before this rising edge and the one before it.

    The bench drives some buses between edges and the design drives others at the edge, so
    each cycle compares what the two edges sample, and the valid of the later edge qualifies
    the data."""
    new = as_int(values[bus["data"]])
    old = bus.get("last")
    bus["last"] = new
    if old is None:
        return
    valid = as_int(values[bus["valid_code"]])
    mask = (1 << bus["width"]) - 1
    for lane in range(bus["lanes"]):
        bits = ((old ^ new) >> (lane * bus["width"]) & mask).bit_count()
        bus["bits"] += bits
        bus["cycles_toggled"] += bits > 0
        if not valid >> lane & 1:
            bus["cycles_invalid"] += 1
            bus["toggles_invalid"] += bits > 0
            bus["bits_invalid"] += bits


def read_netlist_gates(path):
    if not path:
        return {}
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    return {row["gate"]: row for row in csv.DictReader(lines)}


def report(name, cycles, gates, buses, netlist):
    lines = [f"{name}: {cycles} cycles of the RTL's workload"]
    if gates:
        lines += ["", "Clock gates: share of cycles with the enable high, and with a register of the gate's "
                  "clock changing", f"{'gate':<46}{'bits':>6}{'enable':>8}{'change':>8}{'idle':>7}"
                  + (f"{'netlist open':>13}{'any >=':>8}{'any <=':>8}" if netlist else "")]
        for gate in sorted(gates, key=lambda gate: -gate["bits"] * gate["opened"]):
            share = {key: gate[key] / gate["cycles"] for key in ("opened", "changed", "idle_open")}
            row = (f"{gate['gate'][:46]:<46}{gate['bits']:>6}{share['opened']:>8.3f}{share['changed']:>8.3f}"
                   f"{share['idle_open']:>7.3f}") if not gate.get("macro") else \
                  (f"{gate['gate'][:46]:<46}{'macro':>6}{share['opened']:>8.3f}{'-':>8}{'-':>7}")
            if netlist:
                other = netlist.get(gate["gate"])
                if other is None:
                    raise Failed(f"gate {gate['gate']} is not in the netlist's gates")
                row += f"{float(other['open']):>13.3f}{float(other['any_low']):>8.3f}{float(other['any_high']):>8.3f}"
            lines.append(row)
    if buses:
        lines += ["", "Buses: cycles in which data bits toggle while their valid is low, as a share of all lane-cycles",
                  f"{'bus':<24}{'valid':<20}{'lanes':>6}{'invalid':>9}{'toggle':>8}{'toggle, invalid':>16}"
                  f"{'bits/cycle':>11}{'share of bits invalid':>22}"]
        for bus in buses:
            lane_cycles = cycles * bus["lanes"]
            lines.append(f"{bus['bus']:<24}{bus['valid']:<20}{bus['lanes']:>6}{bus['cycles_invalid'] / lane_cycles:>9.3f}"
                         f"{bus['cycles_toggled'] / lane_cycles:>8.3f}{bus['toggles_invalid'] / lane_cycles:>16.3f}"
                         f"{bus['bits'] / lane_cycles:>11.2f}{bus['bits_invalid'] / max(bus['bits'], 1):>22.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="value change dump of the run")
    parser.add_argument("--rtl", required=True, nargs="+", help="RTL files")
    parser.add_argument("--dut", required=True, help="scope of the design in the dump (bench.instance)")
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--clock", default="clk_core", help="clock port of the design")
    parser.add_argument("--gate-module", default="rim_clock_gate")
    parser.add_argument("--bus", action="append", default=[], help="DATA:VALID under the design's scope")
    parser.add_argument("--netlist-gates", help="gates CSV of the netlist's sign-off run, to set beside")
    parser.add_argument("--name", default="RTL")
    parser.add_argument("--text", help="copy of the tables")
    parser.add_argument("--csv", help="every gate and bus as CSV")
    args = parser.parse_args()

    try:
        modules = read_rtl(args.rtl, args.gate_module)
        if args.top not in modules:
            raise Failed(f"no module {args.top} in the RTL")
        dump = Dump(args.vcd)
        clock = dump.signal(f"{args.dut}.{args.clock}")[0]
        gates = find_gates(dump, modules, args.dut, args.top, args.gate_module)
        buses = [find_bus(dump, args.dut, spec) for spec in args.bus]
        cycles = scan(dump, clock, gates, buses)
        lines = report(args.name, cycles, gates, buses, read_netlist_gates(args.netlist_gates))
    except Failed as error:
        print(f"rtl activity: {error} FAIL")
        return 1

    text = f"Written by scripts/rtl_activity.py from {args.vcd}\n\n" + "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write("# written by scripts/rtl_activity.py\n")
            writer = csv.writer(handle)
            writer.writerow(["kind", "name", "bits_or_lanes", "enable_or_invalid", "change_or_toggle_invalid", "idle_open"])
            for gate in gates:
                writer.writerow(["gate", gate["gate"], gate["bits"], f"{gate['opened'] / gate['cycles']:.6f}",
                                 f"{gate['changed'] / gate['cycles']:.6f}", f"{gate['idle_open'] / gate['cycles']:.6f}"])
            for bus in buses:
                lane_cycles = cycles * bus["lanes"]
                writer.writerow(["bus", f"{bus['bus']}:{bus['valid']}", bus["lanes"],
                                 f"{bus['cycles_invalid'] / lane_cycles:.6f}", f"{bus['toggles_invalid'] / lane_cycles:.6f}", ""])
    return 0


if __name__ == "__main__":
    sys.exit(main())
