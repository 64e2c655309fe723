#!/usr/bin/env python3
"""Widths of the plain channels around the partitions of the routed top."""
import re
import sys

LIMIT_UM = 12.0
PARTITION = "rim_corr"
PLACEMENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")


class Unparsed(Exception):
    pass


def partition_size(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(f"can't read {path}: {error.strerror}")
    macro = re.search(r"^MACRO\s+" + PARTITION + r"\b(.*?)^END\s+" + PARTITION, text, re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise Unparsed(f"{path}: no SIZE of {PARTITION}")
    return float(size.group(1)), float(size.group(2))


def read_def(path, width, height):
    """Die, rows and the partitions' boxes, in um."""
    scale = die = None
    rows, boxes = [], {}
    statement = ""
    in_components = False
    try:
        lines = open(path)
    except OSError as error:
        raise Unparsed(f"can't read {path}: {error.strerror}")
    with lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unparsed(f"{path}: die is not a rectangle")
                die = numbers
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise Unparsed(f"{path}: unparsed row '{line.strip()}'")
                x, y, count, step = (int(match.group(index)) for index in (1, 2, 3, 5))
                rows.append((x, y, x + count * step, y))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                if len(fields) > 2 and fields[2] == PARTITION:
                    match = PLACEMENT.match(" ".join(fields))
                    if not match:
                        raise Unparsed(f"{path}: {fields[1]} is not placed")
                    name, _, x, y, orientation = match.groups()
                    across, up = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
                    left, bottom = int(x) / scale, int(y) / scale
                    boxes[name] = (left, bottom, left + across, bottom + up)
                statement = ""
    if scale is None or die is None:
        raise Unparsed(f"{path}: no UNITS or DIEAREA")
    die = [value / scale for value in die]
    rows = [(x0 / scale, y0 / scale, x1 / scale, y1 / scale) for x0, y0, x1, y1 in rows]
    return die, rows, boxes


def overlaps(low, high, other_low, other_high):
    return min(high, other_high) - max(low, other_low) > 1e-6


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_channels.py TOP_DEF PARTITION_LEF")
    try:
        width, height = partition_size(sys.argv[2])
        die, rows, boxes = read_def(sys.argv[1], width, height)
    except Unparsed as error:
        print(f"channels: {error} FAIL")
        return 1
    if len(boxes) != 8:
        print(f"channels: {len(boxes)} {PARTITION} instances placed, expected 8 FAIL")
        return 1

    # Gaps
    # East-west: between neighbours in a row and from the ends of a row to the die. North-south:
    # from each partition to the die or to the partition across from it.
    gaps = []
    for name, (left, bottom, right, top) in sorted(boxes.items()):
        beside = {other: box for other, box in boxes.items() if other != name and overlaps(bottom, top, box[1], box[3])}
        east = sorted((box[0], other) for other, box in beside.items() if box[0] >= right - 1e-6)
        if east:
            gaps.append((f"{name} to {east[0][1]}", None, east[0][0] - right))
        else:
            gaps.append((f"{name} to the east edge", None, die[2] - right))
        if not any(box[2] <= left + 1e-6 for box in beside.values()):
            gaps.append((f"west edge to {name}", None, left - die[0]))
        across = {other: box for other, box in boxes.items() if other != name and overlaps(left, right, box[0], box[2])}
        north = sorted((box[1], other) for other, box in across.items() if box[1] >= top - 1e-6)
        if north:
            gaps.append((f"{name} to {north[0][1]}", (left, top, right, north[0][0]), north[0][0] - top))
        else:
            gaps.append((f"{name} to the north edge", None, die[3] - top))
        if not any(box[3] <= bottom + 1e-6 for box in across.values()):
            gaps.append((f"south edge to {name}", None, bottom - die[1]))

    # Channels
    # The gap between the two rows of partitions is the spine where it holds standard-cell rows,
    # and its height is set by routing. Every other gap is a plain channel.
    passed = True
    for name, box, gap in gaps:
        if box:
            x0, y0, x1, y1 = box
            holding = [row for row in rows if overlaps(x0, x1, row[0], row[2]) and y0 - 1e-6 <= row[1] < y1 - 1e-6]
            if holding:
                print(f"channels {name}: {gap:.3f} um, spine with {len(holding)} rows, not a channel")
                continue
        ok = 0 <= gap <= LIMIT_UM
        passed &= ok
        print(f"channels {name}: {gap:.3f} um (at most {LIMIT_UM:g} um) {'PASS' if ok else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
