import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout, kept as empty cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELL LAYOUTS
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # DEF
    # The layer map and reader settings are the platform's. Its LEF paths count from the DEF's folder,
    # so they are replaced by full ones, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    # Placement blockages and regions are no mask layers, and would land on a free layer number.
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CHECKS
    # Every placed master must have drawn shapes, except the black boxes, which must stay empty.
    empty = []
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        masters.add(cell.name)
        drawn = not cell.bbox().empty()
        if cell.name in args.black_box:
            if drawn:
                sys.exit(f"gds: black box {cell.name} has shapes")
        elif not drawn:
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} masters have no layout: {', '.join(sorted(empty)[:10])}")
    missing = [name for name in args.black_box if name not in masters]
    if missing:
        sys.exit(f"gds: black boxes not placed: {', '.join(missing)}")
    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        sys.exit("gds: the top cell has no instances")

    layout.write(args.out)
    print(f"gds: {args.out}, {instances} instances of {len(masters)} masters, black boxes {', '.join(args.black_box)}")


if __name__ == "__main__":
    main()
