"""Key strip, 5 x 7 text and palette PNG writer for the layout pictures and maps."""
import struct
import zlib
from pathlib import Path
from typing import Any, NamedTuple

import numpy

# 5 x 7 glyphs and a row below for descenders, one byte for each column, lowest bit at the top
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
    "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f", "e": "3854545418",
    "f": "087e090102", "g": "18a4a4a47c", "h": "7f08040478", "i": "00447d4000", "j": "4080807d00",
    "k": "7f10284400", "l": "00417f4000", "m": "7c04180478", "n": "7c08040478", "o": "3844444438",
    "p": "fc24242418", "q": "18242424fc", "r": "7c08040408", "s": "4854545420", "t": "043f444020",
    "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844", "y": "1ca0a0a07c",
    "z": "4464544c44",
}
ADVANCE = 6
MARKS = ("fill", "square", "dot", "hatch", "outline", "ring", "wedge", "picture")


class Key(NamedTuple):
    """One entry of a key: a mark drawn in a colour (a palette index or an RGB triple), then its label.

    A mark of "picture" takes an array of pixels as its colour. The ground, if given, fills the mark's box
    first, for a mark that would not show on the paper.
    """
    mark: str
    colour: Any
    label: str
    edge: Any = None
    ground: Any = None


def text_size(width):
    """Scale of the text for a picture of this width, so that it stays legible when a document shows it smaller."""
    return max(1, width // 450)


def text_width(text, size=1):
    return len(text) * ADVANCE * size - size if text else 0


def draw_text(image, text, row, column, colour, size=1):
    for character in text:
        if column + 5 * size > image.shape[1]:
            break
        glyph = bytes.fromhex(FONT.get(character, FONT["?"]))
        for offset, bits in enumerate(glyph):
            for line in range(8):
                if bits >> line & 1:
                    top, left = row + line * size, column + offset * size
                    image[top:top + size, left:left + size] = colour
        column += ADVANCE * size
    return column


def wrap(text, width, size=1):
    lines, line = [], ""
    for word in text.split():
        trial = f"{line} {word}" if line else word
        if line and text_width(trial, size) > width:
            lines.append(line)
            trial = word
        line = trial
    return lines + [line] if line else lines


def mark_pixels(key, size, paper):
    """The key's mark, 12 x 7 pixels at size 1, or the picture that it carries."""
    if key.mark == "picture":
        return key.colour
    if key.mark not in MARKS:
        raise ValueError(f"unknown mark {key.mark}")
    height, width = 7 * size, 12 * size
    tile = numpy.empty((height, width) + numpy.shape(paper), dtype=numpy.uint8)
    tile[...] = paper if key.ground is None else key.ground
    rows, columns = numpy.mgrid[0:height, 0:width]
    middle_row, middle_column = (height - 1) / 2, (width - 1) / 2
    if key.mark == "fill":
        tile[...] = key.colour
    elif key.mark == "square":
        half = 2 * size
        tile[(abs(rows - middle_row) <= half) & (abs(columns - middle_column) <= half)] = key.colour
    elif key.mark == "dot":
        tile[((rows // size) % 3 == 1) & ((columns // size) % 3 == 1)] = key.colour
    elif key.mark == "hatch":
        tile[(rows + columns) % (3 * size) < size] = key.colour
    elif key.mark == "ring":
        distance = numpy.hypot(rows - middle_row, columns - middle_column)
        tile[abs(distance - 3 * size) < 0.6 * size] = key.colour
    elif key.mark == "wedge":
        tile[abs(columns - middle_column) <= (height - rows) * width / (2 * height)] = key.colour
    edge = key.edge if key.edge is not None else (key.colour if key.mark in ("hatch", "outline") else None)
    if edge is not None:
        tile[[0, -1], :] = edge
        tile[:, [0, -1]] = edge
    return tile


def ramp(colours, ticks, paper, ink, size=1, step=2):
    """A colour bar with labels under it; ticks maps a position from 0 to 1 to its label."""
    bar_width = len(colours) * step * size
    labels = sorted(ticks.items())
    right = max(int(position * bar_width) + text_width(label, size) for position, label in labels)
    width = max(bar_width, right) + size
    image = numpy.empty((16 * size, width) + numpy.shape(paper), dtype=numpy.uint8)
    image[...] = paper
    for number, colour in enumerate(colours):
        image[:7 * size, number * step * size:(number + 1) * step * size] = colour
    for position, label in labels:
        column = min(int(position * bar_width), bar_width - 1)
        image[7 * size:9 * size, column:column + size] = ink
        start = column - text_width(label, size) // 2 if 0 < position < 1 else column
        draw_text(image, label, 9 * size, max(0, start), ink, size)
    return image


def strip(width, keys, paper, ink, note="", size=1):
    """Key strip as wide as the picture: the note across the top, then any picture key (such as a scale) on the
    left with its label beside it, and the other keys from left to right in as many lines as need be."""
    margin, gap, spacing, line = 6 * size, 14 * size, 5 * size, 7 * size
    notes = wrap(note, width - 2 * margin, size)
    top = margin + len(notes) * (line + spacing)
    placed, texts, left, bottom = [], [], margin, top + line

    for key in keys:
        if key.mark == "picture":
            placed.append((top, left, key.colour))
            left += key.colour.shape[1] + gap
            bottom = max(bottom, top + key.colour.shape[0])
    row = top
    for key in keys:
        if key.mark == "picture" and key.label:
            for text in wrap(key.label, width - margin - left, size):
                texts.append((row, left, text))
                row += line + spacing
            bottom = max(bottom, row - spacing)

    column, tallest = left, 0
    for key in keys:
        if key.mark == "picture":
            continue
        pixels = mark_pixels(key, size, paper)
        labels = wrap(key.label, width - margin - left - pixels.shape[1] - 4 * size, size)
        extent = pixels.shape[1] + 4 * size + max(text_width(label, size) for label in labels)
        if column > left and column + extent > width - margin:
            row, column, tallest = row + tallest + spacing, left, 0
        placed.append((row, column, pixels))
        for number, text in enumerate(labels):
            texts.append((row + number * (line + spacing), column + pixels.shape[1] + 4 * size, text))
        tallest = max(tallest, pixels.shape[0], len(labels) * (line + spacing) - spacing)
        column += extent + gap
        bottom = max(bottom, row + tallest)

    image = numpy.empty((bottom + margin, width) + numpy.shape(paper), dtype=numpy.uint8)
    image[...] = paper
    for number, text in enumerate(notes):
        draw_text(image, text, margin + number * (line + spacing), margin, ink, size)
    for row, column, pixels in placed:
        image[row:row + pixels.shape[0], column:column + pixels.shape[1]] = pixels
    for row, column, text in texts:
        draw_text(image, text, row, column, ink, size)
    return image


def write_png(path, image, palette, note):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    rows, columns = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", bytes(value for colour in palette for value in colour))
                           + chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
                           + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))
