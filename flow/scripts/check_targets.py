#!/usr/bin/env python3
"""Holds a placed or routed level to the specification's targets that sign-off does not measure."""

import argparse
import re
import sys
from pathlib import Path

# Physical-only cells of the kit. Taps count towards utilization, and none of them towards the Vt mix.
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT = re.compile(r"_SL$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        self.rows = []
        for x, y, orient, nx, ny, sx, sy, site in [
                (m.group(2), m.group(3), m.group(4), m.group(5), m.group(6), m.group(7), m.group(8), m.group(1))
                for m in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M)]:
            self.rows.append((int(x), int(y), int(nx), int(ny), int(sx), int(sy), site))
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups()) if die else None
        self.components = []
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            self.components.append((match.group(1), match.group(2), location))

    def microns(self, value):
        return value / self.units

    def core(self, row_height, site_width):
        """The core as the box around every row, in um."""
        boxes = [(x, y, x + (nx - 1) * sx + site_width * self.units if sx else x + site_width * self.units * nx,
                  y + (ny - 1) * sy + row_height * self.units) for x, y, nx, ny, sx, sy, _ in self.rows]
        return tuple(self.microns(v) for v in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                                max(b[2] for b in boxes), max(b[3] for b in boxes)))

    def row_boxes(self, row_height):
        for x, y, nx, ny, sx, sy, _ in self.rows:
            yield (self.microns(x), self.microns(y), self.microns(x + max(nx - 1, 0) * sx + sx),
                   self.microns(y + row_height * self.units))


def vt_counts(layout, sizes, blocks):
    """Standard cells and SLVT cells, with the blocks' own cells counted once per instance."""
    cells = slvt = 0
    for _, master, _ in layout.components:
        if master in blocks:
            cells += blocks[master][0]
            slvt += blocks[master][1]
        elif master in sizes and sizes[master][1] < 1.0 and not TAP.match(master) and not FILL.match(master):
            cells += 1
            slvt += bool(SLVT.search(master))
    return cells, slvt


def utilization(layout, sizes, row_height, site_width):
    x0, y0, x1, y1 = layout.core(row_height, site_width)
    area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in layout.components
               if master in sizes and not FILL.match(master))
    missing = sorted({master for _, master, _ in layout.components if master not in sizes})
    return area / ((x1 - x0) * (y1 - y0)), (x1 - x0, y1 - y0), missing


def channels(layout, sizes, block, row_height):
    """Gaps between neighbouring partitions. A gap that holds rows is the hub's, and not a plain channel."""
    boxes = []
    for name, master, location in layout.components:
        if master == block and location:
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = layout.microns(location[0]), layout.microns(location[1])
            boxes.append((x, y, x + width, y + height, name))
    boxes.sort()
    rows = list(layout.row_boxes(row_height))
    gaps = []
    # Neighbours are taken within a row of partitions, which share their height.
    pairs = []
    for index, left in enumerate(boxes):
        beside = [box for box in boxes[index + 1:] if box[1] < left[3] and box[3] > left[1]]
        if beside:
            pairs.append((left, beside[0]))
    for left, right in pairs:
        gap = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        held = any(r[0] < gap[2] and r[2] > gap[0] and r[1] < gap[3] and r[3] > gap[1] for r in rows)
        gaps.append((left[4], right[4], gap[2] - gap[0], "hub" if held else "plain"))
    return boxes, gaps


def main():
    parser = argparse.ArgumentParser(description="Vt mix, utilization and channel widths of a level's layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True,
                        help="a stage and its DEF, in flow order")
    parser.add_argument("--final", required=True, help="the stage whose utilization is held to the limit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"),
                        help="a partition placed in this level, with its own DEF")
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    parser.add_argument("--utilization-limit", type=float, help="highest utilization of the final stage (%%)")
    parser.add_argument("--utilization-floor", type=float, default=0.0, help="lowest utilization of the final stage (%%)")
    parser.add_argument("--channel-limit", type=float)
    parser.add_argument("--outline-limit", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="largest width and height of the die (um)")
    parser.add_argument("--spare-share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="share of the level's own cells that the spare groups take (%%)")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--site-width", type=float, default=0.054)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    passed = failed = 0

    def verdict(good, text):
        nonlocal passed, failed
        print(f"{'PASS' if good else 'FAIL'} {args.level} {text}")
        passed += bool(good)
        failed += not good

    blocks = {}
    for master, path in args.block:
        if not Path(path).is_file():
            verdict(False, f"the DEF of {master} is missing: {path}")
            continue
        cells, slvt = vt_counts(Def(path), sizes, {})
        blocks[master] = (cells, slvt)
        share = 100 * slvt / cells
        verdict(share <= args.slvt_limit, f"{master} SLVT share {share:.1f}% ({slvt} of {cells} cells), "
                                          f"limit {args.slvt_limit:.0f}%")

    stages = dict(args.stage)
    if args.final not in stages:
        sys.exit(f"the final stage {args.final} is not among the stages")
    for stage, path in args.stage:
        if not Path(path).is_file():
            verdict(False, f"{stage}: the DEF is missing: {path}")
            continue
        layout = Def(path)

        # VT MIX
        own_cells, own_slvt = vt_counts(layout, sizes, {})
        cells, slvt = vt_counts(layout, sizes, blocks)
        verdict(own_cells and 100 * own_slvt / own_cells <= args.slvt_limit,
                f"{stage}: SLVT share of the level's own cells {100 * own_slvt / max(own_cells, 1):.1f}% "
                f"({own_slvt} of {own_cells}), limit {args.slvt_limit:.0f}%")
        if blocks:
            verdict(100 * slvt / cells <= args.slvt_limit,
                    f"{stage}: SLVT share overall {100 * slvt / cells:.1f}% ({slvt} of {cells}), "
                    f"limit {args.slvt_limit:.0f}%")

        # OUTLINE
        if args.outline_limit is not None:
            if layout.die is None:
                verdict(False, f"{stage}: no DIEAREA in {path}")
            else:
                width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
                verdict(width <= args.outline_limit[0] + 1e-6 and height <= args.outline_limit[1] + 1e-6,
                        f"{stage}: outline {width:.3f} x {height:.3f} um ({width * height:,.0f} um2), "
                        f"limit {args.outline_limit[0]:.0f} x {args.outline_limit[1]:.0f} um")

        # SPARE SHARE
        if args.spare_share is not None:
            spares = sum(1 for name, master, _ in layout.components if name.startswith(args.spare_prefix)
                         and master in sizes and sizes[master][1] < 1.0
                         and not TAP.match(master) and not FILL.match(master))
            share = 100 * spares / max(own_cells, 1)
            verdict(spares and args.spare_share[0] <= share <= args.spare_share[1],
                    f"{stage}: spare cells {share:.2f}% of the level's own cells ({spares} of {own_cells}), "
                    f"{args.spare_share[0]:.0f}% to {args.spare_share[1]:.0f}%")

        # UTILIZATION
        if args.utilization_limit is not None:
            share, (width, height), missing = utilization(layout, sizes, args.row_height, args.site_width)
            if missing:
                verdict(False, f"{stage}: no LEF size for {', '.join(missing[:5])}")
            elif stage == args.final:
                verdict(args.utilization_floor <= 100 * share <= args.utilization_limit,
                        f"{stage}: utilization {100 * share:.1f}% of a {width:.2f} x {height:.2f} um core, "
                        f"{args.utilization_floor:.0f}% to {args.utilization_limit:.0f}%")
            else:
                print(f"INFO {args.level} {stage}: utilization {100 * share:.1f}% of a {width:.2f} x {height:.2f} "
                      f"um core")

        # CHANNELS
        if args.channel_limit is not None:
            for master in blocks or [""]:
                if master not in sizes:
                    verdict(False, f"{stage}: no LEF size for the partition {master or '(none given)'}")
                    continue
                boxes, gaps = channels(layout, sizes, master, args.row_height)
                if len(boxes) < 2:
                    verdict(False, f"{stage}: {len(boxes)} placed instances of {master}, no channel to measure")
                    continue
                plain = [gap for gap in gaps if gap[3] == "plain"]
                for left, right, width, kind in gaps:
                    print(f"INFO {args.level} {stage}: {kind} gap {left} to {right} {width:.3f} um")
                widest = max((gap[2] for gap in plain), default=None)
                verdict(widest is not None and widest <= args.channel_limit,
                        f"{stage}: widest of {len(plain)} plain channels "
                        f"{'none' if widest is None else f'{widest:.3f} um'}, limit {args.channel_limit:.0f} um")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
