#!/usr/bin/env python3
"""Pin order of a routed level from its DEF, checked against the RTL's ports."""
import argparse
import csv
import os
import re
import sys

from rtl_ports import load

EDGES = ["west", "south", "east", "north"]


def fail(message):
    print(f"pins FAILED: {message}")
    sys.exit(1)


def read_def(path):
    """Units per micron, die box and the signal pins with their first port."""
    units = None
    die = None
    pins = []
    pin = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text = line.strip()
            start = re.match(r"^- (\S+) \+ NET \S+(.*)$", text)
            if start:
                pin = {"name": start.group(1), "special": "+ SPECIAL" in text}
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                pin["direction"] = direction.group(1).lower() if direction else ""
                pin["use"] = use.group(1) if use else "SIGNAL"
                pins.append(pin)
                continue
            if pin is None:
                continue
            layer = re.match(r"^\+ LAYER (\S+)", text)
            if layer and "layer" not in pin:
                pin["layer"] = layer.group(1)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            if place and "x" not in pin:
                pin["x"], pin["y"] = int(place.group(1)), int(place.group(2))
    if units is None or die is None or not inside:
        fail(f"{path} has no units, die area or pins")
    return units, die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "south": pin["y"] - y0, "east": x1 - pin["x"], "north": y1 - pin["y"]}
    return min(EDGES, key=lambda edge: gaps[edge])


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--ports", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

if not os.path.isfile(arguments.def_file):
    fail(f"missing {arguments.def_file}")
expected = load(arguments.ports)
units, die, pins = read_def(arguments.def_file)

rows = []
seen = set()
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if "layer" not in pin or "x" not in pin:
        fail(f"pin {pin['name']} has no placed shape")
    if pin["name"] in seen:
        fail(f"pin {pin['name']} appears twice")
    seen.add(pin["name"])
    if expected.get(pin["name"]) != pin["direction"]:
        fail(f"pin {pin['name']} is {pin['direction']} in the DEF and {expected.get(pin['name'], 'absent')} in the RTL")
    edge = edge_of(pin, die)
    position = pin["y"] if edge in ("west", "east") else pin["x"]
    rows.append((EDGES.index(edge), position, pin["name"], pin["direction"], edge, pin["layer"],
                 pin["x"] / units, pin["y"] / units))

missing = sorted(set(expected) - seen)
if missing:
    fail(f"{len(missing)} ports of the RTL have no pin, first {missing[0]}")
if not rows:
    fail("no signal pins")

rows.sort()
temporary = arguments.output + ".tmp"
with open(temporary, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
    for row in rows:
        writer.writerow([row[2], row[3], row[4], row[5], f"{row[6]:.3f}", f"{row[7]:.3f}"])
os.replace(temporary, arguments.output)

counts = ", ".join(f"{sum(1 for row in rows if row[4] == edge)} {edge}" for edge in EDGES)
print(f"pins: {len(rows)} of {len(expected)} ports ({counts})")
