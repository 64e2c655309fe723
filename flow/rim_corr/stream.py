"""Correlator partition: GDS from the final DEF, with the kit's cells as instances."""
import os
import sys

import klayout.db as db

# The SRAM models ship no layout, so they stay empty cells (black boxes at sign-off).
EMPTY_ALLOWED = ("fakeram_",)

# Routing layers of the partition, by the kit's layer map, which must all carry shapes
ROUTED = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0),
          "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0)}


def lef_masters(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    tech_file, def_file, gds_file = sys.argv[1:4]
    cell_gds = sys.argv[4:]
    cell_lefs = os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    lefs = [os.environ["TECH_LEF"]] + cell_lefs

    # The technology's own LEF list counts from the DEF's folder, so it is replaced.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(os.environ["DESIGN"])

    # Cells from the LEF views are emptied and filled from the kit's GDS
    masters = lef_masters(cell_lefs)
    used = [cell for cell in layout.each_cell() if cell.name in masters]
    for cell in used:
        cell.clear()
    # A partition's GDS holds the kit's cells again: overwrite rather than add, or every
    # shared cell would carry its shapes twice.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in cell_gds:
        layout.read(path, reading)
    empty = sorted(cell.name for cell in used
                   if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED))
    if empty:
        sys.exit("no layout for: " + " ".join(empty))

    for name, (layer, datatype) in ROUTED.items():
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is None or top.begin_shapes_rec(index).at_end():
            sys.exit(f"no shapes on {name} ({layer}/{datatype})")

    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(top.name).copy_tree(top)
    # no timestamps, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    out.write(gds_file, save)
    print(f"wrote {gds_file}: {top.name}, {len(used)} cell masters, {out.cells()} cells")


if __name__ == "__main__":
    main()
