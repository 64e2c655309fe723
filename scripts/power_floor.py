#!/usr/bin/env python3
"""Leakage floor of the block by power class, from scripts/leakage_floor.tcl's tables."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import CLASSES, HEADER, Failed, classify, macro_figures  # noqa: E402

# The analysis's design total differs from the sum of its own instances by up to 0.005% (about
# 18 nW in the partition), so the table is held to it within 0.01% and the row count catches a
# dropped row.
TOLERANCE = 1e-4


def read_total(path):
    """Design totals that the analysis printed beside the table, in W."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    found = [line for line in lines if line.startswith("floor design ")]
    rows = [line for line in lines if line.startswith("floor rows ")]
    if len(found) != 1 or len(rows) != 1:
        raise Failed(f"{path}: no single 'floor design' and 'floor rows' line")
    try:
        values = [float(field) for field in found[0].split()[2:]]
        count = int(rows[0].split()[2])
    except ValueError:
        raise Failed(f"{path}: unparsed '{found[0]}'")
    if len(values) < 4:
        raise Failed(f"{path}: the design power has {len(values)} numbers")
    return values[:4], count


def read_table(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    with handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            raise Failed(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failed(f"{path} line {number}: unparsed '{line.rstrip()}'")
            if not all(math.isfinite(value) and value >= 0 for value in watts):
                raise Failed(f"{path} line {number}: a power is negative or not finite")
            rows.append((fields[0], fields[1], watts))
    if not rows:
        raise Failed(f"{path}: no instances")
    return rows


def level(table, log, srams, partition=None):
    """Class sums in mW of one level, after checking the table against the analysis's totals."""
    rows = read_table(table)
    totals, count = read_total(log)
    if count != len(rows):
        raise Failed(f"{table} has {len(rows)} rows, but the analysis wrote {count}")
    if totals[0] != 0.0 or totals[1] != 0.0:
        raise Failed(f"{log}: internal {totals[0]} W and switching {totals[1]} W, so some net still toggles")
    sums = {name: 0.0 for name in CLASSES}
    partitions = 0
    for name, cell, watts in rows:
        if watts[0] != 0.0 or watts[1] != 0.0:
            raise Failed(f"{table}: {name} has internal or switching power")
        kind = classify(name, cell, srams, partition)
        if kind == "partition":
            partitions += 1
            continue
        sums[kind] += watts[2] * 1e3
    found = sum(watts[2] for _, _, watts in rows)
    if abs(found - totals[2]) > TOLERANCE * totals[2]:
        raise Failed(f"{table}: leakage {found:.12f} W, but the analysis's total is {totals[2]:.12f} W")
    return sums, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", nargs=2, required=True, metavar=("TABLE", "LOG"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("TABLE", "LOG"))
    parser.add_argument("--limits", required=True, help="the partition's locked limits, which name the SRAMs")
    parser.add_argument("--partition-cell", default="rim_corr")
    parser.add_argument("--text", help="copy of the table")
    args = parser.parse_args()

    try:
        srams = macro_figures(args.limits)
        if not srams:
            raise Failed(f"{args.limits} names no SRAM in [power.macro_mw]")
        corr, inside = level(*args.partition, srams)
        if inside:
            raise Failed(f"{args.partition[0]} holds partitions itself")
        top, copies = level(*args.top, srams, args.partition_cell)
        if copies == 0:
            raise Failed(f"{args.top[0]} holds no {args.partition_cell}")
    except Failed as error:
        print(f"power floor: {error} FAIL")
        return 1

    block = {kind: copies * corr[kind] + top[kind] for kind in CLASSES}
    columns = [("partition", corr), ("top own", top), ("block", block)]
    lines = [f"leakage floor at TT, every clock stopped: block = {copies} x partition + top own logic", "",
             f"{'mW':<28}" + "".join(f"{name:>14}" for name, _ in columns)]
    for kind in CLASSES:
        label = kind + (" (Liberty view)" if kind == "SRAMs" else "")
        lines.append(f"{label:<28}" + "".join(f"{sums[kind]:>14.4f}" for _, sums in columns))
    lines.append(f"{'without SRAMs':<28}" +
                 "".join(f"{sum(sums.values()) - sums['SRAMs']:>14.4f}" for _, sums in columns))
    lines.append(f"{'total':<28}" + "".join(f"{sum(sums.values()):>14.4f}" for _, sums in columns))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
