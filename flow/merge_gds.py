#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts, keeping cells as instances."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[])
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^fake",
                        help="cells that may stay empty: the kit's memories have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are given
    # here in full, or the signal vias are lost with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.abspath(path) for path in args.macro_lefs]
    for path in lefs:
        if not os.path.isfile(path):
            raise SystemExit("no LEF %s" % path)
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit("the DEF has no cell %s" % args.top)

    # Cells from LEF are emptied and take the kit's layouts; vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cell_gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    for name in empty:
        if allowed.search(name):
            print("empty by design: %s" % name)
        else:
            print("ERROR cell %s has no layout" % name)
            errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print("ERROR cell %s is placed nowhere" % cell.name)
            errors += 1

    instances = sum(1 for _ in merged_top.each_inst())
    print("%s: %d cells, %d instances in the top cell" % (args.out, merged.cells(), instances))
    if errors:
        print("GDS merge failed: %d errors" % errors)
        return 1
    merged.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
