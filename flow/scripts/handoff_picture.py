import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Picture layer, colour and whether it is filled, for each group.
GROUPS = {
    "top": (1, 0xd4a017, True),
    "seg_bank": (2, 0x3b6fb6, True),
    "fusion": (3, 0x4f9a4f, True),
    "sram": (4, 0x7a2e8e, True),
    "partition": (5, 0x000000, False),
    "die": (6, 0x000000, False),
}
BOUNDARY = db.LayerInfo(100, 0)


def main():
    parser = argparse.ArgumentParser(description="Draw the assembled top's cells and SRAMs by level.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"picture: no cell {args.top} in {args.gds}")

    # Logic cells and SRAMs only. Fill, decaps and taps would cover every row.
    boundary = layout.find_layer(BOUNDARY)
    partitions = {layout.cell_by_name(name) for name in ("seg_bank", "fusion")}
    targets = []
    for cell in layout.each_cell():
        if cell.name.startswith("fakeram"):
            targets.append(cell.cell_index())
        elif "_ASAP7_75t_" in cell.name and not cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
            targets.append(cell.cell_index())

    regions = {name: db.Region() for name in GROUPS}
    placements = {name: 0 for name in GROUPS}
    instances = top.begin_instances_rec()
    instances.targets = targets
    while not instances.at_end():
        cell = layout.cell(instances.inst_cell().cell_index())
        shape = cell.bbox_per_layer(boundary) if boundary is not None else cell.bbox()
        if shape.empty():
            shape = cell.bbox()
        box = shape.transformed(instances.trans() * instances.inst_trans())
        path = instances.path()
        owner = layout.cell(path[0].inst().cell_index).name if path else "top"
        group = "sram" if cell.name.startswith("fakeram") else owner
        regions[group].insert(box)
        placements[group] += 1
        instances.next()

    for instance in top.each_inst():
        if instance.cell_index in partitions:
            regions["partition"].insert(instance.bbox())
    regions["die"].insert(top.bbox())
    if regions["sram"].is_empty() or any(regions[name].is_empty() for name in ("top", "seg_bank", "fusion")):
        sys.exit("picture: a level or the SRAMs drew nothing")

    # PICTURE LAYOUT
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(args.top)
    for name, (number, _, _) in GROUPS.items():
        canvas.shapes(picture.layer(number, 0)).insert(regions[name].merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (number, colour, filled) in GROUPS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 1 if filled else 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    counts = ", ".join(f"{name} {placements[name]}" for name in ("top", "seg_bank", "fusion", "sram"))
    print(f"picture: {args.out}, {args.width} x {height}, placements drawn: {counts}")


if __name__ == "__main__":
    main()
