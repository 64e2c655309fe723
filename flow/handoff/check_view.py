#!/usr/bin/env python3
"""Checks of the written LEF and timing models against the RTL's ports."""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

from rtl_ports import load


def fail(kind, message):
    print(f"{kind} check FAILED: {message}")
    sys.exit(1)


def compare(kind, found, expected):
    """found and expected map pin names to directions."""
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        fail(kind, f"{len(missing)} ports missing, first {missing[0]}")
    if extra:
        fail(kind, f"{len(extra)} pins not in the RTL, first {extra[0]}")
    if turned:
        fail(kind, f"{len(turned)} pins with another direction, first {turned[0]}")


def check_lef(path, expected, def_file):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not re.search(r"^MACRO rim_top\s*$", text, re.M) or not size:
        fail("lef", f"{path} has no MACRO rim_top with a size")
    units = die = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                die = ((x1 - x0) / units, (y1 - y0) / units)
                break
    if die is None or abs(float(size.group(1)) - die[0]) > 0.001 or abs(float(size.group(2)) - die[1]) > 0.001:
        fail("lef", f"size {size.group(1)} x {size.group(2)} um, the DEF has {die}")

    signals = {}
    supplies = {}
    layers = collections.Counter()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        rectangles = re.findall(r"RECT\s", body)
        if not direction or not rectangles:
            fail("lef", f"pin {name} lacks a direction or a shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
            continue
        signals[name] = direction.group(1).lower()
        layers.update(re.findall(r"LAYER (\S+)", body)[:1])
    compare("lef", signals, expected)
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        fail("lef", f"supply pins {supplies}, expected one power and one ground")
    spread = ", ".join(f"{count} {layer}" for layer, count in sorted(layers.items()))
    return f"{len(signals)} signal pins ({spread}), supplies {' '.join(sorted(supplies))}, {size.group(1)} x {size.group(2)} um"


def check_liberty(path, expected):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_pins.tcl")
    with tempfile.TemporaryDirectory() as scratch:
        pins = os.path.join(scratch, "pins.txt")
        run = subprocess.run(["sta", "-no_init", "-exit", script], capture_output=True, text=True,
                             env=dict(os.environ, MODEL=path, PINS=pins))
        if run.returncode != 0 or not os.path.isfile(pins) or re.search(r"^(Error|Warning)", run.stdout, re.M):
            print(run.stdout[-2000:] + run.stderr[-2000:])
            fail("liberty", f"the timer did not read {path} cleanly")
        found = dict(line.split() for line in open(pins) if line.strip())
    compare("liberty", found, expected)
    text = open(path).read()
    arcs = collections.Counter(re.findall(r"timing_type\s*:\s*(\w+)", text))
    for needed in ("setup_rising", "hold_rising", "rising_edge"):
        if not arcs[needed]:
            fail("liberty", f"no {needed} arcs")
    return (f"{len(found)} pins read back, {arcs['setup_rising']} setup, {arcs['hold_rising']} hold and "
            f"{arcs['rising_edge']} clock-to-output arcs")


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["lef", "liberty"])
parser.add_argument("view")
parser.add_argument("--ports", required=True)
parser.add_argument("--def", dest="def_file")
arguments = parser.parse_args()

if not os.path.isfile(arguments.view) or os.path.getsize(arguments.view) == 0:
    fail(arguments.kind, f"missing or empty {arguments.view}")
expected = load(arguments.ports)
if arguments.kind == "lef":
    if not arguments.def_file:
        fail("lef", "the LEF check needs --def")
    summary = check_lef(arguments.view, expected, arguments.def_file)
else:
    summary = check_liberty(arguments.view, expected)
print(f"{arguments.kind} check: {summary}")
