#!/usr/bin/env python3
"""Map of an ECO on the top: the released cells, the cells that it added and those it removed."""
import argparse
import re
import sys
from pathlib import Path

import numpy

import legend

PIXELS_PER_UM = 2.5
PALETTE = [(255, 255, 255), (200, 200, 200), (120, 120, 120), (0, 0, 0), (220, 30, 30), (30, 80, 220)]
WHITE, PARTITION, RELEASED, OUTLINE, ADDED, REMOVED = range(len(PALETTE))
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not die or not units:
        sys.exit(f"{path}: no DIEAREA or UNITS")
    per_um = float(units.group(1))
    cells = {}
    for name, master, x, y in COMPONENT.findall(text):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cells[name] = (master, int(x) / per_um, int(y) / per_um)
    return int(die.group(3)) / per_um, int(die.group(4)) / per_um, cells


def read_size(lef, macro):
    text = Path(lef).read_text()
    found = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not found:
        sys.exit(f"{lef}: no size for {macro}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="final DEF of the released top")
    parser.add_argument("--eco", required=True, help="final DEF after the ECO")
    parser.add_argument("--lef", required=True, help="the partition's LEF")
    parser.add_argument("--note", default="")
    parser.add_argument("output")
    arguments = parser.parse_args()

    width, height, released = read_def(arguments.released)
    eco_width, eco_height, eco = read_def(arguments.eco)
    if (width, height) != (eco_width, eco_height):
        sys.exit("the ECO changed the die")
    corr_width, corr_height = read_size(arguments.lef, "rim_corr")
    added = sorted(set(eco) - set(released))
    removed = sorted(set(released) - set(eco))
    if not added:
        sys.exit("the ECO added no cell")

    columns, rows = int(width * PIXELS_PER_UM) + 1, int(height * PIXELS_PER_UM) + 1
    image = numpy.full((rows, columns), WHITE, dtype=numpy.uint8)

    def pixel(x, y):
        return min(rows - 1, int((height - y) * PIXELS_PER_UM)), min(columns - 1, int(x * PIXELS_PER_UM))

    def mark(x, y, colour, size):
        row, column = pixel(x, y)
        image[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour

    for name, (master, x, y) in released.items():
        if master == "rim_corr":
            top, left = pixel(x, y + corr_height)
            bottom, right = pixel(x + corr_width, y)
            image[top:bottom, left:right] = PARTITION
            image[top, left:right] = image[bottom - 1, left:right] = OUTLINE
            image[top:bottom, left] = image[top:bottom, right - 1] = OUTLINE
        elif name in eco:
            row, column = pixel(x, y)
            image[row, column] = RELEASED
    for name in removed:
        mark(*released[name][1:], REMOVED, 2)
    for name in added:
        mark(*eco[name][1:], ADDED, 2)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = OUTLINE

    keys = [legend.Key("fill", PARTITION, "rim_corr partitions", OUTLINE),
            legend.Key("dot", RELEASED, "released cells that the ECO kept, one pixel each"),
            legend.Key("square", ADDED, f"{len(added)} cells added by the ECO"),
            legend.Key("square", REMOVED, f"{len(removed)} released cells that it removed")]
    key_strip = legend.strip(columns, keys, WHITE, OUTLINE, arguments.note, legend.text_size(columns))
    image = numpy.vstack([image, key_strip])

    legend.write_png(arguments.output, image, PALETTE, arguments.note)
    print(f"eco map: {len(added)} cells added (red), {len(removed)} removed (blue), {arguments.output}")


if __name__ == "__main__":
    main()
