"""Stream a routed DEF into GDS with the standard cells' own layouts.

Run as
    klayout -zz -r scripts/gds_merge.py -rd def_file=DEF \
        -rd gds_files="CELL.gds ..." -rd lef_files="TECH.lef CELL.lef ..." \
        -rd tech_file=TECH.lyt -rd top=fce_wide_top -rd out_file=OUT.gds \
        [-rd allow_empty=REGEX]
or with the same names as --options through python and the klayout module.
"""

import argparse
import re
import sys

try:
    import pya as kdb
except ImportError:
    import klayout.db as kdb


def arguments():
    names = ("def_file", "gds_files", "lef_files", "tech_file", "top", "out_file", "allow_empty")
    given = {name: globals().get(name) for name in names}
    if given["def_file"] is None:
        parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
        for name in names:
            parser.add_argument("--" + name, required=name != "allow_empty")
        given = vars(parser.parse_args())
    given["gds_files"] = given["gds_files"].split()
    given["lef_files"] = given["lef_files"].split()
    given["allow_empty"] = given.get("allow_empty") or ""
    return given


def merge(args):
    technology = kdb.Technology()
    technology.load(args["tech_file"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The .lyt names its LEF files relative to the DEF's folder, which loses
    # every via when the DEF lies elsewhere. The list is given in full instead.
    lefdef.lef_files = args["lef_files"]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = kdb.Layout()
    layout.read(args["def_file"], options)
    top = layout.cell(args["top"])
    if top is None:
        print(f"gds_merge: {args['def_file']} has no cell {args['top']}")
        return 1

    # abstracts from LEF are replaced by the cells' own layouts
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
            continue
        cell.clear()
    if vias == 0:
        print("gds_merge: the DEF gave no via cells, so the LEF files did not load")
        return 1

    for stream in args["gds_files"]:
        layout.read(stream)

    # the design's tree alone, without unused library cells
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args["top"]).copy_tree(top)

    errors = 0
    allowed = re.compile(args["allow_empty"]) if args["allow_empty"] else None
    black_boxes = set()
    for cell in result.each_cell():
        if cell.name == args["top"] or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            black_boxes.add(cell.name)
        else:
            print(f"gds_merge: cell {cell.name} has no layout")
            errors += 1
    for cell in result.each_cell():
        if cell.name != args["top"] and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed in {args['top']}")
            errors += 1
    if errors:
        return 1

    result.write(args["out_file"])
    cells = sum(1 for _ in result.each_cell())
    print(f"gds_merge: wrote {args['out_file']} with {cells} cells and {vias} via cells")
    if black_boxes:
        print(f"gds_merge: black boxes without a layout: {' '.join(sorted(black_boxes))}")
    return 0


if __name__ == "__main__" or "def_file" in globals():
    sys.exit(merge(arguments()))
