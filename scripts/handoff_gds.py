# Read-back of a level's merged GDS from the hand-off set
#
# Run as: klayout -zz -r handoff_gds.py -rd gds=FILE -rd design=NAME -rd lef=FILE [-rd blocks="NAME ..."]
#   [-rd allow_empty=REGEX]

import re
import sys

import pya


def lef_size(path, design):
    """Width and height of the macro in microns, from its SIZE line."""
    macro = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1] if len(words) > 1 else None
            elif macro == design and words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    return None


def check(path, design, lef, blocks, allow_empty):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL: {path} does not read: {error}")
        return 1

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        print(f"FAIL: {path} has the top cells {', '.join(tops) or 'none'}, not {design} alone")
        return 1
    top = layout.cell(design)

    # Cells without layout, other than those allowed to stay empty (the SRAM), mean a lost GDS.
    allowed = re.compile(allow_empty) if allow_empty else None
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        faults.append(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    names = {cell.name for cell in layout.each_cell()}
    for block in blocks:
        if block not in names:
            faults.append(f"block {block} is not in the GDS")

    # Every shape must lie within the LEF macro, whose origin is the die's corner, because the
    # parent places the block by that outline alone.
    box = top.dbbox()
    size = lef_size(lef, design)
    if size is None:
        faults.append(f"{lef} gives no SIZE of {design}")
    elif box.empty():
        faults.append(f"{design} has no shapes")
    else:
        outside = []
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if layer_box.empty():
                continue
            reach = max(-layer_box.left, -layer_box.bottom, layer_box.right - size[0], layer_box.top - size[1])
            if reach > 1e-4:
                outside.append((reach, str(layout.get_info(index))))
        if outside:
            outside.sort(reverse=True)
            layers = ", ".join(f"{name} {reach * 1000:.0f} nm" for reach, name in outside)
            faults.append(f"the layout spans {box} um, past the LEF's {size[0]} x {size[1]} um on "
                          f"{len(outside)} layers: {layers}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"gds: {design} with {len(names) - 1} cells below it, {box.width():.3f} x {box.height():.3f} um "
          f"within the LEF's {size[0]} x {size[1]} um")
    return 0


# The -rd values arrive as globals.
sys.exit(check(gds, design, lef, globals().get("blocks", "").split(),  # noqa: F821
               globals().get("allow_empty", "")))
