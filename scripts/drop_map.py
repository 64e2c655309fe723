#!/usr/bin/env python3
"""Picture of the top's static drop from the sign-off's ir outputs, as a palette PNG."""
import argparse
import re
import sys
from pathlib import Path

import numpy

import legend

SCALE = 1.0
GAP = 8
STEPS = 64
BACKGROUND, OUTLINE, WHITE = STEPS, STEPS + 1, STEPS + 2


def ramp():
    stops = [(0.0, (40, 60, 170)), (0.35, (40, 190, 220)), (0.65, (240, 220, 60)), (1.0, (210, 30, 30))]
    colours = []
    for step in range(STEPS):
        position = step / (STEPS - 1)
        for (start, low), (end, high) in zip(stops, stops[1:]):
            if position <= end:
                part = (position - start) / (end - start)
                colours.append(tuple(round(a + (b - a) * part) for a, b in zip(low, high)))
                break
    return colours + [(200, 200, 200), (0, 0, 0), (255, 255, 255)]


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not die or not units:
        sys.exit(f"{path}: no DIEAREA or UNITS")
    per_um = float(units.group(1))
    width, height = int(die.group(3)) / per_um, int(die.group(4)) / per_um
    origins = {name: (int(x) / per_um, int(y) / per_um) for name, x, y in
               re.findall(r"^\s*- (\S+) rim_corr \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M)}
    if len(origins) != 8:
        sys.exit(f"{path}: found {len(origins)} rim_corr instances, not 8")
    return width, height, origins


def read_sources(path):
    points = {}
    for net, body in re.findall(r"^sources\.(\w+) = \[(.*?)^\]", Path(path).read_text(), re.M | re.S):
        points[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', body)]
    if set(points) != {"VDD", "VSS"}:
        sys.exit(f"{path}: no feed points for both VDD and VSS")
    return points


def read_drop(path, net, supply):
    if not path.is_file():
        sys.exit(f"{path}: no such drop output")
    data = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5), dtype=float)
    names = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(0,), dtype=str)
    if data.ndim != 2 or len(data) < 1000 or numpy.isnan(data).any():
        sys.exit(f"{path}: unreadable or too few nodes")
    drop = supply - data[:, 2] if net == "VDD" else data[:, 2]
    return names, data[:, 0], data[:, 1], drop * 1000


def panel(width, height, origins, corr_size, sources, names, xs, ys, drop_mv, top_mv):
    columns, rows = int(width * SCALE) + 1, int(height * SCALE) + 1
    level = lambda mv: numpy.clip(numpy.round(mv / top_mv * (STEPS - 1)), 0, STEPS - 1).astype(numpy.uint8)
    image = numpy.full((rows, columns), BACKGROUND, dtype=numpy.uint8)
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs * SCALE).astype(int), 0, columns - 1)
    row = numpy.clip((ys * SCALE).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), drop_mv)
    image[worst >= 0] = level(worst[worst >= 0])

    # A partition is one load in the analysis, so its outline takes the drop at its one node
    partition_drop = {name: mv for name, mv in zip(names, drop_mv) if name in origins}
    if len(partition_drop) != len(origins):
        sys.exit("the drop output has no node for some partition")
    for name, (x, y) in origins.items():
        west, south = int(x * SCALE), int(y * SCALE)
        east, north = int((x + corr_size[0]) * SCALE), int((y + corr_size[1]) * SCALE)
        image[south:north, west:east] = level(numpy.array(partition_drop[name]))
        image[south:north, [west, east - 1]] = OUTLINE
        image[[south, north - 1], west:east] = OUTLINE
    for x, y in sources:
        image[int(y * SCALE) - 1:int(y * SCALE) + 2, int(x * SCALE) - 1:int(x * SCALE) + 2] = WHITE
    peak = int(numpy.argmax(drop_mv))
    centre = numpy.array([ys[peak], xs[peak]]) * SCALE
    grid_rows, grid_columns = numpy.mgrid[0:rows, 0:columns]
    distance = numpy.hypot(grid_rows - centre[0], grid_columns - centre[1])
    image[(distance > 5) & (distance < 7.5)] = WHITE
    return image[::-1], drop_mv[peak], xs[peak], ys[peak]


def main():
    parser = argparse.ArgumentParser(description="One row of VDD and VSS panels for each RUN=SIGNOFF_DIR")
    parser.add_argument("out")
    parser.add_argument("def_file")
    parser.add_argument("sources")
    parser.add_argument("runs", nargs="+", help="RUN=SIGNOFF_DIR")
    parser.add_argument("--top-mv", type=float, default=14.0)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--corr-size", type=float, nargs=2, default=(129.22, 100.17))
    arguments = parser.parse_args()

    width, height, origins = read_def(arguments.def_file)
    sources = read_sources(arguments.sources)
    bands = []
    for entry in arguments.runs:
        run, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"{entry}: give RUN=SIGNOFF_DIR")
        panels = []
        for net in ("VDD", "VSS"):
            names, xs, ys, drop_mv = read_drop(Path(folder) / "ir" / f"{net}.voltage.csv", net, arguments.supply)
            image, peak, x, y = panel(width, height, origins, arguments.corr_size, sources[net],
                                      names, xs, ys, drop_mv, arguments.top_mv)
            print(f"{run} {net}: worst {peak:.2f} mV at ({x:.3f}, {y:.3f})")
            panels.append(image)
        spacer = numpy.full((panels[0].shape[0], GAP), WHITE, dtype=numpy.uint8)
        band = numpy.hstack([panels[0], spacer, panels[1]])
        size = legend.text_size(band.shape[1])
        header = numpy.full((11 * size, band.shape[1]), WHITE, dtype=numpy.uint8)
        for net, column in (("VDD", 0), ("VSS", panels[0].shape[1] + GAP)):
            legend.draw_text(header, f"{run} {net}", 2 * size, column + 2 * size, OUTLINE, size)
        bands.append(numpy.vstack([header, band]))
    spacer = numpy.full((GAP, bands[0].shape[1]), WHITE, dtype=numpy.uint8)
    rows = [bands[0]]
    for band in bands[1:]:
        rows += [spacer, band]

    # Key
    runs = ", ".join(entry.partition("=")[0] for entry in arguments.runs)
    top_mv = arguments.top_mv
    scale = legend.ramp(list(range(STEPS)), {0: "0", 0.5: f"{top_mv / 2:g}", 1: f"{top_mv:g} mV"},
                        WHITE, OUTLINE, size)
    keys = [legend.Key("picture", scale, f"static drop in mV of the worst node in each 1 um bin, VDD under its "
                                         f"{arguments.supply:g} V supply and VSS over 0 V, red at {top_mv:g} mV "
                                         "and over"),
            legend.Key("fill", BACKGROUND, "no node in the 1 um bin", OUTLINE),
            legend.Key("outline", OUTLINE, "partition, filled with the drop at its one node"),
            legend.Key("square", WHITE, "feed point", ground=0),
            legend.Key("ring", WHITE, "worst node of the panel", ground=0)]
    note = f"rim_top static drop from the sign-off's ir outputs of {runs}"
    image = numpy.vstack(rows)
    image = numpy.vstack([image, legend.strip(image.shape[1], keys, WHITE, OUTLINE, note, size)])
    legend.write_png(arguments.out, image, ramp(),
                     f"Generated by scripts/drop_map.py from the sign-off's ir outputs of {runs}; "
                     f"blue 0 to red {arguments.top_mv:g} mV")
    print(f"wrote {arguments.out} ({Path(arguments.out).stat().st_size} bytes)")


if __name__ == "__main__":
    main()
