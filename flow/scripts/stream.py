import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", required=True, help="lines 'lef PATH', 'gds PATH' and 'empty PATTERN'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs, layouts, empty = [], [], []
    with open(args.list) as handle:
        for line in handle:
            kind, value = line.split()
            {"lef": lefs, "gds": layouts, "empty": empty}[kind].append(value)
    for path in lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"stream: no file {path}")

    # The technology file names its LEF relative to the DEF's folder, so
    # every LEF is given here with its absolute path instead.
    tech = db.Technology()
    tech.load(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell views from the LEFs give way to the cells' own layouts. The vias
    # that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile("|".join(empty)) if empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    result.write(args.out)
    print(f"stream: {args.out}, {sum(1 for cell in result.each_cell())} cells")


if __name__ == "__main__":
    main()
