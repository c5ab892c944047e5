#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from picture import SPACERS, read_def

# LAYERS
# The wires are dimmed so that the cell classes stand out over them.
WIRES = {"M6": "#3a2228", "M5": "#1c2a3a", "M4": "#332b1a", "M3": "#15302a", "M2": "#231f36"}
RELEASED = db.LayerInfo(1001, 0, "released")
ADDED = db.LayerInfo(1002, 0, "added")
REGISTERS = db.LayerInfo(1003, 0, "registers")
BLOCKS = db.LayerInfo(1004, 0, "blocks")
WINDOW = db.LayerInfo(1005, 0, "window")
TITLE = db.LayerInfo(1006, 0, "title")

REGISTER_NAMES = ("checks_", "check_done_before")


def bare(name):
    return name.replace("\\", "")


def read_changes(path):
    added = {}
    removed = []
    window = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "added":
            if len(fields) != 3:
                sys.exit(f"eco_picture: {path}:{number} is not 'added NAME MASTER'")
            added[bare(fields[1])] = fields[2]
        elif fields[0] in ("removed", "filler"):
            if len(fields) != 2:
                sys.exit(f"eco_picture: {path}:{number} is not '{fields[0]} NAME'")
            removed.append(bare(fields[1]))
        elif fields[0] == "window_um":
            if len(fields) != 5:
                sys.exit(f"eco_picture: {path}:{number} is not 'window_um X0 Y0 X1 Y1'")
            window = db.DBox(*(float(value) for value in fields[1:]))
    if not added:
        sys.exit(f"eco_picture: {path} lists no added cell")
    if window is None:
        sys.exit(f"eco_picture: {path} has no window_um line")
    return added, removed, window


def sort_instances(layout, top, added):
    outline = layout.find_layer(db.LayerInfo(31, 0, "OUTLINE"))
    if outline is None:
        sys.exit("eco_picture: no cell outlines in the layout")
    targets = {info.name: layout.layer(info) for info in (RELEASED, ADDED, REGISTERS, BLOCKS)}
    found = {}
    boxes = {name: [] for name in targets}
    masters = set()

    # Via instances carry no name and stay with the wires.
    for inst in top.each_inst():
        name = inst.property(1)
        if name is None:
            continue
        name = bare(str(name))
        master = inst.cell.name
        found[name] = master
        masters.add(inst.cell.cell_index())
        if master.startswith(SPACERS):
            continue
        box = inst.cell.bbox(outline).transformed(inst.trans)
        if box.empty():
            sys.exit(f"eco_picture: {master} of {name} has no outline")
        if name in added:
            kind = "registers" if any(part in name for part in REGISTER_NAMES) else "added"
        elif master.startswith("spmv_lane"):
            kind = "blocks"
        else:
            kind = "released"
        boxes[kind].append(box)

    # Pins and obstructions of the masters would be drawn as wires, the lane's above all.
    for index in masters:
        layout.cell(index).clear()
    for kind, layer in targets.items():
        for box in boxes[kind]:
            top.shapes(layer).insert(box)
    return found, boxes


def render(layout, top, png, width, area, frame_width):
    view = lay.LayoutView()
    view.set_config("background-color", "#101014")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("cell-box-visible", "false")
    view.max_hier_levels = 20
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()

    def show(info, color, dither, frame=None, width_px=1, style=0):
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = int(color[1:], 16)
        props.frame_color = int((frame or color)[1:], 16)
        props.dither_pattern = dither
        props.line_style = style
        props.width = width_px
        view.insert_layer(view.end_layers(), props)

    # Each layer is drawn over those listed before it.
    for name, color in WIRES.items():
        layer = layout.find_layer(name)
        if layer is None:
            sys.exit(f"eco_picture: no {name} wires in the layout")
        show(layout.get_info(layer), color, 3)
    show(BLOCKS, "#d0d0d0", 1)
    show(RELEASED, "#4a4a56", 1)
    show(ADDED, "#ffb020", 0, width_px=frame_width)
    show(REGISTERS, "#ff3fa0", 0, width_px=frame_width)
    show(WINDOW, "#ffffff", 1, width_px=2, style=2)
    show(TITLE, "#ffffff", 1)

    height = max(1, round(width * area.height() / area.width()))
    view.save_image_with_options(str(png), width, height, 0, 2, 0, area, False)


def main():
    parser = argparse.ArgumentParser(description="Draws the hub of the ECO'd strip around the ECO's new cells.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the ECO'd routed strip")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="technology, cell and lane LEFs")
    parser.add_argument("--changes", type=Path, required=True, help="the ECO's change list")
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=15.0, help="um around the plan's window")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, args.changes]:
        if not path.is_file():
            sys.exit(f"eco_picture: {path} is missing")

    # CHANGE LIST AGAINST THE LAYOUT
    added, removed, window = read_changes(args.changes)
    layout = read_def(args.def_file, args.lef)
    top = layout.top_cell()
    found, boxes = sort_instances(layout, top, added)
    missing = sorted(name for name in added if name not in found)
    if missing:
        sys.exit(f"eco_picture: {len(missing)} added cells are not in {args.def_file}, first {missing[0]}")
    resized = sorted(name for name, master in added.items() if found[name] != master)
    if resized:
        name = resized[0]
        sys.exit(f"eco_picture: {len(resized)} added cells have another master in {args.def_file}, "
                 f"first {name} ({added[name]} listed, {found[name]} placed)")
    left = sorted(name for name in removed if name in found)
    if left:
        sys.exit(f"eco_picture: {len(left)} removed cells are still in {args.def_file}, first {left[0]}")

    # AREA
    # The plan's window with a margin. Repair buffers on released nets may lie outside it and are counted.
    logic = boxes["added"] + boxes["registers"]
    if not logic:
        sys.exit(f"eco_picture: {args.changes} adds fillers only")
    margin = round(args.margin / layout.dbu)
    area = window.to_itype(layout.dbu).enlarged(margin, margin) & top.bbox()
    outside = sum(1 for box in logic if not box.overlaps(area))

    counts = {kind: sum(1 for box in boxes[kind] if box.overlaps(area)) for kind in boxes}
    top.shapes(layout.layer(WINDOW)).insert(window.to_itype(layout.dbu))

    # TITLE
    # The title sits in a band above the box, so that it hides no cell.
    size = area.width() // 110
    band = db.Box(area.left, area.top, area.right, area.top + 3 * size)
    corner = db.Point(area.left + size, area.top + size)
    title = db.Text("added cells (orange), new registers (pink), released cells (grey), plan window (dashed)",
                    db.Trans(corner.x, corner.y), size, 2)
    top.shapes(layout.layer(TITLE)).insert(title)

    # The smallest cells are 0.16 um wide, a pixel or less when the new cells lie far apart, so they get a broad
    # frame below 10 pixels per um.
    frame_width = 1 if args.width / (area.width() * layout.dbu) >= 10 else 3

    # The view takes the layout over and deletes it with itself.
    drawn = area.to_dtype(layout.dbu)
    render(layout, top, args.png, args.width, (area + band).to_dtype(layout.dbu), frame_width)
    print(f"picture: {args.png} box {drawn.left:.2f} {drawn.bottom:.2f} {drawn.right:.2f} {drawn.top:.2f} um, "
          f"{counts['added']} added, {counts['registers']} new registers, {counts['released']} released, "
          f"{counts['blocks']} lanes, {outside} added cells outside the box")


if __name__ == "__main__":
    sys.exit(main())
