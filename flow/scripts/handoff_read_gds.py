import argparse
import sys
from collections import Counter

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS back and count what it holds.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--expect", nargs="*", default=[], metavar="CELL=COUNT",
                        help="placements of a cell anywhere below the top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"readback gds: top cells {' '.join(tops)} in {args.gds}, expected {args.top}")
    top = layout.cell(args.top)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        failures.append(f"cells without a layout: {' '.join(empty)}")

    box = top.dbbox()
    if abs(box.width() - args.size[0]) > 0.001 or abs(box.height() - args.size[1]) > 0.001:
        failures.append(f"extent {box.width():.3f} x {box.height():.3f} um, expected {args.size[0]} x {args.size[1]}")

    # PLACEMENTS
    placements = Counter()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        placements[layout.cell(instances.inst_cell().cell_index()).name] += 1
        instances.next()
    for item in args.expect:
        name, count = item.split("=")
        found = sum(placed for cell, placed in placements.items() if cell.startswith(name))
        if found != int(count):
            failures.append(f"{found} placements of {name}, expected {count}")

    layers = [layout.get_info(index) for index in layout.layer_indexes()
              if any(not cell.shapes(index).is_empty() for cell in layout.each_cell())]
    standard = sum(placed for cell, placed in placements.items() if "_ASAP7_75t_" in cell)
    expected = ", ".join(item.replace("=", " ") for item in args.expect)
    print(f"readback gds {args.top}: {layout.cells()} cells, {len(layers)} layers, "
          f"{box.width():.3f} x {box.height():.3f} um, {standard} standard cell placements"
          + (f", {expected}" if expected else ""))
    for failure in failures:
        print(f"FAIL  {args.top}: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
