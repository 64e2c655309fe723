#!/usr/bin/env python3
"""Port budgets of the partition for each mode, from its mode and port constraints."""
import argparse
import csv
import fnmatch
import os
import subprocess
import sys

from rtl_ports import load


def fail(message):
    print(f"budgets FAILED: {message}")
    sys.exit(1)


def headings(path):
    """The comment heading that stands over each line of a constraints file."""
    found = {}
    heading = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("#") and text.lstrip("#").strip():
                heading = text.lstrip("#").strip()
            found[number] = heading
    return found


def evaluate(mode_file):
    """Port delays of a mode, as the SDC evaluates them."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budgets.tcl")
    run = subprocess.run(["tclsh", script, mode_file], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"{mode_file} could not be evaluated: {run.stderr.strip()[-500:]}")
    records = []
    for line in run.stdout.splitlines():
        clock, period, direction, side, delay, path, number, patterns = line.split("\t")
        records.append({"clock": clock, "period": float(period), "direction": direction, "side": side,
                        "delay": float(delay), "path": path, "line": int(number), "patterns": patterns.split()})
    if not records:
        fail(f"{mode_file} sets no port delays")
    return records


parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("modes", nargs="+", help="mode SDCs, named DESIGN_MODE.sdc")
arguments = parser.parse_args()

bits = load(arguments.ports)
rows = []
for mode_file in arguments.modes:
    if not os.path.isfile(mode_file):
        fail(f"missing {mode_file}")
    # A grade's mode files end in its name, such as rim_corr_func_1200.sdc or rim_corr_func_1200lp.sdc
    words = os.path.splitext(os.path.basename(mode_file))[0].split("_")
    mode = words[-2] if words[-1][:1].isdigit() else words[-1]

    # One row a heading and direction, with its late and early delay
    groups = {}
    labels = {}
    for record in evaluate(mode_file):
        if record["path"] not in labels:
            labels[record["path"]] = headings(record["path"])
        heading = labels[record["path"]].get(record["line"])
        if heading is None:
            fail(f"{record['path']} line {record['line']} stands under no heading")
        group = groups.setdefault((heading, record["direction"]), {"patterns": [], "clock": record["clock"],
                                                                   "period": record["period"]})
        for pattern in record["patterns"]:
            if pattern not in group["patterns"]:
                group["patterns"].append(pattern)
        if group.get(record["side"], record["delay"]) != record["delay"]:
            fail(f"{heading}: two {record['side']} delays for {record['direction']}s in {mode}")
        group[record["side"]] = record["delay"]

    # Every port but the clock falls in exactly one group
    covered = {}
    clocks = set()
    for (heading, direction), group in groups.items():
        if "max" not in group or "min" not in group:
            fail(f"{heading}: {direction}s lack a max or a min delay in {mode}")
        matched = [bit for bit, bit_direction in bits.items() if bit_direction == direction
                   and any(fnmatch.fnmatchcase(bit, pattern) or fnmatch.fnmatchcase(bit.split("[")[0], pattern)
                           for pattern in group["patterns"])]
        if not matched:
            fail(f"{heading}: no {direction} port matches {' '.join(group['patterns'])}")
        for bit in matched:
            if bit in covered:
                fail(f"{bit} is in both '{covered[bit]}' and '{heading}'")
            covered[bit] = heading
        clocks.add(group["clock"])
        rows.append([mode, heading, " ".join(group["patterns"]), direction, len(matched), group["clock"],
                     f"{group['period']:.0f}", f"{group['max']:.0f}", f"{group['period'] - group['max']:.0f}",
                     f"{group['min']:.0f}"])
    uncovered = sorted(bit for bit in bits if bit not in covered and bit not in clocks)
    if uncovered:
        fail(f"{len(uncovered)} ports have no budget in {mode}, first {uncovered[0]}")

temporary = arguments.output + ".tmp"
with open(temporary, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "port_group", "ports", "direction", "bits", "clock", "period_ps", "outside_ps",
                     "inside_ps", "min_delay_ps"])
    writer.writerows(rows)
os.replace(temporary, arguments.output)
print(f"budgets: {len(rows)} groups over {len(arguments.modes)} modes, {len(bits)} ports")
