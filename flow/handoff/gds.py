#!/usr/bin/env python3
"""Copy of a level's merged GDS, checked for its top cell, outline, placed cells and partitions."""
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
    """Die size in microns and the count of each master placed, from the DEF."""
    units = None
    die = None
    masters = collections.Counter()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                component = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if component:
                    masters[component.group(1)] += 1
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                die = (x1 - x0) / units, (y1 - y0) / units
            elif line.startswith("COMPONENTS"):
                inside = True
    if die is None:
        fail(f"{def_file} has no die area")
    if not masters:
        fail(f"{def_file} places no component")
    return die, masters


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", default="rim_top")
parser.add_argument("--partition", default="rim_corr")
parser.add_argument("--copies", type=int, default=0, help="copies of the partition in the design, 0 for the partition itself")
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
if tops != [arguments.design]:
    fail(f"top cells {tops}, expected {arguments.design} alone")
top = layout.top_cell()

# Outline and placed cells against the DEF
# Every component of the DEF must stand in the top cell as an instance of its master. The
# other instances there are the router's vias.
(width, height), masters = die_of(arguments.def_file)
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"outline {box.width():.3f} x {box.height():.3f} um, the DEF has {width:.3f} x {height:.3f}")
placed = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
for master, count in sorted(masters.items()):
    if placed[master] != count:
        fail(f"{placed[master]} instances of {master}, the DEF places {count}")

# Only the SRAMs may be empty
# The SRAM models ship no layout, so their cells are empty here and filled by the SoC.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_"))
if empty:
    fail(f"cells without layout: {' '.join(empty[:10])}")

# Partitions and SRAMs
partition = top
if arguments.copies:
    if placed[arguments.partition] != arguments.copies:
        fail(f"{placed[arguments.partition]} copies of {arguments.partition}, expected {arguments.copies}")
    partition = layout.cell(arguments.partition)
    if partition.is_empty():
        fail(f"{arguments.partition} is empty")
macros = collections.Counter(layout.cell(instance.cell_index).name for instance in partition.each_inst()
                             if layout.cell(instance.cell_index).name.startswith("fakeram_"))
if not macros:
    fail(f"{partition.name} holds no SRAM")

os.replace(temporary, arguments.output)
sram_text = ", ".join(f"{count} {name}" + (" (empty)" if layout.cell(name).is_empty() else "")
                      for name, count in sorted(macros.items()))
components = sum(masters.values())
if arguments.copies:
    print(f"gds: {arguments.design} {box.width():.3f} x {box.height():.3f} um, {arguments.copies} copies of "
          f"{arguments.partition} with {sram_text} each, {components} components as in the DEF, {layout.cells()} cells")
else:
    print(f"gds: {arguments.design} {box.width():.3f} x {box.height():.3f} um with {sram_text}, {components} components "
          f"of {len(masters)} masters as in the DEF, {layout.cells()} cells")
