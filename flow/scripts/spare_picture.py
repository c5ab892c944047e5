#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from eco_picture import ADDED, BLOCKS, REGISTERS, TITLE, bare, render, sort_instances
from picture import read_def

SPARE_NAME = re.compile(r"spare_([a-z]+\d+)_(\w+)")


def read_changes(path):
    listed = {}
    groups = None
    regular = None
    dense = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "spare":
            if len(fields) != 6:
                sys.exit(f"spare_picture: {path}:{number} is not 'spare NAME MASTER X Y GROUP'")
            listed[bare(fields[1])] = (fields[2], fields[5])
        elif fields[0] in ("groups", "regular_groups"):
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"spare_picture: {path}:{number} is not '{fields[0]} COUNT'")
            if fields[0] == "groups":
                groups = int(fields[1])
            else:
                regular = int(fields[1])
        elif fields[0] == "dense":
            if len(fields) != 4:
                sys.exit(f"spare_picture: {path}:{number} is not 'dense PATTERN X Y'")
            dense.append(fields[1])
    if groups is None or regular is None:
        sys.exit(f"spare_picture: {path} has no groups or regular_groups line")
    if regular + len(dense) != groups:
        sys.exit(f"spare_picture: {path} has {regular} regular and {len(dense)} dense groups, but {groups} groups")
    if not listed:
        sys.exit(f"spare_picture: {path} lists no spare cell")
    return listed, groups, regular


def nearest(box, point):
    return db.Point(min(max(point.x, box.left), box.right), min(max(point.y, box.bottom), box.top))


def separation(first, second):
    return max(first.left - second.right, second.left - first.right, first.bottom - second.top,
               second.bottom - first.top)


def place_labels(markers, area, size, pixel):
    # Each label takes the nearest free place around its marker, in group order, so that the regular grid is
    # labelled first and labels in a crowd of dense groups move outward. A label that does not sit right beside
    # its marker gets a leader to the group's own cells, which crosses no other marker, label or leader. The
    # glyphs of the view's font are about 0.96 by 1.3 sizes.
    gap = round(2 * pixel)
    height = round(1.3 * size)
    pitch = height // 2
    taken = [marker.enlarged(gap, gap) for _, marker, _ in markers]
    offsets = sorted(((column, row) for column in range(-60, 61) for row in range(-60, 61)),
                     key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset[1] < 0, offset[0] < 0))
    leaders = []
    placed = []
    for group, marker, cells in markers:
        width = round(0.96 * size * len(group))
        centre = marker.center()
        crossed = [other for name, other, _ in markers if name != group] + [label for _, label, _ in placed]
        # Places right beside the marker come first (above, right, below, left), then a grid in growing rings.
        half_x = marker.width() // 2 + gap + width // 2 + 2
        half_y = marker.height() // 2 + gap + height // 2 + 2
        candidates = [(centre.x, centre.y + half_y), (centre.x + half_x, centre.y), (centre.x, centre.y - half_y),
                      (centre.x - half_x, centre.y)]
        candidates += [(centre.x + column * pitch, centre.y + row * pitch) for column, row in offsets]
        choice = None
        for number, (x, y) in enumerate(candidates):
            box = db.Box(x - width // 2, y - height // 2, x - width // 2 + width, y - height // 2 + height)
            if not (area.contains(box.p1) and area.contains(box.p2)):
                continue
            if any(box.overlaps(other) for other in taken):
                continue
            leader = None
            beside = number < 4
            if not beside:
                leader = db.Edge(nearest(cells, box.center()), nearest(box, cells.center()))
                if any(leader.clipped(other) for other in crossed) or any(leader.intersects(other)
                                                                          for other in leaders):
                    continue
                leaders.append(leader)
            choice = box
            break
        if choice is None:
            sys.exit(f"spare_picture: no free place for the label of {group}")
        taken.append(choice.enlarged(gap, gap))
        placed.append((group, choice, leader))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Draws a level's final DEF with its spare cell groups marked.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", type=Path, required=True, help="technology, cell and lane LEFs")
    parser.add_argument("--changes", type=Path, required=True, help="the spare ECO's change list")
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--marker", type=int, default=10, help="smallest group marker in pixels")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, args.changes]:
        if not path.is_file():
            sys.exit(f"spare_picture: {path} is missing")

    # SPARE CELLS IN THE LAYOUT
    listed, group_count, regular_count = read_changes(args.changes)
    layout = read_def(args.def_file, args.lef)
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo(31, 0, "OUTLINE"))
    if outline is None:
        sys.exit("spare_picture: no cell outlines in the layout")
    placed = {}
    memories = []
    for inst in top.each_inst():
        name = inst.property(1)
        if name is None:
            continue
        if inst.cell.name.startswith("fakeram"):
            memories.append(inst.cell.bbox(outline).transformed(inst.trans))
        match = SPARE_NAME.fullmatch(bare(str(name)))
        if match:
            placed[match.group(0)] = (inst.cell.name, match.group(1), inst.cell.bbox(outline).transformed(inst.trans))
    if not placed:
        sys.exit(f"spare_picture: {args.def_file} places no spare cell")

    missing = sorted(set(listed) - set(placed))
    if missing:
        sys.exit(f"spare_picture: {len(missing)} listed spare cells are not in {args.def_file}, first {missing[0]}")
    unlisted = sorted(set(placed) - set(listed))
    if unlisted:
        sys.exit(f"spare_picture: {len(unlisted)} spare cells in {args.def_file} are not listed, first {unlisted[0]}")
    resized = sorted(name for name in listed if listed[name][0] != placed[name][0])
    if resized:
        name = resized[0]
        sys.exit(f"spare_picture: {len(resized)} spare cells have another master in {args.def_file}, "
                 f"first {name} ({listed[name][0]} listed, {placed[name][0]} placed)")

    # GROUPS
    # Groups are numbered regular ones first, then one dense group per named block in the order of the list.
    members = {}
    for name, (master, group, box) in placed.items():
        if box.empty():
            sys.exit(f"spare_picture: {master} of {name} has no outline")
        if listed[name][1] != group:
            sys.exit(f"spare_picture: {name} is listed in group {listed[name][1]}")
        members.setdefault(group, []).append(box)
    prefixes = {re.match(r"[a-z]+", group).group(0) for group in members}
    if len(prefixes) != 1:
        sys.exit(f"spare_picture: groups with prefixes {', '.join(sorted(prefixes))} in one level")
    prefix = prefixes.pop()
    expected = [f"{prefix}{index:02d}" for index in range(group_count)]
    empty = [group for group in expected if group not in members]
    if empty:
        sys.exit(f"spare_picture: {len(empty)} groups have no cell in {args.def_file}, first {empty[0]}")
    stray = sorted(set(members) - set(expected))
    if stray:
        sys.exit(f"spare_picture: {args.def_file} has spare cells in unknown group {stray[0]}")

    # MARKERS
    # Other cells are drawn grey and memories and lanes framed, so that only the markers carry colour. A marker
    # covers its group's cells and is at least a few pixels wide, since a group is only a few um across.
    sort_instances(layout, top, {})
    for box in memories:
        top.shapes(layout.layer(BLOCKS)).insert(box)
    area = top.bbox()
    pixel = area.width() / args.width
    least = round(args.marker * pixel)
    markers = []
    for group in expected:
        cells = db.Box()
        for cell_box in members[group]:
            cells += cell_box
        box = cells.enlarged(round(pixel), round(pixel))
        box = box.enlarged(max(0, (least - box.width()) // 2), max(0, (least - box.height()) // 2))
        markers.append([group, box, cells])

    # A group that lies closer to another than a marker grows only to a pixel short of half their separation,
    # so that no marker covers another group.
    full = [box for _, box, _ in markers]
    for index, (group, box, cells) in enumerate(markers):
        if any(box.overlaps(other) for number, other in enumerate(full) if number != index):
            nearest_gap = min(separation(cells, other) for name, _, other in markers if name != group)
            margin = max(0, round((nearest_gap - pixel) / 2))
            markers[index][1] = box & cells.enlarged(margin, margin)
    for index, (group, box, cells) in enumerate(markers):
        kind = ADDED if index < regular_count else REGISTERS
        top.shapes(layout.layer(kind)).insert(box)

    # LABELS
    labels = layout.layer(TITLE)
    size = round(11 * pixel)
    for group, box, leader in place_labels(markers, area, size, pixel):
        # The view marks a text's origin with a dot, which the middle of the label hides.
        label = db.Text(group, db.Trans(box.center().x, box.bottom), size, 2)
        label.halign = db.Text.HAlignCenter
        label.valign = db.Text.VAlignBottom
        top.shapes(labels).insert(label)
        if leader:
            top.shapes(labels).insert(db.Path([leader.p1, leader.p2], 0))

    # TITLE
    # The title sits in a band above the die, so that it hides no cell.
    band = db.Box(area.left, area.top, area.right, area.top + round(24 * pixel))
    title = db.Text(f"{top.name}: regular spare groups (orange), dense spare groups (pink)",
                    db.Trans(area.left + round(6 * pixel), area.top + round(7 * pixel)), round(12 * pixel), 2)
    top.shapes(labels).insert(title)

    # The view takes the layout over and deletes it with itself.
    level = top.name
    dense_count = group_count - regular_count
    render(layout, top, args.png, args.width, (area + band).to_dtype(layout.dbu), 1)
    print(f"picture: {level} {group_count} spare groups ({regular_count} regular, {dense_count} dense), "
          f"{len(placed)} spare cells, {args.png}")


if __name__ == "__main__":
    sys.exit(main())
