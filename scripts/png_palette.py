#!/usr/bin/env python3
"""Rewrite an RGB(A) PNG with a palette of 64 colours, so that layout pictures stay small.

Each channel is rounded to four levels. Only 8-bit, non-interlaced images are read, which
is what OpenROAD's save_image writes.
"""
import struct
import sys
import zlib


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
    return width, height, step, rows


def write(path, width, height, step, rows):
    levels = lambda value: min(3, (value + 42) // 85)
    palette = b"".join(bytes((r * 85, g * 85, b * 85)) for r in range(4) for g in range(4) for b in range(4))
    raw = bytearray()
    for row in rows:
        raw.append(0)
        for x in range(0, width * step, step):
            raw.append(levels(row[x]) * 16 + levels(row[x + 1]) * 4 + levels(row[x + 2]))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    out = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
    out += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(out)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: png_palette.py IN.png OUT.png")
    write(sys.argv[2], *read(sys.argv[1]))


if __name__ == "__main__":
    main()
