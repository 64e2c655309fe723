#!/usr/bin/env python3
"""Check of the spare clusters of a routed level, their cells and ties, and how far each cell is from a spare."""
import argparse
import sys

import numpy

import spare_def

LISTED = 20


def report(item, problems, summary):
    """Print an item's problems, or its PASS line, and return whether it passed."""
    for problem in problems[:LISTED]:
        print(f"spares {item}: {problem} FAIL")
    if len(problems) > LISTED:
        print(f"spares {item}: {len(problems) - LISTED} more problems FAIL")
    if not problems:
        print(f"spares {item}: {summary} PASS")
    return not problems


def composition(clusters):
    problems = []
    numbers = sorted(int(number) for number in clusters)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    if missing:
        problems.append("no cluster " + ", ".join(f"c{number:02d}" for number in missing)
                        + f" among c00 to c{numbers[-1]:02d}")
    for number, spares in clusters.items():
        for kind, (master, count) in list(spare_def.KINDS.items()) + [(kind, (master, 1)) for kind, (master, _)
                                                                        in spare_def.TIES.items()]:
            cells = [spare for spare in spares if spare.kind == kind]
            indices = sorted(spare.index for spare in cells)
            if not indices:
                problems.append(f"c{number} has no {kind}")
            elif indices != list(range(count)):
                problems.append(f"c{number} has {kind} {', '.join(map(str, indices))}, not 0 to {count - 1}")
            for spare in cells:
                if spare.master != master:
                    problems.append(f"{spare.name} is {spare.master}, not {master}")
    return problems


def ties(layout, masters):
    problems = []
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                if instance not in layout.spares:
                    problems.append(f"net {net} holds {instance}/{pin}, which is not a placed spare")
                elif (instance, pin) in net_of:
                    problems.append(f"{instance}/{pin} is on both {net_of[instance, pin]} and {net}")
                net_of[instance, pin] = net

    for spare in layout.spares.values():
        master = masters[spare.master]
        tag = f"spare_c{spare.cluster}"
        if spare.kind in spare_def.TIES:
            own = f"{tag}_{spare_def.TIES[spare.kind][1]}"
            for pin in sorted(master.outputs):
                if net_of.get((spare.name, pin)) != own:
                    problems.append(f"{spare.name}/{pin} is on {net_of.get((spare.name, pin), 'no net')}, not {own}")
            continue
        for pin in sorted(master.inputs):
            net = net_of.get((spare.name, pin))
            if net not in (f"{tag}_hi", f"{tag}_lo"):
                problems.append(f"{spare.name}/{pin} is on {net or 'no net'}, not {tag}_hi or {tag}_lo")
        for pin in sorted(master.outputs):
            net = net_of.get((spare.name, pin))
            loads = [f"{instance}/{name}" for instance, name in layout.nets.get(net, [])
                     if (instance, name) != (spare.name, pin)]
            if loads:
                problems.append(f"{spare.name}/{pin} drives {net} ({', '.join(loads[:3])})")

    # Only the cluster's own tie and spare inputs may sit on its tie nets.
    for net, pins in layout.nets.items():
        if not spare_def.TIE_NET.fullmatch(net):
            continue
        tag = net.rsplit("_", 1)[0]
        for instance, pin in pins:
            spare = layout.spares.get(instance)
            own_input = spare is not None and (spare.kind in spare_def.TIES or pin in masters[spare.master].inputs)
            if not instance.startswith(tag + "_") or not own_input:
                problems.append(f"net {net} reaches {instance}/{pin}, which is no input of cluster {tag[6:]}")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Check the spare clusters of a routed DEF. The distance of a cell is Euclidean, from "
                    "the centre of the cell to the centre of the nearest spare cell of any cluster, in um. "
                    "Fill (FILLER*), tap (TAPCELL*) and DECAP* cells, the spares, macros and partitions are "
                    "not served.")
    parser.add_argument("--reach-to", choices=["any", "logic"], default="any",
                        help="spare cells that a distance is measured to: any, the tie cells included (the "
                             "default), or logic, every spare but the TIEHI and TIELO cells")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--min-clusters", type=int, required=True)
    parser.add_argument("--near", nargs="+", default=[], metavar="INSTANCE_PREFIX",
                        help="a cluster must lie within the limit of the centroid of the cells whose names "
                             "begin with the prefix. A trailing / or . stands for either hierarchy divider, "
                             "as the synthesized names read u_regs. for u_regs/.")
    arguments = parser.parse_args()

    try:
        masters = spare_def.read_lefs(arguments.lef)
        layout = spare_def.read_def(arguments.def_file, masters)
    except spare_def.Unparsed as error:
        print(f"spares parse: {error} FAIL")
        print(f"spares {arguments.def_file}: FAIL")
        return 1
    design = layout.design or arguments.def_file
    clusters = layout.spare_clusters()
    print(f"spares {design}: {len(layout.spares)} spares in {len(clusters)} clusters, "
          f"{len(layout.names)} cells to serve, {layout.skipped} fill, tap and decap cells and "
          f"{len(layout.blocks)} macros aside")
    passed = True

    # Reading
    problems = []
    if layout.unknown_masters:
        problems.append("no LEF for " + ", ".join(sorted(layout.unknown_masters)[:6]))
    if layout.unplaced:
        problems.append(f"{len(layout.unplaced)} components unplaced, {', '.join(layout.unplaced[:4])}")
    problems += [f"{name} has no spare's name" for name in layout.odd_spares]
    passed &= report("reading", problems, f"{layout.components} components and {layout.net_count} nets")

    # Make-up and ties
    passed &= report("composition", composition(clusters),
                     f"{len(clusters)} clusters of {spare_def.CLUSTER_SIZE} cells, each complete")
    passed &= report("ties", ties(layout, masters),
                     "every spare input on its cluster's tie net, no spare output loaded")
    count_problem = [] if len(clusters) >= arguments.min_clusters else \
        [f"{len(clusters)} clusters, fewer than {arguments.min_clusters}"]
    passed &= report("clusters", count_problem, f"{len(clusters)} clusters (at least {arguments.min_clusters})")

    # Distance
    spares = [spare for spare in layout.spares.values()
              if arguments.reach_to == "any" or spare.kind not in spare_def.TIES]
    if not spares or not len(layout.names):
        report("distance", [f"{len(layout.names)} cells and {len(spares)} spares, nothing to measure"], "")
        print(f"spares {design}: FAIL")
        return 1
    spare_centres = numpy.array([spare.centre for spare in spares])
    spare_clusters = numpy.array([int(spare.cluster) for spare in spares])
    index, distance = spare_def.nearest(layout.centres, spare_centres)
    worst = int(distance.argmax())
    served_by = spare_clusters[index]
    line = (f"{len(layout.names)} cells checked, worst {layout.names[worst]} ({layout.masters[worst]}) at "
            f"{distance[worst]:.2f} um from {spares[index[worst]].name}, cluster c{served_by[worst]:02d} "
            f"(at most {arguments.limit:g})")
    if arguments.reach_to == "logic":
        line += ", measured to logic spares"
    far = int((distance > arguments.limit).sum())
    if far:
        line += f", {far} cells beyond"
    print(f"spares distance: {line} {'PASS' if not far else 'FAIL'}")
    passed &= not far

    print(f"{'cluster':<8} {'cells':>6} {'farthest um':>12} {'centre x um':>12} {'centre y um':>12}")
    for number, members in clusters.items():
        mask = served_by == int(number)
        centre = numpy.array([spare.centre for spare in members]).mean(axis=0)
        farthest = distance[mask].max() if mask.any() else 0.0
        print(f"c{number:<7} {int(mask.sum()):>6} {farthest:>12.2f} {centre[0]:>12.2f} {centre[1]:>12.2f}")

    # Clusters beside named blocks
    for prefix in arguments.near:
        stem = prefix.rstrip("/.")
        chosen = [position for position, name in enumerate(layout.names)
                  if name.startswith((stem + "/", stem + ".")) or name == stem]
        if not chosen:
            print(f"spares near {prefix}: no placed cell under {prefix} FAIL")
            passed = False
            continue
        centroid = layout.centres[chosen].mean(axis=0)
        near_index, near_distance = spare_def.nearest(centroid[None, :], spare_centres)
        ok = near_distance[0] <= arguments.limit
        print(f"spares near {prefix}: centroid of {len(chosen)} cells at ({centroid[0]:.2f}, {centroid[1]:.2f}), "
              f"cluster c{spare_clusters[near_index[0]]:02d} at {near_distance[0]:.2f} um "
              f"(at most {arguments.limit:g}) {'PASS' if ok else 'FAIL'}")
        passed &= bool(ok)

    print(f"spares {design}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
