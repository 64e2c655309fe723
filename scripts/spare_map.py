#!/usr/bin/env python3
"""Map of the spare clusters of a routed level, with the radius that each cluster serves."""
import argparse
import sys

import numpy

import legend
import spare_def

WIDTH_PIXELS = 1200
PALETTE = [(255, 255, 255), (215, 215, 215), (140, 140, 140), (0, 0, 0), (220, 30, 30), (30, 80, 220)]
WHITE, PARTITION, RELEASED, OUTLINE, SPARE, RADIUS = range(len(PALETTE))


def main():
    parser = argparse.ArgumentParser(
        description="Draw a level's cells in grey, macros and partitions in light grey and spares in red. "
                    "Each cluster's circle is centred on the mean of its spares' centres and reaches the "
                    "farthest cell that the cluster serves, a cell being served by the cluster of its "
                    "nearest spare.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--note", default="", help="text after the title")
    parser.add_argument("--reach-to", choices=["any", "logic"], default="any",
                        help="the spares that serve a cell: any (the default), or logic, every spare but the "
                             "TIEHI and TIELO cells, as the distance check measures them")
    parser.add_argument("-o", "--output", required=True, metavar="PNG")
    arguments = parser.parse_args()

    try:
        masters = spare_def.read_lefs(arguments.lef)
        layout = spare_def.read_def(arguments.def_file, masters, with_nets=False)
    except spare_def.Unparsed as error:
        sys.exit(f"spare map: {error}")
    if layout.odd_spares or not layout.spares or not len(layout.names):
        sys.exit(f"spare map: {arguments.def_file} has no spares, no cells or a spare of unknown name")

    # Served radius
    clusters = layout.spare_clusters()
    spares = [spare for spare in layout.spares.values()
              if arguments.reach_to == "any" or spare.kind not in spare_def.TIES]
    spare_clusters = numpy.array([int(spare.cluster) for spare in spares])
    index, distance = spare_def.nearest(layout.centres, numpy.array([spare.centre for spare in spares]))
    served_by = spare_clusters[index]
    circles = []
    for number, members in clusters.items():
        centre = numpy.array([spare.centre for spare in members]).mean(axis=0)
        served = layout.centres[served_by == int(number)]
        radius = numpy.hypot(*(served - centre).T).max() if len(served) else 0.0
        circles.append((centre, radius))

    # Canvas
    left, bottom, right, top = (value / layout.scale for value in layout.die)
    scale = WIDTH_PIXELS / (right - left)
    columns, rows = WIDTH_PIXELS + 1, int((top - bottom) * scale) + 1
    plot = numpy.full((rows, columns), WHITE, dtype=numpy.uint8)

    def pixel(x, y):
        return (min(rows - 1, max(0, int((top - y) * scale))), min(columns - 1, max(0, int((x - left) * scale))))

    def box(x, y, width, height, colour):
        upper, west = pixel(x, y + height)
        lower, east = pixel(x + width, y)
        plot[upper:lower + 1, west:east + 1] = colour
        return upper, lower, west, east

    for name, master, x, y, width, height in layout.blocks:
        upper, lower, west, east = box(x, y, width, height, PARTITION)
        plot[[upper, lower], west:east + 1] = OUTLINE
        plot[upper:lower + 1, [west, east]] = OUTLINE
    for master, (x, y) in zip(layout.masters, layout.centres):
        size = masters[master]
        box(x - size.width / 2, y - size.height / 2, size.width, size.height, RELEASED)
    for spare in layout.spares.values():
        size = masters[spare.master]
        row, column = pixel(*spare.centre)
        plot[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = SPARE
        box(spare.x, spare.y, size.width, size.height, SPARE)
    angles = numpy.linspace(0, 2 * numpy.pi, 4000)
    for (x, y), radius in circles:
        xs, ys = x + radius * numpy.cos(angles), y + radius * numpy.sin(angles)
        inside = (xs >= left) & (xs <= right) & (ys >= bottom) & (ys <= top)
        plot[((top - ys[inside]) * scale).astype(int).clip(0, rows - 1),
             ((xs[inside] - left) * scale).astype(int).clip(0, columns - 1)] = RADIUS
    plot[0, :] = plot[-1, :] = plot[:, 0] = plot[:, -1] = OUTLINE

    # Title and key
    target = "a logic spare" if arguments.reach_to == "logic" else "a spare"
    title = (f"{layout.design} spares, {len(clusters)} clusters, worst cell {distance.max():.2f} um "
             f"from {target}" + (f", {arguments.note}" if arguments.note else ""))
    macros = ", ".join(sorted({master for _, master, *_ in layout.blocks}))
    keys = [legend.Key("fill", PARTITION, f"macros ({macros})", OUTLINE)] if macros else []
    keys += [legend.Key("fill", RELEASED, "standard cells"),
             legend.Key("fill", SPARE, f"spare cells, {spare_def.CLUSTER_SIZE} to a cluster"),
             legend.Key("ring", RADIUS, "reach of a cluster, out to the farthest cell that it serves")]
    image = numpy.vstack([plot, legend.strip(columns, keys, WHITE, OUTLINE, title, legend.text_size(columns))])

    legend.write_png(arguments.output, image, PALETTE, title)
    print(f"spare map: {len(spares)} spares in {len(clusters)} clusters (red), served radius "
          f"{min(radius for _, radius in circles):.1f} to {max(radius for _, radius in circles):.1f} um "
          f"(blue), {arguments.output}")


if __name__ == "__main__":
    main()
