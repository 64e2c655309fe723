#!/usr/bin/env python3
"""One mode's constraints of the block as the sign-off reads them, in one file without the sign-off's helper."""
import argparse
import os
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"


def fail(message):
    print(f"sdc FAILED: {message}")
    sys.exit(1)


def references(record):
    """Clock name to the register pin nearest its mean arrival, from a flat session's record."""
    found = {}
    with open(record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                found[fields[1]] = (fields[2], fields[3])
    if not found:
        fail(f"{record} names no clock")
    return found


def expand(path, pins, corner, depth=0):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            source = re.match(r"^\s*source\s+(\S+)\s*$", line)
            if source:
                if source.group(1) == HELPER:
                    continue
                if lines and lines[-1]:
                    lines.append("")
                lines.append(f"# Inlined from {source.group(1)}")
                lines.extend(expand(source.group(1), pins, corner, depth + 1))
                continue
            arrival = re.match(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
            if arrival:
                indent, name, clock = arrival.groups()
                if clock not in pins:
                    fail(f"no reference register for {clock}")
                mean, pin = pins[clock]
                lines.append(f"{indent}# {clock} reaches its registers at {mean} ps on average at {corner}, "
                             f"and this one is nearest that mean.")
                lines.append(f"{indent}set {name} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
                continue
            if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line) and not line.lstrip().startswith("#"):
                fail(f"{path}: the helper is used in a form this script does not resolve: {line.strip()}")
            lines.append(line)
    return lines


def compare(original, written):
    """The written SDC must time the block exactly as the sign-off's did."""
    records = []
    for path in (original, written):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as handle:
            records.append([line.rstrip("\n") for line in handle if line.strip()])
    if records[0] != records[1]:
        fail(f"{written} differs from {original}: {records[1]} against {records[0]}")
    slack = [line for line in records[1] if line.startswith("slack")][0].split("\t")
    print(f"sdc check: same reference registers and slacks as with the sign-off's SDC at SS, setup {slack[1]} ps, hold {slack[2]} ps")


parser = argparse.ArgumentParser()
parser.add_argument("--compare", nargs=2, metavar=("ORIGINAL", "WRITTEN"),
                    help="compare the records of two flat sessions and stop")
parser.add_argument("--mode-sdc")
parser.add_argument("--record", help="flat session's record of the same mode and corner")
parser.add_argument("--corner")
parser.add_argument("--output")
arguments = parser.parse_args()

if arguments.compare:
    compare(*arguments.compare)
    sys.exit(0)
if not (arguments.mode_sdc and arguments.record and arguments.corner and arguments.output):
    fail("--mode-sdc, --record, --corner and --output are needed")

if not os.path.isfile(arguments.record):
    fail(f"missing {arguments.record}")
lines = expand(arguments.mode_sdc, references(arguments.record), arguments.corner)
if not any(line.startswith("create_clock") for line in lines):
    fail(f"{arguments.mode_sdc} creates no clock")

temporary = arguments.output + ".tmp"
with open(temporary, "w") as handle:
    handle.write("\n".join(lines).rstrip("\n") + "\n")
os.replace(temporary, arguments.output)
commands = sum(1 for line in lines if line.strip() and not line.lstrip().startswith("#"))
print(f"sdc: {arguments.output} from {arguments.mode_sdc}, {commands} commands")
