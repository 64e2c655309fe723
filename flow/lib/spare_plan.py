#!/usr/bin/env python3
"""Places of a level's spare-cell clusters, from the released layout's standard cells."""
import argparse
import gzip
import math
import re
import sys

import numpy

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
SKIPPED = ("FILLER", "TAPCELL", "DECAP")
CLUSTER_CELLS = 25


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    names, points = [], []
    per_um = None
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                per_um = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components" and line.lstrip().startswith("- "):
                found = COMPONENT.match(line)
                if not found:
                    sys.exit(f"{path}: unparsed component line: {line.strip()}")
                name, master, x, y, orient = found.groups()
                if master.startswith(SKIPPED) or master not in sizes:
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                names.append(name)
                points.append((int(x) / per_um + width / 2, int(y) / per_um + height / 2))
    if per_um is None or not points:
        sys.exit(f"{path}: no units or no standard cells")
    return names, numpy.array(points)


def worst(points, centres):
    distance = numpy.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
    nearest = distance.argmin(axis=1)
    reach = distance[numpy.arange(len(points)), nearest]
    return reach, nearest


def place_clusters(points, fixed, count):
    """Farthest cells first, then Lloyd rounds, then rounds that pull each free cluster towards
    its farthest cell with a shrinking step, which lowers the largest distance."""
    centres = list(fixed) if fixed else [points.mean(axis=0)]
    while len(centres) < count:
        reach, _ = worst(points, numpy.array(centres))
        centres.append(points[reach.argmax()])
    centres = numpy.array(centres, dtype=float)
    for _ in range(30):
        _, nearest = worst(points, centres)
        for index in range(len(fixed), count):
            served = points[nearest == index]
            if len(served):
                centres[index] = served.mean(axis=0)
    for step in numpy.linspace(0.3, 0.01, 150):
        reach, nearest = worst(points, centres)
        for index in range(len(fixed), count):
            served = nearest == index
            if served.any():
                farthest = points[served][reach[served].argmax()]
                centres[index] += step * (farthest - centres[index])
    # Each cluster sits on a placed cell, so that it lands among rows and not on a macro
    for index in range(count):
        centres[index] = points[((points - centres[index]) ** 2).sum(axis=1).argmin()]
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's standard-cell LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest distance of a cell from a cluster, um")
    parser.add_argument("--margin", type=float, default=3.0, help="room kept for the cluster's spread, um")
    parser.add_argument("--min-clusters", type=int, required=True)
    parser.add_argument("--share", type=float, default=0.01, help="spare cells as a share of placed cells")
    parser.add_argument("--beside", nargs="*", default=[], help="instance prefixes that get a cluster of their own")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names, points = read_cells(args.def_file, cell_sizes(args.lef))
    target = args.limit - args.margin

    # Fixed clusters beside named logic, at the cell nearest its centroid
    fixed = []
    for prefix in args.beside:
        members = numpy.array([name.startswith(prefix) for name in names])
        if not members.any():
            sys.exit(f"no cell starts with {prefix}")
        centroid = points[members].mean(axis=0)
        fixed.append(points[((points - centroid) ** 2).sum(axis=1).argmin()])

    # Fewest clusters that reach every cell, from the share's count up
    count = max(args.min_clusters, math.ceil(args.share * len(points) / CLUSTER_CELLS), len(fixed))
    while True:
        centres = place_clusters(points, fixed, count)
        reach, nearest = worst(points, centres)
        if reach.max() <= target:
            break
        count += 1

    served = numpy.bincount(nearest, minlength=len(centres))
    with open(args.output, "w") as out:
        out.write(f"# Spare clusters from {args.def_file}: {len(points)} cells, farthest {reach.max():.1f} um of "
                  f"{target:.1f} um, written by flow/lib/spare_plan.py\n")
        for index, (x, y) in enumerate(centres):
            out.write(f"spare_c{index:02d} {x:.3f} {y:.3f} {served[index]}\n")
    print(f"spare plan: {len(centres)} clusters of {CLUSTER_CELLS} cells for {len(points)} placed cells, "
          f"farthest cell {reach.max():.1f} um from a cluster centre (aim {target:.1f} um)")


if __name__ == "__main__":
    main()
