#!/usr/bin/env python3
"""Sign-off power by class, with every SRAM counted once at the specification's figure."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib

CLASS_HELP = """\
Each row of power/instances.tsv falls in exactly one class, checked in this order:

  SRAMs          cells with a figure in [power.macro_mw] of the partition's locked limits;
                 counted at that figure, and their Liberty view's own row (internal,
                 leakage and the switching of the read-data nets it drives) is left out
  partitions     (top only) cells named as the partition run's top; in the block each
                 counts at the partition's power with its SRAMs counted once
  fill and tap   cells FILLER*, FILLERxp5*, TAPCELL* and DECAP*
  spare cells    instances named spare_cNN_* (release 1.2's spare clusters, tied and idle);
                 for the reading of the report their flops count as sequential and the
                 rest as combinational, the clock gate too, since no clock net reaches it
  clock network  instances named clkbuf* (the clock tree's buffers and inverters, root to
                 leaf and the SRAM clock pins) and every clock gate cell ICG*
  flops          cells DFF*, SDF*, ASYNC_DFF*, and latches DHL* and DLL* if any
  hold buffers   instances named hold* (the router's hold repair), buffer cells only
  other logic    every other cell of the kit's library (*_ASAP7_75t_R, _L or _SL):
                 gates, data buffers and inverters (input*, output*, rebuffer*,
                 load_slew*), tie cells

Each instance's switching power is that of the net it drives, so the clock network
carries the switching of the clock nets, flop clock pins included, and a flop carries
its own internal clock power. A cell that fits no class, a clkbuf* or hold* instance
of an unexpected cell, or an SRAM without a figure fails the run.

Before the classes are used, the run must reproduce the sign-off's own figures to
1 nW: the sum of the rows' totals plus one adder for each macro instance gives
power_mw, the macro rows plus the adders give macro_power_mw, the rows' internal,
switching and leakage give those figures, the clock network, flops and the rest give
clock_, sequential_ and combinational_power_mw, and the placed rows (neither fill,
tap nor macro) number placed_cells. At the top the partition's report.json must be
the one that the top's run read (by its SHA-256 among the top's inputs).
"""

TOLERANCE_MW = 1e-6
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
CLASSES = ["SRAMs", "clock network", "flops", "hold buffers", "other logic", "spare cells", "fill and tap"]
SPARE = re.compile(r"^spare_c[0-9]{2}_")
FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "placed_cells"]


class Failed(Exception):
    pass


def read_report(run):
    path = f"{run}/report.json"
    try:
        text = open(path, "rb").read()
        report = json.loads(text)
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    except ValueError as error:
        raise Failed(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failed(f"no figures in {path}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status not in ("pass", "fail"):
        raise Failed(f"the power check of {path} is '{status}', so its figures are not a finished run's")
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Failed(f"{path}: figure {name} is missing or not a number ({value!r})")
    if not isinstance(report.get("top"), str) or not report["top"]:
        raise Failed(f"{path}: no top")
    report["sha256"] = hashlib.sha256(text).hexdigest()
    report["path"] = path
    return report


def macro_figures(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failed(f"{path} is not TOML: {error}")
    figures = limits.get("power", {}).get("macro_mw", {})
    for name, value in figures.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
            raise Failed(f"{path}: power.macro_mw.{name} is not a power ({value!r})")
    return {name: float(value) for name, value in figures.items()}


def read_instances(run):
    path = f"{run}/power/instances.tsv"
    rows = []
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failed(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise Failed(f"{path} line {number}: unparsed '{line.rstrip()}'")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failed(f"{path} line {number}: unparsed '{line.rstrip()}'")
            if not all(math.isfinite(value) and value >= 0 for value in watts):
                raise Failed(f"{path} line {number}: a power is negative or not finite '{line.rstrip()}'")
            # The table's total is rounded apart from its parts (about 1e-7 of it), so it is only
            # held to their sum within 1e-6.
            parts = watts[0] + watts[1] + watts[2]
            if abs(parts - watts[3]) > 1e-6 * max(parts, watts[3]) + 1e-18:
                raise Failed(f"{path} line {number}: total is not the sum of its parts '{line.rstrip()}'")
            if fields[0] in seen:
                raise Failed(f"{path} line {number}: instance {fields[0]} appears twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    if not rows:
        raise Failed(f"{path}: no instances")
    return rows, path


def classify(name, cell, srams, partition):
    if cell in srams:
        return "SRAMs"
    if partition and cell == partition:
        return "partition"
    if not STANDARD_CELL.match(cell):
        raise Failed(f"instance {name}: cell {cell} is neither a library cell nor a macro with a figure")
    if FILL.match(cell):
        return "fill and tap"
    if SPARE.match(name):
        return "spare cells"
    if name.startswith("clkbuf"):
        if not CLOCK_TREE_CELL.match(cell):
            raise Failed(f"clock tree instance {name} is a {cell}")
        return "clock network"
    if CLOCK_GATE.match(cell):
        return "clock network"
    if FLOP.match(cell):
        return "flops"
    if name.startswith("hold"):
        if not BUFFER.match(cell):
            raise Failed(f"hold instance {name} is a {cell}")
        return "hold buffers"
    return "other logic"


def check(label, found, figure, report):
    wanted = report["figures"][figure]
    if abs(found - wanted) > TOLERANCE_MW:
        raise Failed(f"{label} {found:.6f} mW, but the report's {figure} is {wanted:.6f} mW "
                     f"({report['path']})")


def level(run, limits, srams, partition=None):
    """Class sums of one sign-off run in mW, after checking them against its report."""
    report = read_report(run)
    rows, path = read_instances(run)
    adders = macro_figures(limits)
    sums = {name: 0.0 for name in CLASSES}
    liberty = {"SRAMs": 0.0, "partition": 0.0}
    totals = [[], [], [], []]
    macro_rows, macro_adders = [], []
    counts = {"SRAMs": 0, "partition": 0, "placed": 0}
    spare_sequential = 0.0

    # Class of every row
    for name, cell, power in rows:
        kind = classify(name, cell, srams, partition and partition["top"])
        for index in range(4):
            totals[index].append(power[index])
        if kind in ("SRAMs", "partition"):
            if cell in adders:
                adder = adders[cell]
            elif kind == "partition":
                adder = partition["figures"]["power_mw"]
            else:
                adder = 0.0
            macro_rows.append(power[3])
            macro_adders.append(adder)
            liberty[kind] += power[3]
            counts[kind] += 1
            if kind == "SRAMs":
                sums["SRAMs"] += srams[cell]
            continue
        sums[kind] += power[3]
        if kind == "spare cells" and FLOP.match(cell):
            spare_sequential += power[3]
        if kind != "fill and tap":
            counts["placed"] += 1

    # Reading of the report
    check("cells plus macro adders", math.fsum(totals[3]) + math.fsum(macro_adders), "power_mw", report)
    check("macro rows plus adders", math.fsum(macro_rows) + math.fsum(macro_adders), "macro_power_mw", report)
    for index, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        check(figure.split("_")[0], math.fsum(totals[index]), figure, report)
    check("clock network", sums["clock network"], "clock_power_mw", report)
    check("flops and spare flops", sums["flops"] + spare_sequential, "sequential_power_mw", report)
    check("hold buffers, other logic, other spares and fill",
          sums["hold buffers"] + sums["other logic"] + sums["spare cells"] - spare_sequential + sums["fill and tap"],
          "combinational_power_mw", report)
    # A dropped row of under 1 nW passes the sums, but not the count.
    if counts["placed"] != report["figures"]["placed_cells"]:
        raise Failed(f"{path} has {counts['placed']} placed cells, but the report's placed_cells is "
                     f"{report['figures']['placed_cells']}")

    return {"report": report, "sums": sums, "liberty": liberty, "counts": counts, "rows": len(rows)}


def run(args):
    if bool(args.partition_run) != bool(args.partition_limits):
        raise Failed("--partition-run and --partition-limits go together")

    # Partition alone
    if not args.partition_run:
        srams = macro_figures(args.limits)
        if not srams:
            raise Failed(f"{args.limits} gives no SRAM figure in [power.macro_mw]")
        corr = level(args.run, args.limits, srams)
        columns = [(corr["report"]["name"], corr)]
        block = None
    else:
        srams = macro_figures(args.partition_limits)
        if not srams:
            raise Failed(f"{args.partition_limits} gives no SRAM figure in [power.macro_mw]")
        corr = level(args.partition_run, args.partition_limits, srams)
        if corr["counts"]["partition"]:
            raise Failed(f"{args.partition_run} holds partitions itself")

        # The top must have counted this very partition run.
        top_report = read_report(args.run)
        if corr["report"]["sha256"] not in top_report.get("inputs", {}).values():
            raise Failed(f"{corr['report']['path']} is not the partition report that {top_report['path']} read "
                         f"(no input with its SHA-256 {corr['report']['sha256'][:12]})")
        top = level(args.run, args.limits, srams, corr["report"])
        if top["counts"]["partition"] == 0:
            raise Failed(f"{args.run} holds no instance of {corr['report']['top']}")
        columns = [(corr["report"]["name"], corr), (f"{top['report']['name']} own", top)]
        block = (corr, top, top["counts"]["partition"])

    # Table
    names = [name for name, _ in columns] + (["block"] if block else [])
    values = {name: [result["sums"][kind] for kind in CLASSES] for name, result in columns}
    if block:
        corr, top, copies = block
        values["block"] = [copies * corr["sums"][kind] + top["sums"][kind] for kind in CLASSES]
    once = {name: sum(values[name]) for name in names}
    signoff = {corr["report"]["name"]: corr["report"]["figures"]["power_mw"]}
    left_out = {corr["report"]["name"]: corr["liberty"]["SRAMs"]}
    if block:
        signoff["block"] = top["report"]["figures"]["power_mw"]
        left_out["block"] = copies * corr["liberty"]["SRAMs"]

    width = max(14, *(len(name) + 2 for name in names))
    lines = []
    for name, result in columns:
        report = result["report"]
        lines.append(f"{report['name']}: {report['path']}, {result['rows']} rows, {result['counts']['placed']} placed "
                     f"cells, {result['counts']['SRAMs']} SRAMs, {result['counts']['partition']} partitions; "
                     f"power_mw {report['figures']['power_mw']:.2f} reproduced PASS")
    if block:
        lines.append(f"block: {corr['report']['name']} x {copies} + {top['report']['name']} own logic")
    lines.append("")
    lines.append(f"{'mW':<34}" + "".join(f"{name:>{width}}" for name in names))
    for index, kind in enumerate(CLASSES):
        label = kind + (" (specification)" if kind == "SRAMs" else "")
        lines.append(f"{label:<34}" + "".join(f"{values[name][index]:>{width}.2f}" for name in names))
    lines.append(f"{'total, each SRAM once':<34}" + "".join(f"{once[name]:>{width}.2f}" for name in names))

    def row(label, figures, form):
        return f"{label:<34}" + "".join(f"{form(figures[name]) if name in figures else '-':>{width}}"
                                        for name in names)

    lines.append(row("sign-off power_mw", signoff, lambda value: f"{value:.2f}"))
    lines.append(row("SRAM Liberty view (left out)", left_out, lambda value: f"{value:.2f}"))
    difference = {name: once[name] - signoff[name] for name in signoff}
    lines.append(row("difference", difference, lambda value: f"{value:+.2f}"))
    percent = {name: 100 * difference[name] / signoff[name] for name in signoff if signoff[name]}
    lines.append(row("difference %", percent, lambda value: f"{value:+.1f}%"))

    table = [["class"] + [f"{name.replace(' ', '_')}_mw" for name in names]]
    for index, kind in enumerate(CLASSES):
        table.append([kind] + [f"{values[name][index]:.4f}" for name in names])
    table.append(["total_each_sram_once"] + [f"{once[name]:.4f}" for name in names])
    table.append(["signoff_power"] + [f"{signoff[name]:.4f}" if name in signoff else "" for name in names])
    table.append(["sram_liberty_left_out"] + [f"{left_out[name]:.4f}" if name in left_out else "" for name in names])
    return lines, table


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=CLASS_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off folder of the level (report.json, power/instances.tsv)")
    parser.add_argument("--limits", required=True, help="locked limits of the level")
    parser.add_argument("--partition-run", help="for the top: the partition's sign-off folder")
    parser.add_argument("--partition-limits", help="for the top: the partition's locked limits")
    parser.add_argument("--text", help="copy of the table")
    parser.add_argument("--csv", help="table as CSV")
    args = parser.parse_args()

    try:
        lines, table = run(args)
    except Failed as error:
        print(f"power classes: {error} FAIL")
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerows(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
