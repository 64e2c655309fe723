#!/usr/bin/env python3
"""SLVT share of the cells in the routed partition, the routed top and the whole block."""
import re
import sys

LIMIT_PCT = 35.0
MACROS = {"fakeram_256x128", "fakeram_256x64", "rim_corr"}
# Fill and tap cells are physical only and carry no logic, so they are not counted.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def count_cells(path):
    """Cells of each Vt and instances of each macro in a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"can't read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    vts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    macros = {}
    modules = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules.append(statement.split()[1].split("(")[0])
            continue
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement '{statement[:60]}'")
        cell = match.group(1)
        if cell in MACROS:
            macros[cell] = macros.get(cell, 0) + 1
        elif PHYSICAL.match(cell):
            continue
        else:
            vt = CELL.match(cell)
            if not vt:
                raise ValueError(f"{path}: unknown cell {cell}")
            vts[vt.group(1)] += 1
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules, vts, macros


def result(name, slvt, total, extra=""):
    share = 100.0 * slvt / total if total else 100.0
    passed = total > 0 and share <= LIMIT_PCT
    print(f"vt {name}: SLVT {slvt:,} of {total:,} cells{extra}, {share:.2f}% (at most {LIMIT_PCT:g}%) "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_vt_share.py PARTITION_NETLIST TOP_NETLIST")
    partition_path, top_path = sys.argv[1:]
    try:
        partition_modules, partition, _ = count_cells(partition_path)
        top_modules, top, top_macros = count_cells(top_path)
    except ValueError as error:
        print(f"vt: {error} FAIL")
        return 1

    passed = True
    if "rim_corr" not in partition_modules or "rim_top" not in top_modules:
        print(f"vt: modules {partition_modules} and {top_modules}, expected rim_corr and rim_top FAIL")
        passed = False
    copies = top_macros.get("rim_corr", 0)
    if copies != 8:
        print(f"vt: {copies} rim_corr instances in the top, expected 8 FAIL")
        passed = False

    passed &= result("rim_corr", partition["SL"], sum(partition.values()))
    passed &= result("rim_top", top["SL"], sum(top.values()))
    passed &= result("block", top["SL"] + copies * partition["SL"],
                     sum(top.values()) + copies * sum(partition.values()), f" (top and {copies} partitions)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
