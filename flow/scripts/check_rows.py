#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLOPS, ORIENT, Report, read_config, read_def, read_lef_sizes  # noqa: E402
from check_top import EAST_PORTS, LAYERS, WEST_PORTS, inside, read_geometry  # noqa: E402

CHANNEL_PORTS = ["clk", "rst_n", "pclk", "presetn", "scan_en", "scan_in*", "scan_out*"]
HORIZONTAL = {"M2", "M4", "M6", "M8"}


def read_tracks(path):
    """Offset and pitch of each layer's tracks across its preferred direction, in um."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    tracks = {}
    for axis, start, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                               text, re.M):
        if (axis == "Y") == (layer in HORIZONTAL) and layer not in tracks:
            tracks[layer] = (int(start) / units, int(step) / units)
    return tracks


def read_lane_pins(path, macro):
    """Each signal pin's layer and the centre of its first shape, in the lane's own frame."""
    text = Path(path).read_text()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)[1]
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin)
        if shape:
            x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
            pins[name] = (shape[1], (x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def place(point, origin, orient, size):
    x, y = point
    width, height = size
    if orient == "MY":
        x = width - x
    elif orient == "MX":
        y = height - y
    elif orient == "R180":
        x, y = width - x, height - y
    elif orient != "R0":
        raise ValueError(f"orientation {orient}")
    return origin[0] + x, origin[1] + y


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed two-row top to its floorplan: lanes on the track grid, channels, ports, "
                    "fences and routing layers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lane-lef", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    lanes, regions = read_geometry(args.geometry)
    with open(args.rows, "rb") as stream:
        rows = tomllib.load(stream)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef + [args.lane_lef])
    lane_size = sizes["spmv_lane"]
    tracks = read_tracks(args.def_file)
    lane_pins = read_lane_pins(args.lane_lef, "spmv_lane")
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", Path(args.def_file).read_text())
    die_width = int(die[3]) / design["units"]
    report = Report()

    # LANES
    faults = []
    placed = {name: part for name, part in design["components"].items() if part["master"] == "spmv_lane"}
    for name, (x, y, orient) in sorted(lanes.items()):
        part = placed.get(name)
        if not part or "x" not in part:
            faults.append(f"{name} is not placed")
            continue
        if ORIENT.get(part["orient"]) != orient:
            faults.append(f"{name} is {ORIENT.get(part['orient'])}, not {orient}")
        if abs(part["x"] - x) > 0.001 or abs(part["y"] - y) > 0.001:
            faults.append(f"{name} is at {part['x']} {part['y']}, not {x} {y}")
        if part["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {part['status']}, not fixed")
    if len(placed) != 8 or len(lanes) != 8:
        faults.append(f"{len(placed)} lanes placed and {len(lanes)} planned, not 8")
    rows_of = {}
    for name, (x, y, orient) in lanes.items():
        rows_of.setdefault(y, []).append((x, name, orient))
    for y, members in sorted(rows_of.items()):
        members.sort()
        expected = ["R0", "R0", "MY", "MY"]
        if [orient for _, _, orient in members] != expected:
            faults.append(f"the row at {y} um is {[orient for _, _, orient in members]}, not {expected}")
    if len(rows_of) != 2:
        faults.append(f"{len(rows_of)} rows of lanes, not 2")
    report.check("lanes", not faults, "; ".join(faults) or
                 "eight lanes at their origins in two rows, west pairs R0 and east pairs MY, hub sides facing the hub")

    # TRACK GRID
    # Every signal pin of every lane, moved by the lane's orientation and origin, must lie on a track of its layer
    # across the layer's direction, or every wire to it is off grid.
    faults = []
    checked = 0
    for name, part in sorted(placed.items()):
        if "x" not in part:
            continue
        for pin, (layer, px, py) in lane_pins.items():
            if layer not in tracks:
                faults.append(f"no tracks for {layer} in the DEF")
                continue
            x, y = place((px, py), (part["x"], part["y"]), ORIENT.get(part["orient"]), lane_size)
            offset, pitch = tracks[layer]
            across = y if layer in HORIZONTAL else x
            steps = (across - offset) / pitch
            checked += 1
            if abs(steps - round(steps)) * pitch > 0.0005:
                faults.append(f"{name}/{pin} on {layer} at {across:.4f} um, "
                              f"{(steps - round(steps)) * pitch * 1000:+.1f} nm off the track")
    report.check("track grid", checked and not faults,
                 f"{len(faults)} of {checked} lane pins off their layer's tracks, such as {faults[:3]}" if faults else
                 f"{checked} lane pins of eight lanes on their layers' tracks")

    # CHANNELS
    faults = []
    plain = []
    for y, members in sorted(rows_of.items()):
        members.sort()
        for (left_x, left, _), (right_x, right, _) in zip(members, members[1:]):
            gap = right_x - (left_x + lane_size[0])
            if gap > rows["channel_limit"]:
                continue
            plain.append(gap)
            if gap < 0:
                faults.append(f"{left} and {right} overlap")
            box = (left_x + lane_size[0], y, right_x, y + lane_size[1])
            crowded = [cell for cell, part in design["components"].items() if part["master"] != "spmv_lane"
                       and "x" in part and box[0] < part["x"] < box[2] and box[1] <= part["y"] < box[3]]
            if crowded:
                faults.append(f"{len(crowded)} cells between {left} and {right}, such as {crowded[0]}")
    if len(plain) != 4:
        faults.append(f"{len(plain)} plain channels, not 4")
    widths = ", ".join(f"{gap:.3f}" for gap in plain)
    report.check("channels", not faults, "; ".join(faults) or
                 f"four plain channels of {widths} um, limit {rows['channel_limit']} um, none holding a cell")

    # PORTS
    faults = []
    channel = regions["south_channel"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        if "x" not in pin:
            faults.append(f"{name} is not placed")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = "west" if any(fnmatch.fnmatch(base, pattern) for pattern in WEST_PORTS) else \
            "east" if any(fnmatch.fnmatch(base, pattern) for pattern in EAST_PORTS) else None
        at = "west" if abs(pin["x"]) < 0.5 else "east" if abs(pin["x"] - die_width) < 0.5 else "north or south"
        if side != at:
            faults.append(f"{name} is on the {at} edge, not the {side}")
        if any(fnmatch.fnmatch(base, pattern) for pattern in CHANNEL_PORTS) and \
                not channel[1] <= pin["y"] <= channel[3]:
            faults.append(f"{name} at {pin['y']} um is outside the channel between the rows")
        if pin["layer"] not in LAYERS[:LAYERS.index(limits["routing"]["top_layer"]) + 1]:
            faults.append(f"{name} is on {pin['layer']}")
    report.check("ports", not faults, "; ".join(faults[:5]) or
                 f"{sum(pin['use'] == 'SIGNAL' for pin in design['pins'].values())} ports on the west and east edges, "
                 f"clocks, resets and scan in the channel between the rows, none on the north or south edge")

    # FENCES
    faults = []
    for prefix, region in (("u_west.", "west_station"), ("u_east.", "east_station"), ("u_hub.", "hub")):
        box = regions[region]
        outside = [name for name, part in design["components"].items()
                   if name.startswith(prefix) and FLOPS.match(part["master"]) and "x" in part
                   and not inside((part["x"], part["y"]), box)]
        if outside:
            faults.append(f"{len(outside)} registers of {prefix[:-1]} outside the {region} fence, such as {outside[0]}")
    report.check("fences", not faults, "; ".join(faults) or "station and hub registers inside their fences")

    # ROUTING LAYERS
    top_layer = limits["routing"]["top_layer"]
    report.check("layers", config.get("MAX_ROUTING_LAYER") == top_layer,
                 f"the flow routes signals up to {config.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")

    print(f"{report.count - report.failures} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
