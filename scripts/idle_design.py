#!/usr/bin/env python3
"""A release's design description with its bench replaced by the between-occasion bench."""

import argparse
import json
import os
import sys


class Failed(Exception):
    pass


def read_description(path):
    try:
        description = json.load(open(path))
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    except ValueError as error:
        raise Failed(f"{path} is not JSON: {error}")
    if not isinstance(description, dict):
        raise Failed(f"{path} holds no design description")
    for key in ("top", "files", "clocks", "reset", "bench"):
        if key not in description:
            raise Failed(f"{path} has no '{key}'")
    bench = description["bench"]
    if not isinstance(bench, dict) or not isinstance(bench.get("files"), list) or not bench.get("top"):
        raise Failed(f"{path}: the bench has no top or files")
    if not isinstance(description["files"], list) or not description["files"]:
        raise Failed(f"{path}: no RTL files")
    return description


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the release's design description")
    parser.add_argument("--top", required=True, help="design top that the source must name")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--bench", required=True, help="bench file, from the project's root")
    parser.add_argument("--data", action="append", default=[], help="folder that the bench reads")
    parser.add_argument("--plusargs", required=True, help="plusargs of the one run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        description = read_description(args.source)
        if description["top"] != args.top:
            raise Failed(f"{args.source} describes {description['top']}, not {args.top}")
        for path in description["files"] + [args.bench] + args.data:
            if not isinstance(path, str) or not os.path.exists(path):
                raise Failed(f"{args.source}: {path} does not exist")
        old = description["bench"]
        description["bench"] = {
            "top": args.bench_top,
            "files": [args.bench],
            "inc": [],
            "data": args.data,
            "seconds": old.get("seconds", 40),
            "timescale": "1ns/1ps",
            "plusargs": [args.plusargs],
        }
        description["generated_by"] = f"scripts/idle_design.py from {args.source}"
    except Failed as error:
        print(f"idle design: {error} FAIL")
        return 1

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    print(f"idle design: {args.out} from {args.source}, bench {args.bench_top} {args.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
