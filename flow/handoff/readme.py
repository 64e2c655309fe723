#!/usr/bin/env python3
"""README of the hand-off folder, from the views and the records of their generators."""
import argparse
import csv
import os
import re
import subprocess
import sys
import textwrap

# Files whose changes in the work tree would change a view
INPUTS = ("constraints/", "rtl/", "models/", "flow/handoff", "flow/lib/")


def fail(message):
    print(f"readme FAILED: {message}")
    sys.exit(1)


def size(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    value = os.path.getsize(path)
    for unit, scale in (("MB", 1e6), ("kB", 1e3)):
        if value >= scale:
            return f"{value / scale:.1f} {unit}"
    return f"{value} B"


def first_line(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.readline().strip()


def record(path):
    """Clock arrivals and slacks from a flat session's record."""
    clocks = {}
    slack = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                clocks[fields[1]] = fields[2]
            elif fields[0] == "slack":
                slack = fields[1:]
    if not clocks or slack is None:
        fail(f"{path} is incomplete")
    return clocks, slack


def git(*arguments):
    run = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"git {' '.join(arguments)}: {run.stderr.strip()}")
    return run.stdout


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--top-run", required=True)
parser.add_argument("--partition-run", required=True)
parser.add_argument("--top-signoff-run", required=True)
parser.add_argument("--partition-signoff-run", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--sdc-1062", help="file name of the functional SDC at clk_core 941 ps, for a release that serves both grades")
arguments = parser.parse_args()
folder = arguments.handoff
work = arguments.work
corners = arguments.corners.split()
modes = arguments.modes.split()


def view(name):
    return os.path.join(folder, name)


def summary(step):
    return first_line(os.path.join(work, f"{step}.summary"))


def seconds(step):
    return first_line(os.path.join(work, f"{step}.seconds"))


# Source and build
commit = git("rev-parse", "--short", "HEAD").strip()
changed = sorted(line[3:] for line in git("status", "--porcelain").splitlines() if line[3:].startswith(INPUTS))
if changed:
    state = (f"at commit ``{commit}``, with these inputs changed in the work tree: "
             + ", ".join(f"``{path}``" for path in changed) + ".")
else:
    state = f"at commit ``{commit}``, with no input changed in the work tree."

copies = re.search(r"(\d+) copies of rim_corr", summary("netlist"))
if not copies:
    fail("the netlist summary gives no copy count")
copies = int(copies.group(1))
instances = ", ".join(f"``u_corr{index}``" for index in range(copies))

# Corners of the models, as each Liberty file states them
conditions = {}
for corner in corners:
    with open(view(f"rim_top_{corner}.lib")) as handle:
        text = handle.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        fail(f"rim_top_{corner}.lib states no voltage or temperature")
    conditions[corner] = f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"

def paragraph(text):
    return textwrap.wrap(text, width=115, break_long_words=False, break_on_hyphens=False) + [""]


lines = ["rim_top hand-off views", "======================", ""]
lines += paragraph(
    "These are the views of the Hinsdale-RIM block ``rim_top`` for chip integration. They come from the routed top of "
    f"run {arguments.top_run} and its {copies} routed ``rim_corr`` partitions ({instances}) of run "
    f"{arguments.partition_run}. ``make handoff`` generated them {state}")
lines += ["Files", "-----", ""]

files = [
    ("rim_top.gds", "Merged layout of the block, partitions and kit cells included. The SRAM cells "
     "(``fakeram_256x128``, ``fakeram_256x64``) are empty and take the SoC's SRAM layout.", "gds"),
    ("rim_corr.gds", "Merged layout of one partition with the kit's cells, for the SoC's checks of a single "
     "``rim_corr``. Its SRAM cells are empty as in the block.", "gds_partition"),
    ("rim_top.lef", "Abstract of the routed block: signal pins, the VDD and VSS straps on M9, and every layer "
     "obstructed over the block.", "lef"),
]
for corner in corners:
    files.append((f"rim_top_{corner}.lib", f"Timing model at {corner} ({conditions[corner]}), functional mode.",
                  f"model_{corner}"))
files += [
    ("rim_top.v", "Hierarchical netlist: module ``rim_corr`` followed by ``rim_top``. The SRAMs are black-box "
     "instances, and filler and tap cells are included.", "netlist"),
    ("rim_top.spef", "Parasitics of the top level, for the design ``rim_top`` itself.", "spef_top"),
    ("rim_corr.spef", f"Parasitics of the partition. It is read once for each of {instances}, with "
     "``read_spef -path`` and the instance name.", "spef_partition"),
    ("rim_top.sdc", "Functional constraints as at sign-off, in one file.", "sdc_func"),
    ("rim_top_shift.sdc", "Scan shift constraints as at sign-off, in one file.", "sdc_shift"),
    ("rim_corr_budgets.csv", "Port budgets of the partition for each mode and port group.", "budgets"),
    ("rim_top_pins.csv", "Pin order of the block from its routed DEF.", "pins_top"),
    ("rim_corr_pins.csv", "Pin order of the partition from its routed DEF.", "pins_partition"),
]
if arguments.sdc_1062:
    files.append((arguments.sdc_1062, "Functional constraints of the 1.0625 GHz grade (``clk_core`` at 941 ps), as at "
                  "that grade's sign-off, in one file.", "sdc_func_1062"))
for mode in modes:
    for corner in corners:
        files.append((f"timing/timing_{mode}_{corner}.rpt", f"Flat timing report, {mode} mode at {corner}.",
                      f"timing_{mode}_{corner}"))
files += [
    ("timing/summary.csv", "Slack, insertion delay and clock slew of every report, with the sign-off's slack of "
     "both levels.", "timing_summary"),
    ("timing/signoff.csv", f"Verdict and figures of the sign-off runs {arguments.top_signoff_run} and "
     f"{arguments.partition_signoff_run}.", "timing_summary"),
    ("timing/summary.rst", "The two tables above in text.", "timing_summary"),
]
rows = [[f"``{name}``", text, size(view(name)), summary(step).split(": ", 1)[1]] for name, text, step in files]
lines += table(["File", "Contents", "Size", "Check"], rows, [16, 44, 8, 32])

# Parasitics
lines += ["Parasitics", "----------", ""]
lines += paragraph(
    "Each level has one SPEF, which serves every corner. The kit has a single set of extraction rules, and the "
    "sign-off also extracts once and times SS, TT and FF with the same parasitics.")

# Timing reports
lines += ["Timing reports", "--------------", ""]
lines += paragraph(
    "Each report in ``timing/`` comes from a flat session of the netlist with both SPEFs, one mode and one corner "
    "loaded, the sign-off's mode SDC read with its helper and the clocks propagated. It names the layout and "
    "sign-off runs and the commit. Its sections are:")
lines += table(["Section", "Contents"], [
    ["Summary", "Setup and hold WNS, TNS and the number of failing endpoints over both levels."],
    ["Setup paths, Hold paths", "The ten worst paths, one an endpoint, listed and then in full."],
    ["Block ports", "Worst setup and hold slack of each port group of the block, by direction. Clock ports are "
                    "left out, and a dash marks a group with no timed path (scan in functional mode)."],
    ["Clocks", "Insertion delay (mean, min, max and spread) and the worst clock-pin slew of each clock, over all "
               "registers, the top's, the partitions' and those on the data ports."],
    ["Partition ports", "Worst flat slack through each budget group of the eight copies, split into the top's and "
                        "the partition's share at the budget's boundary."],
    ["Annotation", "Drivers without parasitics. Any with loads fails the report."],
])
lines += paragraph(
    "The boundary of a partition input lies at the copy's mean register arrival plus the outside delay, measured "
    "at the partition's own port buffers. An output must leave its driver by the next edge plus that arrival, less "
    "the outside delay. The capture side keeps the clock uncertainty, so the two shares add up to the flat slack "
    "of the same pin. A report is checked for every section and line when it is written, and the folder for every "
    "mode and corner once the summary is written. ``make handoff-fault`` shows each check rejecting a damaged "
    f"copy. These are the figures of runs {arguments.top_run} and {arguments.partition_run}, with the sign-off's setup "
    f"slack of runs {arguments.top_signoff_run} and {arguments.partition_signoff_run} at the same mode and corner:")
summary_file = os.path.join(folder, "timing", "summary.csv")
with open(summary_file) as handle:
    flat = list(csv.DictReader(handle))
if not flat:
    fail(f"{summary_file} is empty")
lines += table(["Mode", "Corner", "Setup WNS (ps)", "Failing", "Hold WNS (ps)", "Failing",
                "``clk_core`` insertion (ps)", "Sign-off setup, top / partition (ps)"],
               [[row["mode"], row["corner"], row["setup_wns_ps"], row["setup_failing"], row["hold_wns_ps"],
                 row["hold_failing"], row.get("clk_core_insertion_mean_ps", "n/a"),
                 f"{row['signoff_top_setup_ps']} / {row['signoff_partition_setup_ps']}"] for row in flat])

# Timing models
lines += ["Timing models", "-------------", ""]
lines += paragraph(
    "Each model is written in a flat session of its own with one corner loaded. The session links both netlists, "
    "reads both SPEFs, propagates the clocks and reads ``constraints/rim_top_func.sdc`` without its "
    "``set_driving_cell`` lines, because the model would otherwise count the clock port's driver into every arc and "
    "the SoC's timer would count it again. The models carry the block's clock insertion delay in their clock tree "
    "paths and clocked arcs. The mean arrival over all registers of the block, partitions included, and the worst "
    "slacks of those sessions are:")
rows = []
for corner in corners:
    clocks, slack = record(os.path.join(work, f"model_{corner}.txt"))
    rows.append([corner, clocks.get("clk_core", "n/a"), clocks.get("pclk", "n/a"), slack[0], slack[1]])
lines += table(["Corner", "``clk_core`` arrival (ps)", "``pclk`` arrival (ps)", "Setup WNS (ps)", "Hold WNS (ps)"], rows)
lines += paragraph(
    "The model leaves out exceptions that have ``-through`` or ``-to`` (the false paths to ``scan_out`` and the hold "
    "cuts between the two clocks), so it can be tighter than the block. Shift mode has no model, so scan is timed "
    "with the netlist, the SPEFs and ``rim_top_shift.sdc``.")

# Constraints
lines += ["Constraints", "-----------", ""]
lines += paragraph(
    "The SDC files are the sign-off's mode files with the shared port file inlined. The sign-off counts the port "
    "budgets from the register nearest each clock's mean arrival, which a helper of the sign-off finds when the SDC "
    "is read. Here that register is named instead, as found in a flat session at SS, and a second session at SS must "
    "find the same registers and slacks with the written file. The arrival is measured with the ports' driving cell, "
    "so it is later than in the models' sessions. The files set no clock latency, so the clocks must be propagated, "
    "as at sign-off.")
rows = []
sdc_files = [("func", "rim_top.sdc"), ("shift", "rim_top_shift.sdc")]
if arguments.sdc_1062:
    sdc_files.append(("func_1062", arguments.sdc_1062))
for mode, name in sdc_files:
    clocks, slack = record(os.path.join(work, f"check_{mode}_SS.txt"))
    rows.append([f"``{name}``", clocks.get("clk_core", "n/a"), clocks.get("pclk", "n/a"), slack[0], slack[1]])
lines += table(["File", "``clk_core`` arrival (ps)", "``pclk`` arrival (ps)", "Setup WNS (ps)", "Hold WNS (ps)"], rows)
lines += paragraph(
    "The partition's budgets are evaluated from ``constraints/rim_corr_ports.sdc`` under each mode file. Outside is "
    "the late delay given to the top, inside is the rest of the period, and every port but the clock falls in exactly "
    "one group.")

# Pins
lines += ["Pins", "----", ""]
lines += paragraph(
    "The pin tables list each signal pin with its direction, edge, layer and the centre of its shape in um. They are "
    "sorted by edge (west, south, east, north) and then from the low end of that edge (bottom or left). Supply pins "
    "are in the LEF.")

# Build times
steps = [("gds", "``rim_top.gds``"), ("gds_partition", "``rim_corr.gds``"), ("lef", "``rim_top.lef``"), ("netlist", "``rim_top.v``"),
         ("spef_top", "``rim_top.spef``"), ("spef_partition", "``rim_corr.spef``")]
steps += [(f"model_{corner}", f"``rim_top_{corner}.lib``") for corner in corners]
steps += [("sdc_func_signoff", "``rim_top.sdc``, sign-off session"), ("sdc_func", "``rim_top.sdc``, written and checked"),
          ("sdc_shift_signoff", "``rim_top_shift.sdc``, sign-off session"),
          ("sdc_shift", "``rim_top_shift.sdc``, written and checked"),
          ("budgets", "``rim_corr_budgets.csv``"), ("pins_top", "``rim_top_pins.csv``"),
          ("pins_partition", "``rim_corr_pins.csv``")]
if arguments.sdc_1062:
    steps += [("sdc_func_1062_signoff", f"``{arguments.sdc_1062}``, sign-off session"),
              ("sdc_func_1062", f"``{arguments.sdc_1062}``, written and checked")]
steps += [(f"timing_{mode}_{corner}", f"``timing/timing_{mode}_{corner}.rpt``") for mode in modes for corner in corners]
steps += [("timing_summary", "``timing/summary.csv``, ``signoff.csv`` and ``summary.rst``")]
lines += ["Build", "-----", ""]
lines += paragraph("Each view was written and checked in this wall time, with every flat session on one thread. The "
                   "time includes any wait for one of the two session slots.")
lines += table(["View", "Wall time (s)"], [[label, seconds(step)] for step, label in steps])

temporary = arguments.output + ".tmp"
with open(temporary, "w") as handle:
    handle.write("\n".join(lines).rstrip("\n") + "\n")
os.replace(temporary, arguments.output)
print(f"readme: {arguments.output}")
