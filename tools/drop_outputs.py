#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires.

eqcheck compares every output of the candidate with the reference, so ports that the
RTL ties off and layout rewires (scan outputs) come off both before the job.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared as an output")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
