#!/usr/bin/env python3
"""Static IR drop of each rail through both levels, from the sign-off reports."""
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
# Item text of the ir check, for example "0.28329 % (at most 1), 1.98 mV at _32576_ (20.358, 19.17)"
DROP = re.compile(r"^\s*([\d.]+(?:[eE][-+]?\d+)?) % \(at most ([\d.]+)\), ([\d.]+) mV\b")


class Unparsed(Exception):
    pass


def drops(level, path):
    """Drop of each rail in % and mV, and the level's own limit."""
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Unparsed(f"{level}: can't read {path}: {error.strerror}")
    except ValueError as error:
        raise Unparsed(f"{level}: {path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise Unparsed(f"{level}: no ir check in {path}")
    if check.get("status") not in ("pass", "fail"):
        raise Unparsed(f"{level}: ir check of {path} is '{check.get('status')}'")
    items = {item.get("name"): item for item in check["items"] if isinstance(item, dict)}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unparsed(f"{level}: no drop/{rail} item in {path}")
        match = DROP.match(str(item.get("text", "")))
        if not match:
            raise Unparsed(f"{level}: unparsed drop/{rail} item '{item.get('text')}'")
        found[rail] = (float(match.group(1)), float(match.group(3)), float(match.group(2)))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_ir_sum.py PARTITION_REPORT TOP_REPORT")
    try:
        partition = drops("partition", sys.argv[1])
        top = drops("top", sys.argv[2])
    except Unparsed as error:
        print(f"ir: {error} FAIL")
        return 1

    # The two drops add, since the partition's rails hang from the top's grid. The percentages
    # add only if both levels were analysed at the same supply, which the millivolts show (a drop
    # under 1 mV is too coarsely printed to tell).
    passed = True
    for rail in RAILS:
        supplies = [level[rail][1] / level[rail][0] * 100 for level in (partition, top)
                    if level[rail][0] > 0 and level[rail][1] >= 1.0]
        if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > 0.01 * max(supplies):
            print(f"ir {rail}: the levels were analysed at {supplies[0]:.0f} and {supplies[1]:.0f} mV FAIL")
            passed = False
        total = partition[rail][0] + top[rail][0]
        ok = total <= LIMIT_PCT
        passed &= ok
        print(f"ir {rail}: partition {partition[rail][0]:.3f}% (its own limit {partition[rail][2]:g}%) "
              f"+ top {top[rail][0]:.3f}% (its own limit {top[rail][2]:g}%) = {total:.3f}%, "
              f"{partition[rail][1] + top[rail][1]:.2f} mV (at most {LIMIT_PCT:g}%) {'PASS' if ok else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
