#!/usr/bin/env python3
"""Map of the spare clusters of a routed level, with the radius that each cluster serves."""
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

import spare_def

WIDTH_PIXELS = 1200
TITLE_PIXELS = 30
PALETTE = [(255, 255, 255), (215, 215, 215), (140, 140, 140), (0, 0, 0), (220, 30, 30), (30, 80, 220)]
WHITE, PARTITION, RELEASED, OUTLINE, SPARE, RADIUS = range(len(PALETTE))

# 5 x 7 glyphs, one byte for each column, lowest bit at the top
FONT = {
    "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543", "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936",
    "9": "064949291e", " ": "0000000000", ".": "0060600000", ",": "0050300000", ":": "0036360000",
    "-": "0808080808", "/": "2010080402", "(": "001c224100", ")": "0041221c00", "_": "4040404040",
    "%": "2313086462", "=": "1414141414", "+": "08083e0808", "'": "0005030000", "?": "0201510906",
    "#": "147f147f14", "<": "0814224100", ">": "0041221408",
}


def write_png(path, image, note):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    rows, columns = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", bytes(value for colour in PALETTE for value in colour))
                           + chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw_text(image, text, row, column, size):
    for character in text.upper():
        glyph = bytes.fromhex(FONT.get(character, FONT["?"]))
        for offset, bits in enumerate(glyph):
            for line in range(7):
                if bits >> line & 1:
                    top, left = row + line * size, column + offset * size
                    image[top:top + size, left:left + size] = OUTLINE
        column += 6 * size
        if column + 6 * size > image.shape[1]:
            break


def main():
    parser = argparse.ArgumentParser(
        description="Draw a level's cells in grey, macros and partitions in light grey and spares in red. "
                    "Each cluster's circle is centred on the mean of its spares' centres and reaches the "
                    "farthest cell that the cluster serves, a cell being served by the cluster of its "
                    "nearest spare.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--note", default="", help="text after the title")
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
    spares = list(layout.spares.values())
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
    image = numpy.full((rows + TITLE_PIXELS, columns), WHITE, dtype=numpy.uint8)
    plot = image[TITLE_PIXELS:]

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
    for spare in spares:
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

    # Title
    title = (f"{layout.design} spares, {len(clusters)} clusters, worst cell {distance.max():.1f} um "
             f"from a spare" + (f", {arguments.note}" if arguments.note else ""))
    size = 2 if len(title) * 12 <= columns - 16 else 1
    draw_text(image, title, (TITLE_PIXELS - 7 * size) // 2, 8, size)

    write_png(arguments.output, image, title)
    print(f"spare map: {len(spares)} spares in {len(clusters)} clusters (red), served radius "
          f"{min(radius for _, radius in circles):.1f} to {max(radius for _, radius in circles):.1f} um "
          f"(blue), {arguments.output}")


if __name__ == "__main__":
    main()
