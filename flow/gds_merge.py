"""Stream a routed DEF to GDS with the layouts of its cells, keeping every cell as an instance."""

import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (macros drawn elsewhere)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def cell_names(path):
    library = db.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


def main():
    args = arguments()

    # the kit's layer map, with the LEF files given by absolute path, since the technology
    # file's own paths count from the folder of the DEF and lose every via when they miss
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # cell views from the DEF are emptied and filled again from the cells' GDS
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing, empty = [], []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in drawn:
            cell.clear()
        elif allowed and allowed.fullmatch(cell.name):
            cell.clear()
            empty.append(cell.name)
        elif cell.name.upper().startswith("VIA"):
            continue
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

    for path in args.gds:
        layout.read(path)

    # only the top and what it places go out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            sys.exit(f"gds_merge: {cell.name} is placed by no cell")
    merged.write(args.out)

    instances = sum(1 for _ in merged.cell(args.top).each_inst())
    print(f"gds_merge: {args.out}, {instances} instances, {merged.cells()} cells; left empty: {', '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
