#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def layer_names(path):
    """Drawing layers of the kit's layer properties, by GDS layer and datatype."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        words = (entry.findtext("name") or "").split()
        source = (entry.findtext("source") or "").split("@")[0]
        if len(words) >= 2 and words[-1] == "drawing" and "/" in source:
            layer, datatype = (int(value) for value in source.split("/"))
            names[(layer, datatype)] = words[-2]
    return names


def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found[("text", str(shape.text))] += 1
            else:
                found[("polygon", str(shape.polygon))] += 1
        if found:
            shapes[(info.layer, info.datatype)] = found
    instances = Counter((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                         str(instance.a), str(instance.b)) for instance in cell.each_inst())
    return shapes, instances


def main():
    parser = argparse.ArgumentParser(
        description="Compares two GDS files of one design by cell, then the merged geometry of every layer around "
                    "the top cell's own changes. Fails if any cell but the top differs.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for layer names")
    parser.add_argument("--margin", type=float, default=1.0, help="window around each change, in um")
    parser.add_argument("--report", help="file for the report, which also goes to standard output")
    args = parser.parse_args()

    names = layer_names(args.layers)
    start = db.Layout()
    start.read(args.start)
    final = db.Layout()
    final.read(args.final)
    lines = []
    failures = []

    # CELLS
    start_cells = {cell.name: cell for cell in start.each_cell()}
    final_cells = {cell.name: cell for cell in final.each_cell()}
    for name in sorted(set(start_cells) ^ set(final_cells)):
        failures.append(f"cell {name} {'added' if name in final_cells else 'removed'}")
    top = final.top_cell().name
    if start.top_cell().name != top:
        failures.append(f"top cell {start.top_cell().name} became {top}")
    windows = db.Region()
    data_changed = set()
    for name in sorted(set(start_cells) & set(final_cells)):
        old_shapes, old_instances = cell_contents(start, start_cells[name])
        new_shapes, new_instances = cell_contents(final, final_cells[name])
        if old_shapes == new_shapes and old_instances == new_instances:
            continue
        lines.append(f"cell {name} differs")
        if name != top:
            failures.append(f"cell {name} differs")
            continue
        margin = int(round(args.margin / final.dbu))
        for key in set(old_shapes) | set(new_shapes):
            old, new = old_shapes.get(key, Counter()), new_shapes.get(key, Counter())
            for kind, text in (old - new) + (new - old):
                data_changed.add(key)
                if kind == "polygon":
                    windows.insert(db.Polygon.from_s(text).bbox().enlarged(margin, margin))
        for layout, cell, changed in ((start, start_cells[name], old_instances - new_instances),
                                      (final, final_cells[name], new_instances - old_instances)):
            for instance in cell.each_inst():
                key = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a),
                       str(instance.b))
                if key in changed:
                    windows.insert(instance.bbox().enlarged(margin, margin))
                    for index in layout.layer_indexes():
                        if not instance.cell.bbox_per_layer(index).empty():
                            info = layout.get_info(index)
                            data_changed.add((info.layer, info.datatype))
    windows.merge()
    lines.append(f"windows {windows.count()}")

    # MERGED GEOMETRY
    geometry_changed = set()
    keys = set()
    for layout in (start, final):
        keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    for key in sorted(keys):
        regions = []
        for layout in (start, final):
            index = layout.find_layer(*key)
            region = db.Region()
            if index is not None:
                for box in windows.each():
                    region.insert(db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, box.bbox(),
                                                                      False)))
            region.merge()
            regions.append(region & windows)
        if not (regions[0] ^ regions[1]).is_empty():
            geometry_changed.add(key)
    for key in sorted(keys, key=lambda item: (names.get(item, "~"), item)):
        if key not in data_changed and key not in geometry_changed:
            continue
        state = "geometry changed" if key in geometry_changed else "data changed, geometry same"
        lines.append(f"layer {names.get(key, '?'):5} {key[0]}/{key[1]} {state}")
    lines.append("changed_masks " + " ".join(sorted(names.get(key, f"{key[0]}/{key[1]}") for key in geometry_changed)))

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("GDS CHANGES " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
