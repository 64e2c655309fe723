#!/usr/bin/env python3
"""Port bits of one module of the RTL, elaborated by Yosys, as JSON."""
import argparse
import json
import os
import subprocess
import sys
import tempfile


def load(path):
    """Bit name to direction, from a file that this script wrote."""
    with open(path) as handle:
        bits = json.load(handle)["bits"]
    if not bits:
        raise SystemExit(f"{path} lists no ports")
    return bits


def bit_names(name, port):
    width = len(port["bits"])
    if width == 1 and "offset" not in port:
        return [name]
    offset = port.get("offset", 0)
    return [f"{name}[{offset + index}]" for index in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    missing = [path for path in arguments.files if not os.path.isfile(path)]
    if missing:
        print(f"rtl ports FAILED: missing {' '.join(missing)}")
        sys.exit(1)

    # Yosys's abc hangs with a long TMPDIR, so it gets /tmp.
    with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
        netlist = os.path.join(scratch, "ports.json")
        script = (f"read_slang {' '.join(arguments.files)} --top {arguments.top}; "
                  f"select -module {arguments.top}; write_json -selected {netlist}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"))
        if run.returncode != 0 or not os.path.isfile(netlist):
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print(f"rtl ports FAILED: Yosys could not elaborate {arguments.top}")
            sys.exit(1)
        with open(netlist) as handle:
            module = json.load(handle)["modules"].get(arguments.top)

    if not module or not module.get("ports"):
        print(f"rtl ports FAILED: {arguments.top} has no ports")
        sys.exit(1)
    ports = []
    bits = {}
    for name, port in module["ports"].items():
        ports.append({"name": name, "direction": port["direction"], "width": len(port["bits"])})
        for bit in bit_names(name, port):
            bits[bit] = port["direction"]
    with open(arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "ports": ports, "bits": bits}, handle, indent=1)
    print(f"rtl ports: {arguments.top} has {len(ports)} ports, {len(bits)} bits")


if __name__ == "__main__":
    main()
