#!/usr/bin/env python3
"""Clock gates and ungated registers of a sign-off run, from the toggle rates of its workload."""

import argparse
import collections
import csv
import math
import re
import sys

from clock_tree import ClockTree
from power_classes import Failed, read_instances, read_report
from power_units import Activity, Netlist, Units, level_inputs

BOUNDS_NOTE = """\
A flop's toggles per cycle give the share of cycles in which it changes, but toggle rates
cannot say in how many cycles at least one flop behind a gate changes: that share lies
between the largest flop's share ("any >=") and the sum over the flops, capped at the
gate's open share ("any <=")."""


def register_name(name):
    """RTL register of a flop: the bit and the generate indices become [*]."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_name(name):
    return re.sub(r"\.u_cell$", "", name)


def measure(run, srams, partition_report):
    netlist = Netlist(run)
    activity = Activity(run)
    tree = ClockTree(netlist)
    units = Units(netlist, srams, partition_report and partition_report["top"])
    rows, path = read_instances(run)
    power = {name: values[3] for name, _, values in rows}
    for name in netlist.instances:
        if name not in power:
            raise Failed(f"{path}: no power for instance {name}")

    def cycles(port):
        return activity.port(port) / 2

    def change(flop):
        pins = netlist.instances[flop][1]
        pin = "QN" if "QN" in pins else "Q"
        return activity.rate(flop, pin) / cycles(tree_root[flop])

    tree_root = {}
    behind = collections.defaultdict(list)
    for kind, name, port, _, gate in tree.sinks:
        if kind == "flop":
            tree_root[name] = port
            behind[gate or port].append(name)
    below = collections.defaultdict(float)
    for name, (_, _, gate) in tree.buffers.items():
        if gate:
            below[gate] += power[name]

    # Gates
    gates = []
    for gate, (port, _, _) in tree.gates.items():
        flops = behind.get(gate, [])
        changes = [change(flop) for flop in flops]
        opened = activity.rate(gate, "GCLK") / (2 * cycles(port))
        gates.append({
            "gate": gate_name(gate), "unit": units.named(gate, netlist.instances[gate][0]) or shared(units, gate),
            "root": port, "open": opened, "flops": len(flops),
            "mean": sum(changes) / len(changes) if changes else 0.0, "max": max(changes, default=0.0),
            "any_low": max(changes, default=0.0), "any_high": min(opened, sum(changes)),
            "gate_mw": power[gate] + below[gate], "flops_mw": math.fsum(power[flop] for flop in flops)})
    gates.sort(key=lambda row: -(row["gate_mw"] + row["flops_mw"]))

    # Ungated registers
    registers = collections.defaultdict(list)
    for flop in behind.get("clk_core", []):
        registers[register_name(flop)].append(flop)
    ungated = []
    for register, flops in registers.items():
        changes = [change(flop) for flop in flops]
        ungated.append({"register": register, "unit": units.named(flops[0], netlist.instances[flops[0]][0]),
                        "flops": len(flops), "mean": sum(changes) / len(changes), "max": max(changes),
                        "flops_mw": math.fsum(power[flop] for flop in flops)})
    ungated.sort(key=lambda row: -row["flops_mw"])
    others = {"pclk": len(behind["pclk"])} if "pclk" in behind else {}
    return gates, ungated, others


def shared(units, gate):
    return "+".join(sorted(units.share(gate)))


def group(gates):
    """Gates of the same RTL instance in every lane or slot, as one row."""
    groups = collections.OrderedDict()
    for row in gates:
        key = re.sub(r"\[\d+\]", "[*]", row["gate"])
        key = re.sub(r"^clockgate\$_\d+$", "clockgate$_*", key)
        groups.setdefault(key, []).append(row)
    return groups


def format_gates(name, gates, ungated, others, limit):
    lines = [f"{name}: {len(gates)} clock gates", BOUNDS_NOTE, ""]
    header = (f"{'gate':<46}{'open':>7}{'flops':>6}{'chg mean':>9}{'max':>7}{'any >=':>7}{'any <=':>7}"
              f"{'gate+tree':>10}{'flops':>8}")
    lines.append(f"Gates by power, mW (first {limit})")
    lines.append(header)
    for row in gates[:limit]:
        lines.append(f"{row['gate'][:46]:<46}{row['open']:>7.3f}{row['flops']:>6}{row['mean']:>9.3f}{row['max']:>7.3f}"
                     f"{row['any_low']:>7.3f}{row['any_high']:>7.3f}{row['gate_mw']:>10.3f}{row['flops_mw']:>8.3f}")

    lines += ["", "Gates grouped over lanes and slots (open and change shares are means over the group)",
              f"{'gate':<46}{'n':>4}{'open':>7}{'flops':>6}{'chg mean':>9}{'max':>7}{'any >=':>7}{'any <=':>7}"
              f"{'gate+tree':>10}{'flops':>8}"]
    for key, rows in group(gates).items():
        count = len(rows)
        flops = sum(row["flops"] for row in rows)
        mean = sum(row["mean"] * row["flops"] for row in rows) / flops if flops else 0.0
        lines.append(f"{key[:46]:<46}{count:>4}{sum(row['open'] for row in rows) / count:>7.3f}{flops:>6}{mean:>9.3f}"
                     f"{max(row['max'] for row in rows):>7.3f}{sum(row['any_low'] for row in rows) / count:>7.3f}"
                     f"{sum(row['any_high'] for row in rows) / count:>7.3f}"
                     f"{sum(row['gate_mw'] for row in rows):>10.3f}{sum(row['flops_mw'] for row in rows):>8.3f}")

    flops = sum(row["flops"] for row in ungated)
    lines += ["", f"Registers on ungated clk_core: {flops} flops in {len(ungated)} registers, "
              f"{sum(row['flops_mw'] for row in ungated):.3f} mW"
              + "".join(f"; {count} flops on {port}" for port, count in others.items()),
              f"{'register':<50}{'unit':<24}{'flops':>6}{'chg mean':>9}{'max':>7}{'mW':>8}"]
    for row in ungated[:limit]:
        lines.append(f"{row['register'][:50]:<50}{row['unit'][:24]:<24}{row['flops']:>6}{row['mean']:>9.4f}"
                     f"{row['max']:>7.3f}{row['flops_mw']:>8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=BOUNDS_NOTE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off folder of the level")
    parser.add_argument("--limits", required=True, help="locked limits of the level")
    parser.add_argument("--partition-run", help="for the top: the partition's sign-off folder")
    parser.add_argument("--partition-limits", help="for the top: the partition's locked limits")
    parser.add_argument("--rows", type=int, default=25, help="gates and registers in the text tables")
    parser.add_argument("--text", help="copy of the tables")
    parser.add_argument("--csv", help="every gate as CSV")
    parser.add_argument("--ungated-csv", help="every ungated register as CSV")
    args = parser.parse_args()

    try:
        srams, partition = level_inputs(args)
        name = read_report(args.run)["name"]
        gates, ungated, others = measure(args.run, srams, partition)
    except Failed as error:
        print(f"clock gates: {error} FAIL")
        return 1

    text = f"Written by scripts/clock_gates.py from {args.run}\n\n" + \
        "\n".join(format_gates(name, gates, ungated, others, args.rows)) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    for path, rows in ((args.csv, gates), (args.ungated_csv, ungated)):
        if path:
            with open(path, "w", newline="") as handle:
                handle.write("# written by scripts/clock_gates.py\n")
                writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
                writer.writeheader()
                for row in rows:
                    writer.writerow({key: f"{value:.6f}" if isinstance(value, float) else value
                                     for key, value in row.items()})
    return 0


if __name__ == "__main__":
    sys.exit(main())
