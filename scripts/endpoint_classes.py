#!/usr/bin/env python3
"""Setup slack of every endpoint, counted by class of path (the specification, section 1.2 GHz grade).

Reads the endpoint lists that scripts/endpoint_slack.tcl writes (endpoint and slack in ps, one a line),
puts each endpoint into the class of the logic that it ends in, and prints, for each level and class,
the number of endpoints in each slack bin and the worst slack. An endpoint that no class takes, or a line
that does not parse, fails the run.
"""
import argparse
import re
import sys

# Classes, first match wins: (level, class, pattern on the endpoint's name)
CLASSES = [
    ("rim_corr", "scan hops (SI pins)", r"/SI$"),
    ("rim_corr", "lane product and accumulate", r"\.u_lane\."),
    ("rim_corr", "SRAM reads and writes", r"u_macro/|^u_(bank|replica|update)\."),
    ("rim_corr", "power sum and local search", r"^u_(magnitude|search)\."),
    ("rim_corr", "crossbar requests and returns", r"^u_(requester|ports)\.|^(xrq|xbd)_"),
    ("rim_corr", "taps and peak readout", r"^u_(taps|readout)\.|^pk_"),
    ("rim_corr", "clock gate enables", r"/ENA$"),
    ("rim_corr", "scan ports", r"^scan_"),
    ("rim_top", "scan hops (SI pins)", r"/SI$"),
    ("rim_top", "crossbar across the spine", r"^u_xbar\.|^u_corr\d/"),
    ("rim_top", "sequencer", r"^u_sequencer\."),
    ("rim_top", "merge and threshold", r"^u_merge\."),
    ("rim_top", "report", r"^u_report\.|^m_axis_"),
    ("rim_top", "APB and handshakes", r"^u_(regs|command|status|request_sync|acknowledge_sync|running)\.|^apb_"),
    ("rim_top", "sample ring", r"^u_ring_writer\.|^s_axis_"),
    ("rim_top", "resets", r"^u_(reset_sync|core_rst|core_preset|pclk_preset)\."),
    ("rim_top", "clock gate enables", r"/ENA$"),
    ("rim_top", "scan ports", r"^scan_"),
]
BINS = [(None, 0.0, "< 0"), (0.0, 10.0, "0-10"), (10.0, 25.0, "10-25"), (25.0, 50.0, "25-50"),
        (50.0, 100.0, "50-100"), (100.0, None, ">= 100")]


def level_of(path):
    for level in ("rim_corr", "rim_top"):
        if level in path.split("/")[-1]:
            return level
    sys.exit(f"{path}: the file name names no level")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ps, for the header")
    parser.add_argument("lists", nargs="+")
    args = parser.parse_args()
    status = 0
    print(f"Setup slack at SS by class, clk_core at {args.period:g} ps (endpoints in each slack bin, ps)")
    for path in args.lists:
        level = level_of(path)
        rules = [(name, re.compile(pattern)) for lvl, name, pattern in CLASSES if lvl == level]
        counts = {name: [0] * len(BINS) for name, _ in rules}
        worst = {}
        unclassed = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
                pin, slack = fields[0].replace("\\", ""), float(fields[1])
                name = next((name for name, pattern in rules if pattern.search(pin)), None)
                if name is None:
                    unclassed.append(pin)
                    continue
                for index, (low, high, _) in enumerate(BINS):
                    if (low is None or slack >= low) and (high is None or slack < high):
                        counts[name][index] += 1
                worst[name] = min(worst.get(name, slack), slack)
        print(f"\n{path}")
        print(f"  {'class':34s}" + "".join(f"{label:>8s}" for _, _, label in BINS) + f"{'total':>8s}{'worst':>9s}")
        for name, _ in rules:
            row = counts[name]
            if sum(row) == 0:
                continue
            print(f"  {name:34s}" + "".join(f"{n:8d}" for n in row) + f"{sum(row):8d}{worst[name]:9.1f}")
        if unclassed:
            print(f"  {len(unclassed)} endpoints in no class, such as {', '.join(unclassed[:5])}: FAIL")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
