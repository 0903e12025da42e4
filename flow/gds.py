"""Streams the final DEF to GDS with KLayout and puts each cell's own layout in place of its LEF view."""

import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    def_file, gds_out, tech_file = sys.argv[1:4]
    lef_files = os.environ["GDS_LEFS"].split()
    cell_gds = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # DEF AND LEF
    # The technology gives the layer map. Its LEF paths count from the DEF's folder, so the LEFs are named
    # here in full and no LEF is picked up beside the DEF.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)

    # CELL LAYOUTS
    library = db.Layout()
    for path in cell_gds:
        library.read(path)
    macros = macro_names(lef_files)
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is None:
            if not allow_empty.match(cell.name):
                missing.append(cell.name)
            continue
        cell.copy_tree(source)
    if missing:
        sys.exit("gds: no layout for " + " ".join(sorted(missing)))

    # Cells of the library that nothing places are dropped with the other orphans.
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit("gds: expected one top cell, found %d" % len(top))
    layout.write(gds_out)
    print("gds: %s written, top cell %s" % (gds_out, top[0].name))


if __name__ == "__main__":
    main()
