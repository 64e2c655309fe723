#!/usr/bin/env python3
"""Chain ports of a level's final netlist, as the functional constraints take them out of timing:
check_chain_ports.py corr|top NETLIST [--partition PARTITION_NETLIST] [--fault NAME]

The functional constraints set a false path from every scan_in port and to every scan_out port: with scan_en low
the chain ports carry no functional data (Hinsdale-RIM specification, section Scan). This holds if the netlist is
wired so:

  in      every scan_in bit reaches, through buffers and inverters only, nothing but the scan input (SI) of scan
          flops and, at the top, the partitions' scan_in pins;
  select  each of those flops takes its scan enable (SE) from the scan_en port, through buffers and pairs of
          inverters only, so that with scan_en low the flop loads its functional input and the SI pin is not read;
  out     every scan_out bit is driven, through buffers and inverters only, by the inverted output (QN) of a scan
          flop or, at the top, by a partition's scan_out pin;
  end     at the top, every partition's scan_out bit reaches, through buffers and inverters only, nothing but the
          top's scan_out ports or the SI pins of scan flops under scan_en.

The exit code is 0 only when the netlist was read, every chain port was found, and every rule holds. --fault RULE
damages the netlist as read, for the fault runs, so that the rule named must fail:

  in      the first flop on a scan_in bit takes that bit at its functional input D as well
  select  that flop's SE is tied to its own D net
  out     the cell that drives scan_out[0] takes its input from a functional net (the D net of a flop)
  end     (top) a gate input of the top's logic is moved onto a partition's scan_out net
"""
import collections
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"chain ports: {message} FAIL")
    sys.exit(1)


def tokens_of(text):
    # Escaped identifiers run to the next white space; everything else splits on punctuation.
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|[(){},.;:\[\]]|\S", text)


def bus_bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, text, module):
        start = re.search(rf"^module\s+{module}\b", text, re.M)
        if not start:
            fail(f"no module {module} in the netlist")
        end = text.index("endmodule", start.start())
        body = text[start.start():end]
        self.ports = {}
        for direction, msb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?([^;]+);", body, re.M):
            for name in names.replace(",", " ").split():
                self.ports[name] = (direction, int(msb) + 1 if msb else 1)
        self.cells = {}
        self.pins = collections.defaultdict(list)
        statements = body.split(";")
        for statement in statements[1:]:
            words = tokens_of(statement)
            if len(words) < 3 or words[0] in ("input", "output", "wire", "assign", "module", "endmodule") or \
                    words[2] != "(":
                if words and words[0] == "assign":
                    fail(f"an assign statement is not read: {statement.strip()[:80]}")
                continue
            kind, name = words[0], words[1].lstrip("\\")
            connections = {}
            index = 3
            while index < len(words):
                if words[index] == "." and index + 2 < len(words):
                    pin = words[index + 1]
                    depth, index, value = 0, index + 2, []
                    while index < len(words):
                        word = words[index]
                        depth += word == "("
                        depth -= word == ")"
                        if depth == 0:
                            break
                        if word not in ("(", "{", "}", ","):
                            value.append(word.lstrip("\\"))
                        index += 1
                    connections[pin] = value
                index += 1
            self.cells[name] = (kind, connections)
            for pin, nets in connections.items():
                for position, net in enumerate(nets):
                    self.pins[net].append((name, kind, pin, position, len(nets)))

    def net_of(self, cell, pin):
        nets = self.cells[cell][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def sinks(self, net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for cell, kind, pin, _, _ in self.pins.get(net, []):
            if pin in OUTPUT_PINS or (kind == "rim_corr" and pin == "scan_out"):
                continue
            if PASS_THROUGH.match(kind) and pin == "A":
                found += self.sinks(self.net_of(cell, "Y"), seen)
            else:
                found.append((cell, kind, pin))
        if net in self.ports and self.ports[net][0] == "output" or \
                any(net == bit for name, (direction, width) in self.ports.items() if direction == "output"
                    for bit in bus_bits(name, width)):
            found.append(("port", "output", net))
        return found

    def source(self, net, hops=0):
        for cell, kind, pin, _, _ in self.pins.get(net, []):
            if pin in OUTPUT_PINS or (kind == "rim_corr" and pin == "scan_out"):
                if PASS_THROUGH.match(kind) and hops < 64:
                    return self.source(self.net_of(cell, "A"), hops + 1)
                return (cell, kind, pin)
        return ("port", "input", net)


def damage(netlist, rule, level):
    """Rewire the netlist as read so that the rule must fail."""
    def move(cell, pin, net):
        old = netlist.net_of(cell, pin)
        kind = netlist.cells[cell][0]
        netlist.pins[old] = [entry for entry in netlist.pins[old] if not (entry[0] == cell and entry[2] == pin)]
        netlist.cells[cell][1][pin] = [net]
        netlist.pins[net].append((cell, kind, pin, 0, 1))

    flops = [cell for bit in bus_bits("scan_in", netlist.ports["scan_in"][1])[::-1] for cell, kind, pin in netlist.sinks(bit)
             if SCAN_FLOP.match(kind) and pin == "SI"]
    if not flops:
        fail("fault: no scan flop on a scan_in bit")
    flop = flops[0]
    if rule == "in":
        move(flop, "D", netlist.net_of(flop, "SI"))
    elif rule == "select":
        move(flop, "SE", netlist.net_of(flop, "D"))
    elif rule == "out":
        net = "scan_out[0]"
        while True:
            driver = next(entry for entry in netlist.pins[net] if entry[2] in OUTPUT_PINS or entry[2] == "scan_out")
            if not PASS_THROUGH.match(driver[1]):
                fail("fault: scan_out[0] has no buffer to rewire")
            if not PASS_THROUGH.match(netlist.source(netlist.net_of(driver[0], "A"))[1]):
                break
            net = netlist.net_of(driver[0], "A")
        move(driver[0], "A", netlist.net_of(flop, "D"))
    elif rule == "end":
        if level != "top":
            fail("fault: the end rule is the top's")
        partition = next(cell for cell, (kind, _) in netlist.cells.items() if kind == "rim_corr")
        net = netlist.cells[partition][1]["scan_out"][0]
        gate = next(cell for cell, (kind, _) in netlist.cells.items() if kind.startswith("NAND2"))
        move(gate, "A", net)
    print(f"fault {rule}: netlist rewired at {flop if rule != 'end' else gate}")


def main():
    args = sys.argv[1:]
    fault = None
    if "--fault" in args:
        at = args.index("--fault")
        if at + 1 >= len(args) or args[at + 1] not in ("in", "select", "out", "end"):
            fail("--fault takes in, select, out or end")
        fault = args[at + 1]
        del args[at:at + 2]
    partition = None
    if "--partition" in args:
        at = args.index("--partition")
        partition = args[at + 1]
        del args[at:at + 2]
    if len(args) != 2 or args[0] not in ("corr", "top") or (args[0] == "top") != bool(partition):
        sys.exit(__doc__)
    level, path = args
    for file in [path] + ([partition] if partition else []):
        if not pathlib.Path(file).is_file():
            fail(f"no netlist {file}")
    netlist = Netlist(pathlib.Path(path).read_text(), "rim_corr" if level == "corr" else "rim_top")
    if fault:
        damage(netlist, fault, level)

    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"no port {port}")
    scan_in = bus_bits("scan_in", netlist.ports["scan_in"][1])
    scan_out = bus_bits("scan_out", netlist.ports["scan_out"][1])
    misses = []

    # Nets that carry scan_en itself: reached from the port through buffers and an even number of inverters
    parity_of, queue = {}, [("scan_en", 0)]
    while queue:
        net, parity = queue.pop()
        if net is None or net in parity_of:
            if net is not None and parity_of[net] != parity:
                fail(f"net {net} carries scan_en both ways")
            continue
        parity_of[net] = parity
        for cell, kind, pin, _, _ in netlist.pins.get(net, []):
            if PASS_THROUGH.match(kind) and pin == "A":
                queue.append((netlist.net_of(cell, "Y"), parity ^ kind.startswith("INV")))
    enable_nets = {net for net, parity in parity_of.items() if parity == 0}

    def scan_input(cell, kind, pin, rule, origin):
        if SCAN_FLOP.match(kind) and pin == "SI":
            if netlist.net_of(cell, "SE") not in enable_nets:
                misses.append(f"select: {cell} takes {origin} at SI, and its SE is not scan_en")
            return True
        return False

    partitions = {name for name, (kind, _) in netlist.cells.items() if kind == "rim_corr"}
    if level == "top" and len(partitions) != 8:
        fail(f"the top holds {len(partitions)} partitions, not 8")
    flops_reached = 0
    for bit in scan_in:
        reached = netlist.sinks(bit)
        if not reached:
            misses.append(f"in: {bit} reaches nothing")
        for cell, kind, pin in reached:
            if scan_input(cell, kind, pin, "in", bit):
                flops_reached += 1
            elif not (kind == "rim_corr" and pin == "scan_in"):
                misses.append(f"in: {bit} reaches {kind} {cell} pin {pin}")

    for bit in scan_out:
        cell, kind, pin = netlist.source(bit)
        if not ((SCAN_FLOP.match(kind) and pin == "QN") or (kind == "rim_corr" and pin == "scan_out")):
            misses.append(f"out: {bit} is driven by {kind} {cell} pin {pin}")

    partition_outs = 0
    if level == "top":
        width = Netlist(pathlib.Path(partition).read_text(), "rim_corr").ports.get("scan_out", (None, 0))[1]
        if not width:
            fail("the partition netlist has no scan_out port")
        for name in sorted(partitions):
            nets = netlist.cells[name][1].get("scan_out", [])
            if len(nets) != width:
                fail(f"{name} connects {len(nets)} scan_out bits of {width}")
            for net in nets:
                partition_outs += 1
                for cell, kind, pin in netlist.sinks(net):
                    if kind == "output" and cell == "port" and pin in scan_out:
                        continue
                    if not scan_input(cell, kind, pin, "end", f"{name} scan_out"):
                        misses.append(f"end: {name} scan_out net {net} reaches {kind} {cell} pin {pin}")

    print(f"read {len(netlist.cells)} cells: {len(scan_in)} scan_in bits reach {flops_reached} scan inputs"
          + (f" and the partitions' scan_in pins; {partition_outs} partition scan_out bits" if level == "top" else "")
          + f"; {len(scan_out)} scan_out bits")
    for miss in misses[:40]:
        print(miss)
    if misses:
        fail(f"{len(misses)} misses")
    print("chain ports: in, select, out" + (" and end" if level == "top" else "") + " hold PASS")


if __name__ == "__main__":
    main()
