import argparse
import os
import sys

import klayout.db as db


def macro_abstract(lef, technology):
    """The macro of a LEF as a layout: outline, pins, labels and obstructions."""
    options = technology.load_layout_options
    options.lefdef_config.lef_files = []
    options.lefdef_config.produce_obstructions = True
    layout = db.Layout()
    layout.read(lef, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Merge the SRAM abstracts into a level's GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of each SRAM macro, named after it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt"))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"handoff_gds: no cell {args.top} in {args.gds}")

    # SRAM ABSTRACTS
    # The kit has no layout for its fakerams, so the streamed GDS holds them
    # as empty cells. Each gets the shapes of its LEF, with obstructions on
    # datatype 3 of their metal layer.
    merged = 0
    for lef in args.lef:
        name = os.path.splitext(os.path.basename(lef))[0]
        target = layout.cell(name)
        if target is None:
            continue
        if not target.is_empty():
            sys.exit(f"handoff_gds: {name} already has a layout in {args.gds}")
        source_layout = macro_abstract(lef, technology)
        source = source_layout.cell(name)
        if source is None:
            sys.exit(f"handoff_gds: no macro {name} in {lef}")
        for index in source_layout.layer_indexes():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(source.shapes(index))
        merged += 1

    # One top cell, and every cell below it has a layout.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        sys.exit(f"handoff_gds: cells without a layout: {' '.join(sorted(empty))}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff_gds: top cells {' '.join(tops)}, expected {args.top}")

    layout.write(args.out)
    print(f"handoff_gds: {args.out}, {layout.cells()} cells, {merged} SRAM abstracts merged")


if __name__ == "__main__":
    main()
