#!/usr/bin/env python3
"""Hold buffers of a routed netlist, by the class of path that each chain pads."""

import argparse
import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                    directions[(macro, pin.split("[")[0])] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, top):
    text = open(path).read()
    start = text.find(f"module {top} ")
    if start < 0:
        start = text.find(f"module {top}(")
    if start < 0:
        sys.exit(f"hold classes: module {top} not found in {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, width, rest in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
        for name in rest.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width.strip("[] ").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = re.sub(r"\s+", "", net)
            if net.startswith("{"):
                bits = net.strip("{}").split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name.replace("\\", "")] = (cell, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="", help="master name of hardened partitions at this level")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)

    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((cell, pin), directions.get((cell, pin.split("[")[0])))
            if direction is None:
                direction = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def is_hold(name):
        return name.startswith(args.prefix) and name in instances

    def is_buffer(name):
        return name in instances and re.match(r"(BUF|HB)", instances[name][0]) is not None

    def source_of(name):
        seen = set()
        while is_buffer(name) and name not in seen:
            seen.add(name)
            net = instances[name][1].get("A")
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "port":
                return driver
            name = driver[0]
        cell = instances[name][0]
        return ("cell", name, cell, drivers.get(instances[name][1].get("Y"), ("", ""))[1])

    def sinks_of(name, seen=None):
        seen = seen if seen is not None else set()
        found = []
        if name in seen:
            return found
        seen.add(name)
        net = instances[name][1].get("Y")
        for load, pin in loads.get(net, []):
            if is_buffer(load):
                found += sinks_of(load, seen)
            else:
                found.append((load, instances[load][0], pin))
        if net in ports and ports[net] == "output":
            found.append((net, "port", net))
        return found

    holds = [name for name in instances if is_hold(name)]
    classes = collections.Counter()
    examples = {}
    for name in holds:
        source = source_of(name)
        sinks = sinks_of(name)
        source_cell = source[2] if source[0] == "cell" else ""
        source_is_partition = bool(args.partition) and source_cell == args.partition
        sink_partition = any(cell == args.partition for _, cell, _ in sinks) if args.partition else False
        if any(pin == "SI" for _, _, pin in sinks):
            kind = "scan hop"
        elif source[0] == "port":
            kind = "input port"
        elif any(cell == "port" for _, cell, _ in sinks):
            kind = "output port"
        elif source_is_partition and sink_partition:
            kind = "partition to partition"
        elif source_is_partition:
            kind = "partition to spine"
        elif sink_partition:
            kind = "spine to partition"
        elif any(cell.startswith("fakeram") for _, cell, _ in sinks):
            kind = "into SRAM"
        elif source_cell.startswith("fakeram"):
            kind = "from SRAM"
        else:
            kind = "other"
        classes[kind] += 1
        examples.setdefault(kind, (name, source, sinks[:2]))

    label = args.label or args.top
    print(f"hold buffers of {label}: {len(holds)} ({args.prefix}* in {args.netlist})")
    for kind, count in classes.most_common():
        print(f"  {kind:24s} {count:6d}")
    for kind, (name, source, sinks) in examples.items():
        print(f"example {kind}: {name} from {source[1]} to {', '.join(f'{s[0]}/{s[2]}' for s in sinks)}")
    if not holds:
        sys.exit(f"hold classes: no {args.prefix}* instance in {args.netlist}")


if __name__ == "__main__":
    main()
