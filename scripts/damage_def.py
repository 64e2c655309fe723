#!/usr/bin/env python3
"""Copy a DEF with every component of one master turned to another orientation.

The copy serves as a deliberately broken input for the floorplan check.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: damage_def.py DEF COPY MASTER ORIENTATION")
    source, copy, master, orientation = sys.argv[1:]
    pattern = re.compile(r"^(\s*- \S+ " + re.escape(master) + r" \+ \S+ \( -?\d+ -?\d+ \) )(\S+)( ;)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + orientation + match.group(3), open(source).read())
    if not count:
        sys.exit(f"{source}: no placed component of {master}")
    open(copy, "w").write(text)
    print(f"{copy}: {count} {master} turned to {orientation}")


if __name__ == "__main__":
    main()
