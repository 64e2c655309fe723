#!/usr/bin/env python3
"""Summary of the flat timing reports, with each level's sign-off figures beside them."""
import argparse
import csv
import json
import os
import sys
import textwrap

from check_timing_reports import Bad, parse

# Sign-off figures: name in the report, column, label and the scale to the column's unit
SIGNOFF_FIGURES = [
    ("setup_slack_ns", "setup_slack_ps", "Setup WNS (ps)", 1000), ("hold_slack_ns", "hold_slack_ps", "Hold WNS (ps)", 1000),
    ("clock_latency_ns", "clock_insertion_ps", "Clock insertion (ps)", 1000),
    ("clock_skew_ns", "clock_skew_ps", "Clock skew (ps)", 1000), ("port_skew_ns", "port_skew_ps", "Port skew (ps)", 1000),
    ("clock_slew_ps", "clock_slew_ps", "Clock slew (ps)", 1), ("ir_drop_pct", "ir_drop_pct", "IR drop (%)", 1),
    ("power_mw", "power_mw", "Power (mW)", 1), ("drc_violations", "drc_violations", "DRC violations", 1),
]


def fail(message):
    print(f"timing summary FAILED: {message}")
    sys.exit(1)


def signoff(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no {key}")
    return report


def figure(report, name, scale, path):
    if name not in report["figures"]:
        fail(f"{path} has no figure {name}")
    return report["figures"][name] * scale


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(text, width=115, break_long_words=False, break_on_hyphens=False) + [""]


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--top-signoff", required=True, help="the top's sign-off report.json")
parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off report.json")
arguments = parser.parse_args()
modes = arguments.modes.split()
corners = arguments.corners.split()

reports = {}
try:
    for mode in modes:
        for corner in corners:
            reports[mode, corner] = parse(os.path.join(arguments.folder, f"timing_{mode}_{corner}.rpt"))
except Bad as problem:
    fail(str(problem))
first = reports[modes[0], corners[0]]
top_run, partition_run = first["layout"]
top_signoff_run, partition_signoff_run = first["signoff"]
commit = first["commit"][0] + (first["commit"][1] or "")
levels = [("top", top_signoff_run, arguments.top_signoff, signoff(arguments.top_signoff)),
          ("partition", partition_signoff_run, arguments.partition_signoff, signoff(arguments.partition_signoff))]
clocks = sorted({clock for report in reports.values() for clock, label in report["clocks"] if label == "all"})

# Flat figures and the sign-off's slack of each level, one line a mode and corner
header = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_failing"]
for clock in clocks:
    header += [f"{clock}_insertion_{name}_ps" for name in ("mean", "min", "max", "spread")] + [f"{clock}_slew_ps"]
for level, run, path, report in levels:
    header += [f"signoff_{level}_setup_ps", f"signoff_{level}_hold_ps"]
rows = []
for (mode, corner), report in reports.items():
    row = [mode, corner]
    for check in ("setup", "hold"):
        wns, tns, failing = report["summary"][check]
        row += [f"{wns:.1f}", "" if tns is None else f"{tns:.1f}", failing]
    for clock in clocks:
        count, mean, low, high, spread, slew = report["clocks"][clock, "all"]
        row += [f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{spread:.1f}", f"{slew:.1f}"]
    for level, run, path, signed in levels:
        for check in ("setup", "hold"):
            row.append(f"{figure(signed, f'{check}_slack_{mode}_{corner}_ns', 1000, path):.1f}")
    rows.append(row)

# Each level's sign-off
signoff_header = ["level", "run", "verdict", "failed_checks"] + [column for name, column, label, scale in SIGNOFF_FIGURES]
signoff_rows = []
for level, run, path, signed in levels:
    failed = sorted(name for name, check in signed["checks"].items() if check.get("status") not in ("pass", "n/a"))
    signoff_rows.append([level, run, signed["verdict"], " ".join(failed) or "none"]
                        + [f"{figure(signed, name, scale, path):.4g}" for name, column, label, scale in SIGNOFF_FIGURES])

for name, head, body in (("summary.csv", header, rows), ("signoff.csv", signoff_header, signoff_rows)):
    temporary = os.path.join(arguments.folder, name + ".tmp")
    with open(temporary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(head)
        writer.writerows(body)
    os.replace(temporary, os.path.join(arguments.folder, name))

# Text
lines = ["Flat timing of rim_top", "======================", ""]
lines += paragraph(
    f"These reports time the routed block of run {top_run} with its eight partitions of run {partition_run} in one "
    f"flat session for each mode and corner, from the hand-off netlist and SPEFs. They were generated at commit "
    f"{commit}. The sign-off figures beside them are from runs {top_signoff_run} (top, with the partitions as "
    f"macros) and {partition_signoff_run} (partition alone).")
lines += ["Slack", "-----", ""]
body = []
for row, ((mode, corner), report) in zip(rows, reports.items()):
    setup, hold = report["summary"]["setup"], report["summary"]["hold"]
    body.append([mode, corner, f"{setup[0]:.1f}", setup[2], f"{hold[0]:.1f}", hold[2]] + row[-4:])
lines += rst_table(["Mode", "Corner", "Setup WNS (ps)", "Failing", "Hold WNS (ps)", "Failing",
                    f"Setup, {top_signoff_run} (ps)", f"Hold, {top_signoff_run} (ps)",
                    f"Setup, {partition_signoff_run} (ps)", f"Hold, {partition_signoff_run} (ps)"], body)
lines += ["Clocks", "------", ""]
lines += paragraph(
    "These figures are from the functional mode. Insertion delay is taken at every rising-edge register of the "
    "clock, midway between its early and late arrival. Clock gates and SRAMs are left out of it, but their clock pins count for the slew. The reports "
    "also give these figures for the top's own registers, the partitions' registers and the registers on the "
    "block's data ports.")
body = []
for (mode, corner), report in reports.items():
    if mode != modes[0]:
        continue
    for clock in clocks:
        count, mean, low, high, spread, slew = report["clocks"][clock, "all"]
        body.append([corner, f"``{clock}``", count, f"{mean:.1f}", f"{low:.1f}", f"{high:.1f}", f"{spread:.1f}",
                     f"{slew:.1f}"])
lines += rst_table(["Corner", "Clock", "Registers", "Mean (ps)", "Min (ps)", "Max (ps)", "Spread (ps)",
                    "Worst slew (ps)"], body)
lines += ["Sign-off", "--------", ""]
lines += rst_table(["Level", "Run", "Verdict", "Failed checks"] + [label for name, column, label, scale in SIGNOFF_FIGURES],
                   signoff_rows)

temporary = os.path.join(arguments.folder, "summary.rst.tmp")
with open(temporary, "w") as handle:
    handle.write("\n".join(lines).rstrip("\n") + "\n")
os.replace(temporary, os.path.join(arguments.folder, "summary.rst"))
print(f"timing summary: {len(reports)} reports, worst setup "
      f"{min(report['summary']['setup'][0] for report in reports.values()):.1f} ps, worst hold "
      f"{min(report['summary']['hold'][0] for report in reports.values()):.1f} ps")
