#!/usr/bin/env python3
"""Crossbar latency and occasion time of the top's sign-off run, from the bench on the RTL and both netlists."""

import argparse
import glob
import os
import re
import sys

FIGURES = ["xbar_pairs", "xbar_latency_min_cycles", "xbar_latency_max_cycles", "occasion_cycles",
           "report_latency_cycles"]
SOURCES = [("RTL", "bench"), ("synthesized netlist", "gatesim/synth"), ("final netlist", "gatesim/final")]


def read_figures(folder):
    runs = {}
    for path in sorted(glob.glob(os.path.join(folder, "run.test=*.log"))):
        run = os.path.basename(path)[len("run.test="):-len(".log")]
        figures = {}
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"^FIGURE (\w+) (\S+)\s*$", line)
                if match and match.group(1) in FIGURES:
                    figures[match.group(1)] = match.group(2)
        if figures:
            runs[run] = figures
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the top's sign-off folder")
    args = parser.parse_args()

    failures = []
    headings = ["pairs", "latency min", "latency max", "occasion", "report"]
    print(f"{'source':20s} {'run':16s} " + " ".join(f"{name:>11s}" for name in headings))
    for label, sub in SOURCES:
        runs = read_figures(os.path.join(args.signoff, sub))
        if not runs:
            failures.append(f"no figures in {sub}")
            continue
        seen = set()
        for run, figures in runs.items():
            seen.update(figures)
            print(f"{label:20s} {run:16s} " + " ".join(f"{figures.get(name, '-'):>11s}" for name in FIGURES))
        for name in FIGURES:
            if name not in seen:
                failures.append(f"{label}: {name} missing")
        for run, figures in runs.items():
            if "xbar_pairs" in figures and figures["xbar_pairs"] != "64":
                failures.append(f"{label} {run}: {figures['xbar_pairs']} crossbar pairs, not 64")
            if figures.get("xbar_latency_min_cycles") != figures.get("xbar_latency_max_cycles"):
                failures.append(f"{label} {run}: crossbar latency not equal for all pairs")
            if "xbar_latency_max_cycles" in figures and int(figures["xbar_latency_max_cycles"]) > 9:
                failures.append(f"{label} {run}: crossbar latency over 9 cycles")
            if "occasion_cycles" in figures and int(figures["occasion_cycles"]) > 32768 + 1000:
                failures.append(f"{label} {run}: occasion over 33,768 cycles")
    if failures:
        print("exit criteria FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("exit criteria PASS: crossbar latency and occasion time on the RTL and both netlists")


if __name__ == "__main__":
    main()
