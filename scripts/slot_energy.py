#!/usr/bin/env python3
"""Energy of one 500 us slot that holds one occasion, from a workload run and a between-occasion run."""

import argparse
import json
import math
import sys


class Failed(Exception):
    pass


def read_power(run):
    """power_mw of a finished sign-off run, checked against its own energy and duration."""
    path = f"{run}/report.json"
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    except ValueError as error:
        raise Failed(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Failed(f"no figures in {path}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise Failed(f"the power check of {path} is '{status}'")
    figures = report["figures"]
    values = {}
    for name in ("power_mw", "workload_ns", "workload_energy_nj"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value <= 0:
            raise Failed(f"{path}: figure {name} is missing or not a positive number ({value!r})")
        values[name] = float(value)
    energy = values["power_mw"] * values["workload_ns"] * 1e-3
    if abs(energy - values["workload_energy_nj"]) > 1e-6 * values["workload_energy_nj"]:
        raise Failed(f"{path}: power_mw x workload_ns is {energy:.3f} nJ, but workload_energy_nj is "
                     f"{values['workload_energy_nj']:.3f}")
    return values["power_mw"], report.get("name", run)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "WORKLOAD", "IDLE"),
                        help="a level and its two sign-off folders")
    parser.add_argument("--occasion-cycles", type=int, default=32768)
    parser.add_argument("--period-ns", type=float, default=0.833)
    parser.add_argument("--slot-us", type=float, default=500.0)
    parser.add_argument("--text", help="copy of the table")
    args = parser.parse_args()

    occasion_us = args.occasion_cycles * args.period_ns * 1e-3
    rest_us = args.slot_us - occasion_us
    lines = [f"slot {args.slot_us:g} us: one occasion of {args.occasion_cycles} cycles at {args.period_ns} ns "
             f"({occasion_us:.3f} us) at the workload's power, {rest_us:.3f} us at the between-occasion power", "",
             f"{'level':<12}{'workload mW':>14}{'idle mW':>12}{'occasion uJ':>14}{'rest uJ':>12}{'slot uJ':>12}"
             f"{'mean mW':>12}"]
    try:
        if rest_us <= 0:
            raise Failed(f"the occasion ({occasion_us:.3f} us) does not fit in the slot")
        for name, workload_run, idle_run in args.level:
            workload, _ = read_power(workload_run)
            idle, _ = read_power(idle_run)
            occasion = workload * occasion_us * 1e-3
            rest = idle * rest_us * 1e-3
            slot = occasion + rest
            lines.append(f"{name:<12}{workload:>14.2f}{idle:>12.2f}{occasion:>14.3f}{rest:>12.3f}{slot:>12.3f}"
                         f"{slot / args.slot_us * 1e3:>12.2f}")
    except Failed as error:
        print(f"slot energy: {error} FAIL")
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.text:
        open(args.text, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
