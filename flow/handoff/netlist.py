#!/usr/bin/env python3
"""Hierarchical netlist of the block: the partition's module ahead of the top's."""
import argparse
import collections
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fakeram_\d+x\d+$")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"netlist FAILED: {message}")
    sys.exit(1)


def scan(path):
    """Modules of a netlist, each with the count of instances of every master."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if start:
                if start.group(1) in modules:
                    fail(f"{path} defines {start.group(1)} twice")
                current = modules[start.group(1)] = collections.Counter()
                continue
            if re.match(r"^\s*endmodule\b", line):
                current = None
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                current[found.group(1)] += 1
    if not modules:
        fail(f"{path} holds no module")
    return modules


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--partition-module", default="rim_corr")
parser.add_argument("--copies", type=int, required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

top = scan(arguments.top)
partition = scan(arguments.partition)

# Module names
clashes = sorted(set(top) & set(partition))
if clashes:
    fail(f"modules defined at both levels: {' '.join(clashes)}")
defined = set(top) | set(partition)
if "rim_top" not in top or arguments.partition_module not in partition:
    fail(f"expected rim_top in {arguments.top} and {arguments.partition_module} in {arguments.partition}")

# Masters
# Every instance must be a defined module, a kit cell or an SRAM macro, and the SRAMs must stay
# black boxes, so that the SoC binds its own views to them.
masters = collections.Counter()
for module in list(top.values()) + list(partition.values()):
    masters.update(module)
unknown = sorted(name for name in masters if name not in defined and not CELL.search(name) and not MACRO.match(name))
if unknown:
    fail(f"instances of unknown masters: {' '.join(unknown[:10])}")
macros_defined = sorted(name for name in defined if MACRO.match(name) or CELL.search(name))
if macros_defined:
    fail(f"macros or cells defined as modules: {' '.join(macros_defined)}")
copies = top["rim_top"][arguments.partition_module]
if copies != arguments.copies:
    fail(f"rim_top holds {copies} copies of {arguments.partition_module}, expected {arguments.copies}")
srams = {name: count for name, count in partition[arguments.partition_module].items() if MACRO.match(name)}
if not srams:
    fail(f"{arguments.partition_module} holds no SRAM")

# Output
temporary = arguments.output + ".tmp"
with open(temporary, "w") as output:
    output.write(f"// rim_top and its partition {arguments.partition_module}, from the routed netlists\n\n")
    for path in (arguments.partition, arguments.top):
        with open(path) as handle:
            for line in handle:
                output.write(line)
        output.write("\n")
os.replace(temporary, arguments.output)

physical = sum(count for name, count in masters.items() if name.startswith(("FILLER", "TAPCELL", "DECAP")))
cells = sum(count for name, count in masters.items() if CELL.search(name)) - physical
sram_text = ", ".join(f"{count} {name}" for name, count in sorted(srams.items()))
print(f"netlist: modules {' and '.join(sorted(defined))}, {copies} copies of {arguments.partition_module} "
      f"with {sram_text} each as black boxes, {cells} cells and {physical} filler and tap cells in the two modules")
