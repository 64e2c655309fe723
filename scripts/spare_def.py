"""Reading of a routed DEF for the spare scripts, with sizes and pins of the cells from their LEFs."""
import re
from collections import namedtuple

import numpy

# Cells of one cluster
KINDS = {
    "dff": ("SDFHx1_ASAP7_75t_L", 4),
    "icg": ("ICGx1_ASAP7_75t_L", 1),
    "inv1": ("INVx1_ASAP7_75t_L", 2),
    "inv4": ("INVx4_ASAP7_75t_L", 1),
    "buf2": ("BUFx2_ASAP7_75t_L", 2),
    "buf6": ("BUFx6f_ASAP7_75t_L", 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 3),
    "nor2": ("NOR2x1_ASAP7_75t_L", 3),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 2),
    "oai21": ("OAI21x1_ASAP7_75t_L", 2),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_L", 1),
}
TIES = {"tiehi": ("TIEHIx1_ASAP7_75t_L", "hi"), "tielo": ("TIELOx1_ASAP7_75t_L", "lo")}
CLUSTER_SIZE = sum(count for _, count in KINDS.values()) + len(TIES)
SPARE_NAME = re.compile(r"spare_c(\d\d)_(?:(" + "|".join(KINDS) + r")_(\d+)|(" + "|".join(TIES) + r"))")
TIE_NET = re.compile(r"spare_c\d\d_(?:hi|lo)")
SKIPPED = ("FILLER", "TAPCELL", "DECAP")
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

Master = namedtuple("Master", "width height kind inputs outputs")
Spare = namedtuple("Spare", "name master cluster kind index x y orientation centre")


class Unparsed(Exception):
    pass


def spare_name(name):
    """Cluster, kind and index of a spare's instance name, or None."""
    match = SPARE_NAME.fullmatch(name)
    if not match:
        return None
    if match.group(4):
        return match.group(1), match.group(4), 0
    return match.group(1), match.group(2), int(match.group(3))


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unparsed(f"can't read {path}: {error.strerror}")
        found = 0
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unparsed(f"{path}: no SIZE or CLASS for {name}")
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise Unparsed(f"{path}: no DIRECTION for {name}/{pin}")
                if direction.group(1) == "INPUT":
                    inputs.add(pin)
                elif direction.group(1) == "OUTPUT":
                    outputs.add(pin)
            masters[name] = Master(float(size.group(1)), float(size.group(2)), kind.group(1), inputs, outputs)
            found += 1
        if not found:
            raise Unparsed(f"{path}: no MACRO")
    return masters


class Layout:
    """What the checks need of one DEF, read in one pass."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.scale = None
        self.die = None
        self.names = []
        self.masters = []
        self.centres = []
        self.spares = {}
        self.blocks = []
        self.skipped = 0
        self.components = 0
        self.unplaced = []
        self.unknown_masters = set()
        self.odd_spares = []
        self.nets = {}
        self.net_count = 0

    def spare_clusters(self):
        clusters = {}
        for spare in self.spares.values():
            clusters.setdefault(spare.cluster, []).append(spare)
        return dict(sorted(clusters.items()))


def read_def(path, masters, with_nets=True):
    """Placed cells of a DEF: standard cells to serve, spares and macros.

    Every net that holds a spare's pin, and every net named spare_*, keeps its connections.
    """
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"can't read {path}: {error.strerror}")

    section = None
    expected = 0
    statement = []
    net = None
    seen = set()
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    layout.design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout.scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise Unparsed(f"{path}:{number}: unparsed DIEAREA")
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith(("COMPONENTS ", "NETS ")):
                    words = text.split()
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise Unparsed(f"{path}:{number}: unparsed '{text}'")
                    section, expected = words[0], int(words[1])
                    seen.add(section)
                    if section == "COMPONENTS" and layout.scale is None:
                        raise Unparsed(f"{path}: COMPONENTS before UNITS")
                elif text == "END DESIGN":
                    ended = True
                    break
                continue

            if not text:
                continue
            if text.startswith("END ") and not statement and net is None:
                if text.split()[1] != section:
                    raise Unparsed(f"{path}:{number}: '{text}' inside {section}")
                count = layout.components if section == "COMPONENTS" else layout.net_count
                if count != expected:
                    raise Unparsed(f"{path}: {count} {section.lower()} read of {expected}")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(text.split())
                if not text.endswith(";"):
                    continue
                component(layout, masters, statement, number)
                statement = []
            elif not with_nets:
                if text.startswith("- "):
                    layout.net_count += 1
            elif net is not None and not net.header:
                # routing of the open net
                if text.endswith(";"):
                    net = close_net(layout, net, number)
            else:
                net = net_line(layout, net, text, number)

    if not ended:
        raise Unparsed(f"{path}: no END DESIGN, the file is cut short")
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise Unparsed(f"{path}: no {name} section")
    if layout.scale is None or layout.die is None:
        raise Unparsed(f"{path}: no UNITS or DIEAREA")
    layout.centres = numpy.array(layout.centres, dtype=float).reshape(-1, 2)
    return layout


def component(layout, masters, tokens, number):
    if len(tokens) < 4 or tokens[0] != "-":
        raise Unparsed(f"{layout.path}:{number}: unparsed component '{' '.join(tokens[:8])}'")
    layout.components += 1
    name, master = tokens[1], tokens[2]
    placed = None
    for index, token in enumerate(tokens):
        if token in PLACEMENTS:
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTATIONS:
                    raise ValueError
                placed = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            except (IndexError, ValueError):
                raise Unparsed(f"{layout.path}:{number}: unparsed placement of {name}")
            break
    if master not in masters:
        layout.unknown_masters.add(master)
        return
    if master.startswith(SKIPPED) and not name.startswith("spare_"):
        layout.skipped += 1
        return
    if placed is None:
        layout.unplaced.append(name)
        return

    size = masters[master]
    x, y, orientation = placed[0] / layout.scale, placed[1] / layout.scale, placed[2]
    width, height = (size.height, size.width) if orientation in ("E", "W", "FE", "FW") else (size.width, size.height)
    centre = (x + width / 2, y + height / 2)
    if name.startswith("spare_"):
        parts = spare_name(name)
        if parts is None:
            layout.odd_spares.append(name)
            return
        layout.spares[name] = Spare(name, master, parts[0], parts[1], parts[2], x, y, orientation, centre)
    elif size.kind.startswith(MACRO_CLASSES):
        layout.blocks.append((name, master, x, y, width, height))
    else:
        layout.names.append(name)
        layout.masters.append(master)
        layout.centres.append(centre)


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.group = None
        self.header = True


def net_line(layout, net, text, number):
    """Read one line of the NETS section, and return the net still open after it."""
    tokens = text.split()
    if net is None:
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unparsed(f"{layout.path}:{number}: unparsed net '{text[:60]}'")
        net = Net(tokens[1])
        tokens = tokens[2:]
    ended = False
    if net.header:
        for token in tokens:
            if net.group is not None:
                if token == ")":
                    if len(net.group) < 2:
                        raise Unparsed(f"{layout.path}:{number}: unparsed connection in {net.name}")
                    net.pins.append((net.group[0], net.group[1]))
                    net.group = None
                else:
                    net.group.append(token)
            elif token == "(":
                net.group = []
            elif token == "+":
                net.header = False
                break
            elif token == ";":
                ended = True
                break
            else:
                raise Unparsed(f"{layout.path}:{number}: unparsed '{token}' in net {net.name}")
    if ended or not net.header and text.endswith(";"):
        return close_net(layout, net, number)
    return net


def close_net(layout, net, number):
    if net.group is not None:
        raise Unparsed(f"{layout.path}:{number}: open connection in net {net.name}")
    layout.net_count += 1
    if net.name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in net.pins):
        if net.name in layout.nets:
            raise Unparsed(f"{layout.path}:{number}: net {net.name} given twice")
        layout.nets[net.name] = net.pins
    return None


def nearest(points, spares, chunk=4096):
    """Index of the nearest spare centre for every point, and its distance in um."""
    index = numpy.empty(len(points), dtype=int)
    distance = numpy.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        squares = ((block[:, None, :] - spares[None, :, :]) ** 2).sum(axis=2)
        index[start:start + chunk] = squares.argmin(axis=1)
        distance[start:start + chunk] = numpy.sqrt(squares[numpy.arange(len(block)), index[start:start + chunk]])
    return index, distance
