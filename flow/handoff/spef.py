#!/usr/bin/env python3
"""Copy of one level's extracted parasitics, checked against the design it names."""
import os
import re
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spef.py SOURCE DESIGN OUTPUT")
source, design, output = sys.argv[1:]

if not os.path.isfile(source) or os.path.getsize(source) == 0:
    print(f"spef FAILED: missing or empty {source}")
    sys.exit(1)

named = None
nets = 0
with open(source) as handle:
    for line in handle:
        if named is None:
            found = re.match(r'^\*DESIGN\s+"([^"]+)"', line)
            if found:
                named = found.group(1)
        elif line.startswith("*D_NET "):
            nets += 1
if named != design:
    print(f"spef FAILED: {source} is for {named}, not {design}")
    sys.exit(1)
if nets == 0:
    print(f"spef FAILED: {source} holds no nets")
    sys.exit(1)

temporary = output + ".tmp"
shutil.copyfile(source, temporary)
os.replace(temporary, output)
print(f"spef: {design}, {nets} nets")
