#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# LAYERS
# GDS numbers of the kit's layer map, with the colour of each layer's unchanged shapes.
LAYERS = {"M1": ((19, 0), "#2b3a4a"), "V1": ((21, 0), "#4a4a2b"), "M2": ((20, 0), "#3a2b4a"),
          "V2": ((25, 0), "#4a3a2b"), "M3": ((30, 0), "#2b4a3a")}
OUTLINE = (100, 0)
REMOVED = "#ff4040"
ADDED = "#40ff60"


def wiring(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(cell.name)
    shapes.select_cells("VIA*")
    return db.Region(shapes)


def flat_region(layout, cell, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec_touching(index, box)) & db.Region(box)


def main():
    parser = argparse.ArgumentParser(description="Draws the shapes that a metal-only fix changed, over the layout.")
    parser.add_argument("--before", type=Path, required=True, help="GDS of the start")
    parser.add_argument("--after", type=Path, required=True, help="GDS of the fix")
    parser.add_argument("--margin", type=float, default=3.0, help="um around the changed shapes")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--png", type=Path, required=True)
    args = parser.parse_args()

    before = db.Layout()
    before.read(str(args.before))
    after = db.Layout()
    after.read(str(args.after))
    before_top = before.top_cell()
    after_top = after.top_cell()
    if before_top.name != after_top.name:
        sys.exit(f"fix_picture: top cells differ: {before_top.name} and {after_top.name}")

    # CHANGED SHAPES
    # The top cell's own wires and its via cells are compared. Every other cell below it is the same in both files.
    removed = {}
    added = {}
    bounds = db.Box()
    for name, (layer, _) in LAYERS.items():
        old = wiring(before, before_top, layer)
        new = wiring(after, after_top, layer)
        removed[name] = old - new
        added[name] = new - old
        bounds += removed[name].bbox() + added[name].bbox()
    if bounds.empty():
        sys.exit("fix_picture: no shape of the top cell changed")
    margin = int(round(args.margin / after.dbu))
    window = bounds.enlarged(margin, margin)

    # PICTURE
    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("fix")
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    shapes = {}
    for name, (layer, colour) in LAYERS.items():
        shapes[name] = picture.layer(layer[0], layer[1], name)
        top.shapes(shapes[name]).insert(flat_region(after, after_top, layer, window))
    outline = picture.layer(OUTLINE[0], OUTLINE[1], "outline")
    top.shapes(outline).insert(flat_region(after, after_top, OUTLINE, window))
    gone = picture.layer(1001, 0, "removed")
    new = picture.layer(1002, 0, "added")
    for name in LAYERS:
        top.shapes(gone).insert(removed[name])
        top.shapes(new).insert(added[name])
    frame = picture.layer(1003, 0, "frame")
    top.shapes(frame).insert(window)

    view.max_hier_levels = 20
    index = view.show_layout(picture, False)
    view.active_cellview().cell = top
    view.clear_layers()

    def show(layer, fill, frame_colour, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layer).layer}/{picture.get_info(layer).datatype}@{index + 1}"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame_colour.lstrip("#"), 16)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(outline, "#000000", "#606060", 1)
    for name, (_, colour) in LAYERS.items():
        show(shapes[name], colour, colour, 0)
    show(gone, REMOVED, REMOVED, 1, 3)
    show(new, ADDED, ADDED, 0, 2)
    show(frame, "#000000", "#808080", 1)
    height = int(args.width * window.height() / window.width())
    view.save_image_with_options(str(args.png), args.width, height, 0, 2, 0, window.to_dtype(picture.dbu), False)

    print(f"picture: {args.png} window {window.to_dtype(after.dbu)} um, "
          + ", ".join(f"{name} -{removed[name].count()} +{added[name].count()}" for name in LAYERS))


if __name__ == "__main__":
    main()
