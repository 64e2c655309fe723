#!/usr/bin/env python3
"""Copy of the merged GDS, checked for its top cell, outline and partitions."""
import argparse
import collections
import os
import re
import shutil
import sys

import klayout.db as db


def fail(message):
    if os.path.exists(temporary):
        os.remove(temporary)
    print(f"gds FAILED: {message}")
    sys.exit(1)


def die_of(def_file):
    """Die size in microns from the DEF's header."""
    units = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                return (x1 - x0) / units, (y1 - y0) / units
            elif line.startswith("COMPONENTS"):
                break
    fail(f"{def_file} has no die area")


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition", default="rim_corr")
parser.add_argument("--copies", type=int, required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
temporary = arguments.output + ".tmp"

for path in (arguments.source, arguments.def_file):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")

shutil.copyfile(arguments.source, temporary)

layout = db.Layout()
layout.read(temporary)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["rim_top"]:
    fail(f"top cells {tops}, expected rim_top alone")
top = layout.top_cell()

# Outline against the DEF
width, height = die_of(arguments.def_file)
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"outline {box.width():.3f} x {box.height():.3f} um, the DEF has {width:.3f} x {height:.3f}")

# Partitions and SRAMs
# The SRAM models ship no layout, so their cells are empty here and filled by the SoC.
placed = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
if placed[arguments.partition] != arguments.copies:
    fail(f"{placed[arguments.partition]} copies of {arguments.partition}, expected {arguments.copies}")
partition = layout.cell(arguments.partition)
if partition.is_empty():
    fail(f"{arguments.partition} is empty")
macros = collections.Counter(layout.cell(instance.cell_index).name for instance in partition.each_inst()
                             if layout.cell(instance.cell_index).name.startswith("fakeram_"))
if not macros:
    fail(f"{arguments.partition} holds no SRAM")

os.replace(temporary, arguments.output)
sram_text = ", ".join(f"{count} {name}" + (" (empty)" if layout.cell(name).is_empty() else "")
                      for name, count in sorted(macros.items()))
print(f"gds: rim_top {box.width():.3f} x {box.height():.3f} um, {arguments.copies} copies of {arguments.partition} "
      f"with {sram_text} each, {layout.cells()} cells")
