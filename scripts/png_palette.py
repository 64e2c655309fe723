#!/usr/bin/env python3
"""Rewrite OpenROAD's RGB(A) picture with a palette of 64 or 216 colours and a key strip under it.

Only 8-bit, non-interlaced images are read, which is what OpenROAD's save_image writes.
"""
import argparse
import struct
import sys
import zlib

import numpy

import legend

PAPER = (0, 0, 0)
INK = (255, 255, 255)
# A key colour must lie this close to some pixel of the picture, channel by channel.
MATCH = 8


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    a, b, c = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
    if a <= b and a <= c:
        return left
    return up if b <= c else corner


def read(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG")
    packed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            packed += body
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace")
    step = 3 if colour == 2 else 4
    stride = width * step
    raw = zlib.decompress(packed)
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        row = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for x in range(stride):
            left = row[x - step] if x >= step else 0
            corner = previous[x - step] if x >= step else 0
            up = previous[x]
            if kind == 1:
                row[x] = (row[x] + left) & 255
            elif kind == 2:
                row[x] = (row[x] + up) & 255
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 255
            elif kind == 4:
                row[x] = (row[x] + paeth(left, up, corner)) & 255
        rows.append(row)
        previous = row
    pixels = numpy.frombuffer(b"".join(rows), dtype=numpy.uint8).reshape(height, width, step)
    return pixels[:, :, :3]


def read_key(path, pixels, scale_path):
    """Keys from a file of lines "MARK COLOUR[/EDGE] LABEL", colours in hex. A mark of "scale" takes the heat map's
    legend, cut out of the second render that shows it."""
    present = numpy.unique(pixels.reshape(-1, 3), axis=0).astype(int)
    keys = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        mark, colours, label = (line.split(None, 2) + [""])[:3]
        label = label.strip()
        if mark == "scale":
            keys.append(legend.Key("picture", cut_scale(pixels, scale_path), label))
            continue
        try:
            fill, edge = [tuple(bytes.fromhex(colour)) if colour else None
                          for colour in (colours.split("/") + [""])[:2]]
        except ValueError:
            sys.exit(f"{path}:{number}: colour {colours} is not RRGGBB[/RRGGBB]")
        if mark not in legend.MARKS or mark == "picture" or fill is None or len(fill) != 3:
            sys.exit(f"{path}:{number}: no mark {mark} or no colour")
        if abs(present - fill).max(axis=1).min() > MATCH:
            sys.exit(f"{path}:{number}: {label}: no pixel of colour {colours} in the picture; "
                     "OpenROAD's colours may have moved, so check the key against the picture")
        keys.append(legend.Key(mark, fill, label, edge))
    return keys


def cut_scale(pixels, scale_path):
    if not scale_path:
        sys.exit("a scale in the key needs --scale")
    shown = read(scale_path)
    if shown.shape != pixels.shape:
        sys.exit(f"{scale_path}: not the size of the picture")
    changed = (shown != pixels).any(axis=2)
    if not changed.any():
        sys.exit(f"{scale_path}: no heat map legend")
    rows, columns = numpy.nonzero(changed)
    return shown[rows.min():rows.max() + 1, columns.min():columns.max() + 1]


def write(path, pixels, note, levels):
    step = 255 / (levels - 1)
    index = numpy.floor(pixels / step + 0.5).astype(numpy.int64) @ numpy.array([levels * levels, levels, 1])
    palette = [(round(red * step), round(green * step), round(blue * step))
               for red in range(levels) for green in range(levels) for blue in range(levels)]
    legend.write_png(path, index.astype(numpy.uint8), palette, note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture", help="OpenROAD's picture")
    parser.add_argument("output")
    parser.add_argument("--key", help="key file, drawn in a strip under the picture")
    parser.add_argument("--scale", help="the same picture with the heat map's legend shown")
    parser.add_argument("--note", default="", help="first line of the strip")
    parser.add_argument("--levels", type=int, choices=range(2, 7), default=4,
                        help="levels of each channel in the palette: 4 for 64 colours, 6 for 216")
    arguments = parser.parse_args()

    pixels = read(arguments.picture)
    if arguments.key or arguments.note:
        keys = read_key(arguments.key, pixels, arguments.scale) if arguments.key else []
        size = legend.text_size(pixels.shape[1])
        pixels = numpy.vstack([pixels, legend.strip(pixels.shape[1], keys, PAPER, INK, arguments.note, size)])
    write(arguments.output, pixels, arguments.note, arguments.levels)


if __name__ == "__main__":
    main()
