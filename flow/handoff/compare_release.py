#!/usr/bin/env python3
"""Views that a release must hand over unchanged, compared with those of the release before.

With --fault, each view is changed in a copy and the comparison must fail on every copy.
"""

import argparse
import filecmp
import os
import shutil
import sys
import tempfile


def compare(released, release, names):
    differing = []
    for name in names:
        old = os.path.join(released, name)
        new = os.path.join(release, name)
        for path in (old, new):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"release check: {path} is missing or empty")
        if not filecmp.cmp(old, new, shallow=False):
            differing.append(name)
    return differing


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="hand-off folder of the release before")
parser.add_argument("--release", required=True, help="hand-off folder of this release")
parser.add_argument("--fault", action="store_true")
parser.add_argument("names", nargs="+")
arguments = parser.parse_args()

differing = compare(arguments.released, arguments.release, arguments.names)
if differing:
    sys.exit(f"release check: {', '.join(differing)} differ from {arguments.released}")
if not arguments.fault:
    print(f"release check: {len(arguments.names)} views equal those of {arguments.released}: {' '.join(arguments.names)}")
    sys.exit(0)

# A changed byte in the middle of each view, in a copy of the folder
caught = 0
with tempfile.TemporaryDirectory() as folder:
    for name in arguments.names:
        copy = os.path.join(folder, name)
        shutil.copyfile(os.path.join(arguments.release, name), copy)
        with open(copy, "r+b") as view:
            view.seek(os.path.getsize(copy) // 2)
            byte = view.read(1)
            view.seek(-1, os.SEEK_CUR)
            view.write(bytes([byte[0] ^ 0x01]))
        others = [other for other in arguments.names if other != name]
        for other in others:
            os.symlink(os.path.abspath(os.path.join(arguments.release, other)), os.path.join(folder, other))
        if compare(arguments.released, folder, arguments.names) == [name]:
            caught += 1
            print(f"release check fault {name}: caught")
        else:
            print(f"release check fault {name}: not caught")
        for other in others:
            os.remove(os.path.join(folder, other))
        os.remove(copy)
if caught != len(arguments.names):
    sys.exit(f"release check: {len(arguments.names) - caught} changed views were not caught")
print(f"release check fault: all {caught} changed views caught")
