#!/usr/bin/env python3
"""Utilization of the correlator partition: the outline from synthesis, and the routed layout."""
import re
import sys

# "50%" is held at the outline: synthesized cells and SRAMs fill 50% of the core, less at most half a point of rounding.
TARGET_PCT = 50.0
ROUNDING_PCT = 0.5
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class Unparsed(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unparsed(f"can't read {path}: {error.strerror}")


def read_lefs(paths):
    """Size and class of every macro in the LEFs."""
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", read(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unparsed(f"{path}: no SIZE or CLASS for {name}")
            masters[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not masters:
        raise Unparsed("no macro in the LEFs")
    return masters


def netlist_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS | {"module"}:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unparsed(f"{path}: unparsed statement '{statement[:60]}'")
        cells.append(match.group(1))
    return cells


def def_layout(path):
    """Core area from the rows, and the masters of the placed components."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unparsed(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unparsed(f"{path}: {len(rows)} rows read of {len(re.findall(r'^ROW ', text, re.M))}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unparsed(f"{path}: no COMPONENTS")
    components = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unparsed(f"{path}: {len(components)} components read of {section.group(1)}")
    return rows, scale, components


def main():
    # --also NETLIST reports the fill of another synthesized netlist, such as a grade's own on an
    # outline that an earlier netlist sized, without holding it.
    arguments = sys.argv[1:]
    also = None
    if len(arguments) > 1 and arguments[0] == "--also":
        also, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: check_utilization.py [--also NETLIST] SYNTH_NETLIST ROUTED_DEF LEF...")
    netlist, layout, lefs = arguments[0], arguments[1], arguments[2:]
    try:
        masters = read_lefs(lefs)
        rows, scale, components = def_layout(layout)
        synthesized = netlist_cells(netlist)
        other = netlist_cells(also) if also else []
        unknown = sorted({cell for cell in synthesized + components + other if cell not in masters})
        if unknown:
            raise Unparsed(f"no LEF for {', '.join(unknown[:4])}")
    except Unparsed as error:
        print(f"utilization: {error} FAIL")
        return 1

    # Core
    # The site's height is the row pitch, so the top row ends one pitch above its origin.
    heights = {int(row[2]) for row in rows}
    if len(heights) < 2:
        print(f"utilization: {layout} has rows at one height only FAIL")
        return 1
    pitch = min(b - a for a, b in zip(sorted(heights), sorted(heights)[1:]))
    left = min(int(row[1]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    top = max(int(row[2]) for row in rows) + pitch
    core = (right - left) * (top - bottom) / scale ** 2

    def area(cells):
        logic = sum(masters[cell][0] for cell in cells if masters[cell][1] not in PHYSICAL_CLASSES | {"BLOCK"})
        macros = sum(masters[cell][0] for cell in cells if masters[cell][1] == "BLOCK")
        return logic, macros

    logic, macros = area(synthesized)
    outline = 100.0 * (logic + macros) / core
    passed = TARGET_PCT - ROUNDING_PCT <= outline <= TARGET_PCT + 1e-9
    print(f"utilization outline: {logic:.1f} um2 of synthesized cells and {macros:.1f} um2 of SRAM in "
          f"{(right - left) / scale:.3f} x {(top - bottom) / scale:.3f} um of core, {outline:.2f}% "
          f"(from {TARGET_PCT - ROUNDING_PCT:g}% to {TARGET_PCT:g}%) {'PASS' if passed else 'FAIL'}")

    if also:
        logic, macros = area(other)
        print(f"utilization of {also}: {logic:.1f} um2 of synthesized cells and {macros:.1f} um2 of SRAM, "
              f"{100.0 * (logic + macros) / core:.2f}% of the core (reported, not held)")

    logic, macros = area(components)
    print(f"utilization routed: {logic:.1f} um2 of cells and {macros:.1f} um2 of SRAM, "
          f"{100.0 * (logic + macros) / core:.2f}% of the core (reported, not held)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
