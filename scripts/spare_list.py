#!/usr/bin/env python3
"""List of the spare cells of a routed DEF, one row for each spare."""
import argparse
import csv
import sys

import spare_def


def main():
    parser = argparse.ArgumentParser(description="Write every spare's instance, cell, lower-left corner in um, "
                                                 "orientation and cluster to a CSV file.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("-o", "--output", required=True, metavar="CSV")
    arguments = parser.parse_args()

    try:
        masters = spare_def.read_lefs(arguments.lef)
        layout = spare_def.read_def(arguments.def_file, masters, with_nets=False)
    except spare_def.Unparsed as error:
        print(f"spare list: {error} FAIL")
        return 1
    problems = [f"{name} has no spare's name" for name in layout.odd_spares]
    problems += [f"{name} is not placed" for name in layout.unplaced if name.startswith("spare_")]
    if layout.unknown_masters:
        problems.append("no LEF for " + ", ".join(sorted(layout.unknown_masters)[:6]))
    if not layout.spares:
        problems.append(f"no spare in {arguments.def_file}")
    if problems:
        for problem in problems:
            print(f"spare list: {problem} FAIL")
        return 1

    order = list(spare_def.KINDS) + list(spare_def.TIES)
    spares = sorted(layout.spares.values(), key=lambda spare: (spare.cluster, order.index(spare.kind), spare.index))
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "cluster"])
        for spare in spares:
            writer.writerow([spare.name, spare.master, f"{spare.x:.3f}", f"{spare.y:.3f}", spare.orientation,
                             f"c{spare.cluster}"])
    print(f"spare list: {len(spares)} spares in {len(layout.spare_clusters())} clusters, {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
