#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FLOPS, ORIENT, Report, read_config, read_def, read_lef_sizes  # noqa: E402

WEST_PORTS = ["clk", "rst_n", "pclk", "presetn", "ld_*", "apb_*", "scan_en", "scan_in*"]
EAST_PORTS = ["res_*", "chk_*", "scan_out*"]
LAYERS = [f"M{number}" for number in range(1, 10)]


def read_geometry(path):
    text = Path(path).read_text()
    lanes = {name: (float(x), float(y), orient) for name, x, y, orient in
             re.findall(r"(u_lane\d)\s+\{([\d.]+)\s+([\d.]+)\s+(\w+)\}", text)}
    regions = {name: [float(value) for value in box.split()] for name, box in
               re.findall(r"^\s+(\w+)\s+\{([\d. ]+)\}$", text, re.M)}
    return lanes, regions


def inside(point, box, margin=0.001):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed top to its strip floorplan: lanes, channels, ports, fences and routing layers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--strip", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    lanes, regions = read_geometry(args.geometry)
    with open(args.strip, "rb") as stream:
        strip = tomllib.load(stream)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    lane_width, lane_height = sizes["spmv_lane"]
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
    if len(placed) != 8:
        faults.append(f"{len(placed)} lanes, not 8")
    report.check("lanes", not faults, "; ".join(faults) or
                 "eight lanes at their origins, L0 to L3 R0 and L4 to L7 MY, hub sides facing the hub")

    # CHANNELS
    order = sorted(placed.values(), key=lambda part: part.get("x", 0))
    widths = [right["x"] - (left["x"] + lane_width) for left, right in zip(order, order[1:])]
    channels = widths[:3] + widths[4:]
    faults = [f"a channel of {width:.3f} um" for width in channels if width > strip["channel_limit"] or width < 0]
    crowded = 0
    for left, right in zip(order, order[1:]):
        box = (left["x"] + lane_width, 0.0, right["x"], lane_height)
        if box[2] - box[0] > strip["channel_limit"]:
            continue
        for name, part in design["components"].items():
            if part["master"] != "spmv_lane" and "x" in part and box[0] < part["x"] < box[2] and part["y"] < box[3]:
                crowded += 1
    if crowded:
        faults.append(f"{crowded} cells in the channels between lanes")
    report.check("channels", not faults, "; ".join(faults) or
                 f"six plain channels of {min(channels):.3f} to {max(channels):.3f} um, limit {strip['channel_limit']} um, "
                 f"hub gap {widths[3]:.3f} um")

    # PORTS
    faults = []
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
        if pin["layer"] not in LAYERS[:LAYERS.index(limits["routing"]["top_layer"]) + 1]:
            faults.append(f"{name} is on {pin['layer']}")
    report.check("ports", not faults, "; ".join(faults[:5]) or
                 f"{sum(pin['use'] == 'SIGNAL' for pin in design['pins'].values())} ports on the west and east edges, "
                 f"none on the north or south")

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
