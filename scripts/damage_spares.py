#!/usr/bin/env python3
"""Copy a DEF with its spares damaged, as a bad input for the spare check."""
import argparse
import os
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def statements(path):
    """Lines of a DEF with their section and the name of the statement that each belongs to."""
    section, name = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ")) and section is None:
                section = text.split()[0]
                yield line, "header", None
                continue
            if section and text == f"END {section}":
                section = None
                yield line, None, None
                continue
            if section and text.startswith("- ") and name is None:
                name = text.split()[1]
            yield line, section, name
            if name is not None and text.endswith(";"):
                name = None


def main():
    parser = argparse.ArgumentParser(
        description="Damage one of: drop-cluster NN (its cells and tie nets), move-input INSTANCE PIN (to the "
                    "first functional net), drop-tie INSTANCE (the cell and its connection) or move-logic NN "
                    "(every spare but the tie cells onto the tie-low cell of cluster NN).")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("damage", choices=["drop-cluster", "move-input", "drop-tie", "move-logic"])
    parser.add_argument("targets", nargs="+")
    arguments = parser.parse_args()

    connection = None
    moved_prefix, target = None, None
    if arguments.damage == "move-logic":
        moved_prefix = "spare_c"
        anchor = f"spare_c{arguments.targets[0]}_tielo"
        for line, section, name in statements(arguments.source):
            found = PLACEMENT.search(line)
            if section == "COMPONENTS" and name == anchor and found:
                target = found.group(2), found.group(3)
                break
        if target is None:
            sys.exit(f"{arguments.source}: no placed {anchor}")
    elif arguments.damage == "drop-cluster":
        prefix = f"spare_c{arguments.targets[0]}_"
    elif arguments.damage == "drop-tie":
        instance = arguments.targets[0]
        connection = f"( {instance} " + ("H )" if instance.endswith("tiehi") else "L )")
    elif len(arguments.targets) == 2:
        connection = f"( {arguments.targets[0]} {arguments.targets[1]} )"
    else:
        parser.error("move-input takes INSTANCE PIN")

    def dropped(section, name):
        if arguments.damage == "drop-cluster":
            return name.startswith(prefix)
        return arguments.damage == "drop-tie" and section == "COMPONENTS" and name == instance

    # Counts first, because the section headers come before the statements
    removed = {"COMPONENTS": set(), "NETS": set()}
    for line, section, name in statements(arguments.source):
        if section in removed and name and dropped(section, name):
            removed[section].add(name)

    moved_to = None
    changed = 0
    with open(arguments.copy, "w") as copy:
        for line, section, name in statements(arguments.source):
            if section == "header":
                words = line.split()
                line = f"{words[0]} {int(words[1]) - len(removed[words[0]])} ;\n"
            elif section in removed and name in removed[section]:
                changed += 1
                continue
            elif section == "COMPONENTS" and moved_prefix and name and name.startswith(moved_prefix) \
                    and not name.endswith(("_tiehi", "_tielo")) and PLACEMENT.search(line):
                line = PLACEMENT.sub(lambda found: f"+ {found.group(1)} ( {target[0]} {target[1]} )", line, 1)
                changed += 1
            elif section == "NETS" and connection:
                if connection in line:
                    line = line.replace(" " + connection if " " + connection in line else connection, "", 1)
                    changed += 1
                elif arguments.damage == "move-input" and moved_to is None and name \
                        and not name.startswith("spare_") and line.lstrip().startswith(f"- {name} ("):
                    line = line.replace(f"- {name} ", f"- {name} {connection} ", 1)
                    moved_to = name
            copy.write(line)

    if not changed or arguments.damage == "move-input" and moved_to is None:
        os.remove(arguments.copy)
        sys.exit(f"{arguments.source}: nothing to damage for {arguments.damage} {' '.join(arguments.targets)}")
    if moved_prefix:
        print(f"{arguments.copy}: {changed} spares moved onto {anchor} at ({target[0]}, {target[1]})")
        return
    detail = f", {connection} moved to net {moved_to}" if moved_to else ""
    print(f"{arguments.copy}: {len(removed['COMPONENTS'])} components and {len(removed['NETS'])} nets "
          f"removed{detail}")


if __name__ == "__main__":
    main()
