#!/usr/bin/env python3
"""Nets and layers whose routing differs between two DEFs of one block."""
import argparse
import collections
import re
import sys

TECH_VIA = re.compile(r"^via(\d)_?(\d)", re.IGNORECASE)


def statements(lines):
    """Statements of a section, each up to its semicolon, with the opening '- NAME' kept."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        sys.exit("unfinished statement at the end of a section: " + " ".join(text)[:200])


def read_def(path):
    sections = collections.defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "SPECIALNETS", "NETS") and len(words) >= 2 and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                sections[section].append(line)
    if "NETS" not in sections:
        sys.exit(f"{path}: no NETS section")
    return sections


def via_layers(lines):
    layers = {}
    for statement in statements(lines):
        name = statement.split()[1]
        found = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement) or re.search(r"\+ RECT (V\d)", statement)
        if not found:
            sys.exit(f"via {name}: no cut layer")
        layers[name] = found.group(1)
    return layers


def cut_layer(name, defined):
    if name in defined:
        return defined[name]
    found = TECH_VIA.match(name)
    if not found:
        sys.exit(f"unknown via {name}")
    return "V" + found.group(1)


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_PAIRS = {"SHAPE", "MASK", "STYLE", "TAPERRULE"}


def wiring(lines, defined, special):
    """Each net's routing as a multiset of shapes, by layer."""
    nets = {}
    for statement in statements(lines):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if tokens[:1] != ["-"] or len(tokens) < 2:
            sys.exit("unparsed net statement: " + statement[:200])
        name = tokens[1]
        shapes = collections.defaultdict(collections.Counter)
        layer = None
        point = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in ROUTING or (keyword == "SHIELD" and layer is None):
                    index += 3 if keyword == "SHIELD" else 2
                    layer, point, index = start_element(tokens, index, special)
                    continue
                if layer is not None and keyword in SKIPPED_PAIRS:
                    index += 3
                    continue
                if keyword in ("RECT", "POLYGON") and special:
                    shape_layer = tokens[index + 2]
                    index += 3
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        points.append(tuple(tokens[index + 1:index + 3]))
                        index += 4
                    shapes[shape_layer][(keyword.lower(), tuple(points))] += 1
                    layer = None
                    continue
                layer = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if token == "NEW":
                layer, point, index = start_element(tokens, index + 1, special)
            elif token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                x = point[0] if x == "*" and point else x
                y = point[1] if y == "*" and point else y
                if x == "*" or y == "*":
                    sys.exit(f"net {name}: a point repeats a coordinate that was never given")
                new = (int(x), int(y))
                if point is not None:
                    shapes[layer][("wire", point, new)] += 1
                point = new
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                shapes[layer][("rect", point, tuple(tokens[index + 2:close]))] += 1
                index = close + 1
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                point = (int(tokens[index + 2]), int(tokens[index + 3]))
                index = close + 1
            elif token in ("TAPER",) or token in ORIENTS:
                index += 1
            elif token in SKIPPED_PAIRS:
                index += 2
            else:
                if point is None:
                    sys.exit(f"net {name}: via {token} without a point")
                shapes[cut_layer(token, defined)][("via", token, point)] += 1
                index += 1
        nets[name] = shapes
    return nets


def start_element(tokens, index, special):
    """Layer of a routing element; a special net's element gives its width next."""
    layer = tokens[index]
    index += 1
    if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
        index += 1
    return layer, None, index


def amount(shapes):
    """Wire length in database units, or the number of vias on a cut layer."""
    total = 0
    for shape, count in shapes.items():
        if shape[0] == "via":
            total += count
        elif shape[0] == "wire":
            (x0, y0), (x1, y1) = shape[1:]
            total += count * (abs(x1 - x0) + abs(y1 - y0))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--nets", help="write the names of the nets whose routing changed to this file")
    args = parser.parse_args()

    per_um = None
    with open(args.start) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                per_um = float(line.split()[3])
                break
    if not per_um:
        sys.exit(f"{args.start}: no units")

    before = read_def(args.start)
    after = read_def(args.final)
    compared = {}
    for section in ("NETS", "SPECIALNETS"):
        special = section == "SPECIALNETS"
        compared[section] = (wiring(before[section], via_layers(before["VIAS"]), special),
                             wiring(after[section], via_layers(after["VIAS"]), special))

    changed_nets = []
    layers = collections.defaultdict(lambda: [0, 0, 0])
    for section, (old, new) in compared.items():
        for name in sorted(set(old) | set(new)):
            old_shapes = old.get(name, {})
            new_shapes = new.get(name, {})
            changed = False
            for layer in set(old_shapes) | set(new_shapes):
                if old_shapes.get(layer, collections.Counter()) != new_shapes.get(layer, collections.Counter()):
                    layers[layer][0] += 1
                    layers[layer][1] += amount(old_shapes.get(layer, {}))
                    layers[layer][2] += amount(new_shapes.get(layer, {}))
                    changed = True
            if changed:
                changed_nets.append(f"{section.lower()} {name}")

    print(f"routing compared: {sum(len(new) for _, new in compared.values())} nets and special nets, "
          f"{len(changed_nets)} changed")
    for layer in sorted(layers):
        count, old_amount, new_amount = layers[layer]
        if layer.startswith("V"):
            print(f"layer {layer}: {count} nets changed, their vias {old_amount} before, {new_amount} after")
        else:
            print(f"layer {layer}: {count} nets changed, their wire {old_amount / per_um:.2f} um before, "
                  f"{new_amount / per_um:.2f} um after")
    if not layers:
        print("layers changed: none")
    if args.nets:
        with open(args.nets, "w") as out:
            out.write("\n".join(changed_nets) + ("\n" if changed_nets else ""))


if __name__ == "__main__":
    main()
