#!/usr/bin/env python3
"""Reader and check of the block's flat timing reports and their summary."""
import argparse
import csv
import os
import re
import sys

SECTIONS = ["Summary", "Setup paths", "Hold paths", "Block ports", "Clocks", "Partition ports", "Annotation", "End"]
VALUE = r"(-?\d+\.\d|-)"
HEADER = [
    ("title", r"rim_top flat timing, mode (\w+), corner (\w+)"),
    ("layout", r"Layout runs: top (\S+), partition (\S+)"),
    ("signoff", r"Sign-off runs: top (\S+), partition (\S+)"),
    ("commit", r"Commit: ([0-9a-f]{7,})(, with changes in the work tree)?"),
    ("netlist", r"Netlist: (\S+)"),
    ("parasitics", r"Parasitics: (.+)"),
    ("constraints", r"Constraints: (\S+), clocks propagated"),
    ("units", r"Times in ps"),
]
TABLES = {
    "Summary": (r"check\s+wns\s+tns\s+failing", rf"(setup|hold)\s+{VALUE}\s+{VALUE}\s+(\d+)"),
    "Block ports": (r"group\s+direction\s+ports\s+setup\s+hold", rf"(\S+)\s+(input|output)\s+(\d+)\s+{VALUE}\s+{VALUE}"),
    "Clocks": (r"clock\s+registers\s+count\s+mean\s+min\s+max\s+spread\s+slew",
               r"(\S+)\s+(all|top|partitions|ports)\s+(\d+)" + r"\s+(-?\d+\.\d)" * 5),
    "Partition ports": (r"group\s+direction\s+pins\s+outside\s+setup\s+top\s+partition\s+hold",
                        rf"(.+?)\s+(input|output)\s+(\d+)\s+(\d+)\s+{VALUE}\s+{VALUE}\s+{VALUE}\s+{VALUE}"),
    "Annotation": (None, r"unannotated drivers with loads (\d+), without (\d+)"),
}
PATH_TABLE = (r"rank\s+slack\s+clock\s+startpoint -> endpoint", rf"(\d+)\s+{VALUE}\s+(\S+)\s+(\S+) -> (\S+)")
# Lines of the timer's own path report
PATH_LINE = re.compile(r"^(Startpoint: .+|Endpoint: .+|Path Group: .+|Path Type: (max|min)|\s+\(.+\)|"
                       r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|\s+-?\d.*|)$")
DATA_GROUPS = ("s_axis_*", "m_axis_*", "apb_*")


class Bad(Exception):
    pass


def value(text):
    return None if text == "-" else float(text)


def table(name, lines, header, row):
    """Rows of a section's table, each line parsed or refused."""
    rows = []
    body = lines
    if header:
        if not lines or not re.fullmatch(header, lines[0]):
            raise Bad(f"{name}: no table header")
        body = lines[1:]
    for line in body:
        found = re.fullmatch(row, line)
        if not found:
            raise Bad(f"{name}: unparsed line '{line}'")
        rows.append(found.groups())
    return rows


def paths(name, lines):
    """Ranked list of a path section, and the timer's report of each path, whose slack must agree."""
    blank = lines.index("") if "" in lines else len(lines)
    ranked = table(name, lines[:blank], *PATH_TABLE)
    if not ranked or len(ranked) > 10:
        raise Bad(f"{name}: {len(ranked)} paths listed, expected 1 to 10")
    if [int(row[0]) for row in ranked] != list(range(1, len(ranked) + 1)):
        raise Bad(f"{name}: ranks out of order")
    slacks = [value(row[1]) for row in ranked]
    if None in slacks or slacks != sorted(slacks):
        raise Bad(f"{name}: slacks missing or not sorted")
    title = name.split()[0]
    blocks = {}
    current = None
    for line in lines[blank:]:
        start = re.fullmatch(rf"-- {title} path (\d+)", line)
        if start:
            current = int(start.group(1))
            blocks[current] = []
            continue
        if current is None:
            if line:
                raise Bad(f"{name}: unparsed line '{line}'")
            continue
        if not PATH_LINE.match(line):
            raise Bad(f"{name}: unparsed line '{line}' in path {current}")
        blocks[current].append(line)
    if sorted(blocks) != list(range(1, len(ranked) + 1)):
        raise Bad(f"{name}: {len(blocks)} path reports for {len(ranked)} listed paths")
    for rank, block in blocks.items():
        slack = [re.fullmatch(r"\s+(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)", line) for line in block]
        slack = [found for found in slack if found]
        if len(slack) != 1:
            raise Bad(f"{name}: path {rank} has no slack line")
        if abs(float(slack[0].group(1)) - slacks[rank - 1]) > 0.11:
            raise Bad(f"{name}: path {rank} reports {slack[0].group(1)} ps, the list {slacks[rank - 1]} ps")
    return ranked


def parse(path):
    """Header and sections of one report; raises Bad on anything unexpected."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Bad(f"missing or empty {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    report = {"path": path}
    for index, (key, pattern) in enumerate(HEADER):
        if index >= len(lines) or not re.fullmatch(pattern, lines[index]):
            raise Bad(f"header line {index + 1} is not '{key}'")
        report[key] = re.fullmatch(pattern, lines[index]).groups()
    report["mode"], report["corner"] = report["title"]

    # Sections in their order, each closed by a blank line
    sections = {}
    names = []
    current = None
    for number, line in enumerate(lines[len(HEADER):], len(HEADER) + 1):
        heading = re.fullmatch(r"== (.+)", line)
        if heading:
            current = heading.group(1)
            if current not in SECTIONS:
                raise Bad(f"line {number}: unknown section '{current}'")
            names.append(current)
            sections[current] = []
        elif current is None:
            if line:
                raise Bad(f"line {number}: unparsed line '{line}'")
        else:
            sections[current].append(line)
    if names != SECTIONS:
        missing = [name for name in SECTIONS if name not in names]
        raise Bad(f"sections {names}, missing {missing}" if missing else f"sections out of order: {names}")
    if sections["End"]:
        raise Bad("lines after the end")
    for name in SECTIONS[:-1]:
        if not sections[name] or sections[name][-1] != "":
            raise Bad(f"{name}: empty, or not closed by a blank line")
        if name not in ("Setup paths", "Hold paths") and "" in sections[name][:-1]:
            raise Bad(f"{name}: blank line inside the table")

    summary = {row[0]: row for row in table("Summary", sections["Summary"][:-1], *TABLES["Summary"])}
    if sorted(summary) != ["hold", "setup"]:
        raise Bad("Summary: expected one setup and one hold line")
    report["summary"] = {}
    for check, row in summary.items():
        wns, tns, failing = value(row[1]), value(row[2]), int(row[3])
        if wns is None:
            raise Bad(f"Summary: no {check} WNS")
        if (wns < 0) != (failing > 0):
            raise Bad(f"Summary: {check} WNS {wns} ps with {failing} failing endpoints")
        report["summary"][check] = (wns, tns, failing)

    for check, name in (("setup", "Setup paths"), ("hold", "Hold paths")):
        ranked = paths(name, sections[name][:-1])
        if abs(value(ranked[0][1]) - report["summary"][check][0]) > 0.11:
            raise Bad(f"{name}: worst path {ranked[0][1]} ps, the summary {report['summary'][check][0]} ps")
        report[check + "_paths"] = ranked

    ports = table("Block ports", sections["Block ports"][:-1], *TABLES["Block ports"])
    for group in DATA_GROUPS:
        timed = [row for row in ports if row[0] == group and value(row[3]) is not None]
        if not timed:
            raise Bad(f"Block ports: {group} is missing or untimed")
    report["block_ports"] = ports

    clocks = table("Clocks", sections["Clocks"][:-1], *TABLES["Clocks"])
    report["clocks"] = {(row[0], row[1]): [int(row[2])] + [float(item) for item in row[3:]] for row in clocks}
    for clock in ("clk_core", "pclk"):
        if (clock, "all") not in report["clocks"]:
            raise Bad(f"Clocks: no line for all registers of {clock}")
    for (clock, label), (count, mean, low, high, spread, slew) in report["clocks"].items():
        if not low <= mean <= high or abs(high - low - spread) > 0.11:
            raise Bad(f"Clocks: {clock} {label} figures do not agree")

    partition = table("Partition ports", sections["Partition ports"][:-1], *TABLES["Partition ports"])
    if not any(value(row[4]) is not None for row in partition):
        raise Bad("Partition ports: no group is timed")
    report["partition_ports"] = partition

    annotation = table("Annotation", sections["Annotation"][:-1], *TABLES["Annotation"])
    if len(annotation) != 1 or int(annotation[0][0]) != 0:
        raise Bad("Annotation: drivers with loads lack parasitics")
    return report


def check_folder(folder, modes, corners):
    """Every mode and corner has its report, and the summary agrees with them."""
    reports = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(folder, f"timing_{mode}_{corner}.rpt")
            report = parse(path)
            if (report["mode"], report["corner"]) != (mode, corner):
                raise Bad(f"{path} is for {report['mode']} at {report['corner']}")
            reports[mode, corner] = report
    extra = sorted(name for name in os.listdir(folder) if name.endswith(".rpt")
                   and name not in {f"timing_{mode}_{corner}.rpt" for mode, corner in reports})
    if extra:
        raise Bad(f"reports of no mode and corner asked for: {' '.join(extra)}")
    runs = {(report["layout"], report["signoff"]) for report in reports.values()}
    if len(runs) != 1:
        raise Bad(f"the reports name different runs: {runs}")

    summary = os.path.join(folder, "summary.csv")
    if not os.path.isfile(summary):
        raise Bad(f"missing {summary}")
    with open(summary) as handle:
        rows = list(csv.DictReader(handle))
    seen = set()
    for row in rows:
        key = (row["mode"], row["corner"])
        if key not in reports or key in seen:
            raise Bad(f"summary.csv: unexpected or repeated line for {key}")
        seen.add(key)
        for check in ("setup", "hold"):
            if abs(float(row[f"{check}_wns_ps"]) - reports[key]["summary"][check][0]) > 0.11:
                raise Bad(f"summary.csv: {check} WNS of {key} differs from its report")
    if seen != set(reports):
        raise Bad(f"summary.csv lacks {sorted(set(reports) - seen)}")
    for name in ("signoff.csv", "summary.rst"):
        if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0:
            raise Bad(f"missing or empty {name}")
    worst = min(report["summary"]["setup"][0] for report in reports.values())
    return f"{len(reports)} reports ({' '.join(modes)} at {' '.join(corners)}) and the summary agree, worst setup {worst:.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="check one report")
    parser.add_argument("--folder", help="check every report of a folder and its summary")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    arguments = parser.parse_args()
    try:
        if arguments.report:
            report = parse(arguments.report)
            setup, hold = report["summary"]["setup"], report["summary"]["hold"]
            text = (f"{report['mode']} {report['corner']}, setup {setup[0]:.1f} ps ({setup[2]} failing), "
                    f"hold {hold[0]:.1f} ps ({hold[2]} failing)")
        elif arguments.folder:
            text = check_folder(arguments.folder, arguments.modes.split(), arguments.corners.split())
        else:
            parser.error("give --report or --folder")
    except Bad as problem:
        print(f"timing check FAILED: {problem}")
        sys.exit(1)
    print(f"timing check: {text}")


if __name__ == "__main__":
    main()
