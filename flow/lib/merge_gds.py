# GDS of a routed level: its DEF, with the cells' and blocks' own GDS streamed into the outlines
#
# Run as: klayout -zz -r merge_gds.py -rd design=NAME -rd layout_def=FILE -rd lefs="..." -rd gds="..."
#   -rd tech=PLATFORM.lyt -rd out=FILE.gds [-rd allow_empty=REGEX]

import os
import re
import sys

import pya


def merge(design, def_path, lef_paths, gds_paths, tech_path, out_path, allow_empty):
    # Layer map and DEF options of the platform, with our own LEF list
    technology = pya.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, so they are made absolute.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        print(f"ERROR: {def_path} has no cell {design}")
        return 1

    # The cells that the DEF made from LEF are outlines and pins only. They are emptied, and the
    # GDS files fill them; the DEF's own vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_paths:
        layout.read(path, gds_options)

    # Only what the top cell uses is written.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    faults = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != design:
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays empty")
            else:
                print(f"ERROR: {cell.name} has no layout in the GDS files")
                faults += 1
    if faults:
        return 1

    merged.write(out_path)
    cells = sum(1 for _ in merged.each_cell())
    print(f"wrote {out_path}: {cells} cells under {design}")
    return 0


# The -rd values arrive as globals.
sys.exit(merge(design, layout_def, lefs.split(), gds.split(), tech, out,  # noqa: F821
               globals().get("allow_empty", "")))
