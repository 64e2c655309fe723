#!/usr/bin/env python3
"""Views that a grade on release 1.0's outline must hand over exactly as release 1.0 did.

The sums file holds release 1.0's SHA-256 of each view by name (make views-1.0-sums writes it
from 1.0's hand-off folder and routed partition). Each NAME=PATH argument names a view of the
grade; every view of the sums file must be given and equal. With --fault each given view is
changed by one byte in a copy, and the check must fail on every copy.
"""
import argparse
import hashlib
import os
import shutil
import sys
import tempfile


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_sums(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"same views: {path}:{number}: unparsed line")
            sums[fields[1]] = fields[0]
    if not sums:
        sys.exit(f"same views: {path} holds no view")
    return sums


def differing(sums, views):
    missing = sorted(set(sums) - set(views))
    if missing:
        sys.exit(f"same views: no path given for {', '.join(missing)}")
    unknown = sorted(set(views) - set(sums))
    if unknown:
        sys.exit(f"same views: release 1.0 has no sum for {', '.join(unknown)}")
    for name, path in views.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"same views: {path} is missing or empty")
    return [name for name, path in sorted(views.items()) if digest(path) != sums[name]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", required=True)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("views", nargs="+", help="NAME=PATH")
    arguments = parser.parse_args()
    sums = read_sums(arguments.sums)
    views = dict(item.split("=", 1) for item in arguments.views)

    changed = differing(sums, views)
    if changed:
        print(f"same views: {', '.join(changed)} differ from release 1.0 FAIL")
        return 1
    if not arguments.fault:
        print(f"same views: {len(views)} views equal release 1.0's ({', '.join(sorted(views))}) PASS")
        return 0

    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, path in sorted(views.items()):
            copy = os.path.join(folder, os.path.basename(path))
            shutil.copyfile(path, copy)
            with open(copy, "r+b") as handle:
                first = handle.read(1)
                handle.seek(0)
                handle.write(bytes([first[0] ^ 0x01]))
            if name in differing(sums, {**views, name: copy}):
                caught += 1
                print(f"same views fault {name}: caught")
            else:
                print(f"same views fault {name}: not caught")
    if caught != len(views):
        print(f"same views fault: {len(views) - caught} changed views were not caught FAIL")
        return 1
    print(f"same views fault: all {caught} changed views caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
