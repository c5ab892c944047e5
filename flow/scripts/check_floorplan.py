#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
FLOPS = re.compile(r"^(DFF|SDF)")
SCAN_FLOPS = re.compile(r"^SDFH")


def unescape(name):
    return name.replace("\\", "")


# READERS

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    design = {"units": units, "components": {}, "pins": {}, "nets": {}, "blockages": []}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "status": status, "x": int(x) / units,
                                                     "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", record):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", record).groups()
            design["components"][unescape(name)] = {"master": master, "status": "UNPLACED"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        pin = {"net": unescape(match[2]), "use": (re.search(r"\+\s+USE\s+(\S+)", record) or [None, "SIGNAL"])[1]}
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if layer and place:
            pin.update(layer=layer[1], x=int(place[1]) / units, y=int(place[2]) / units)
        design["pins"][unescape(match[1])] = pin
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for record in (section[1].split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)", record)
        if match:
            design["nets"][unescape(match[1])] = [(unescape(inst), pin) for inst, pin in
                                                  re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", record)]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for record in (section[1].split(";") if section else []):
        box = re.search(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if box:
            design["blockages"].append({"soft": "SOFT" in record, "box": [int(value) / units for value in box.groups()]})
    return design


INCLUDE = re.compile(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$")


def read_config(path):
    """The settings of a config.mk, with those of a file that it includes from its own folder read in place."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        include = INCLUDE.match(line)
        if include:
            settings.update(read_config(Path(path).parent / include[1]))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match[1]] = match[2].strip()
    return settings


def unused_spares(design):
    """Spare flops that a chain leaves out: every input on their group's tie-low net and the output open."""
    spares = set()
    for name, component in design["components"].items():
        match = re.fullmatch(r"spare_([A-Za-z0-9]+)_flop", name)
        if not match or not SCAN_FLOPS.match(component["master"]):
            continue
        tie = f"spare_{match[1]}_tie_low"
        pins = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == name}
        inputs_tied = all(pins.get(pin) == tie for pin in ("D", "SI", "SE"))
        output_open = pins.get("QN") is None or design["nets"].get(pins["QN"], []) == [(name, "QN")]
        if inputs_tied and output_open:
            spares.add(name)
    return spares


# CHECKS

class Report:
    def __init__(self):
        self.count = 0
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.count += 1
        self.failures += not passed


def check_utilization(report, plan, design, sizes):
    core = [value / 1000 for value in plan["core"]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"] in {macro["master"] for macro in plan["macros"]}:
            macros += width * height
        else:
            cells += width * height
    share = (cells + macros) / core_area
    report.check("utilization", share <= plan["utilization"],
                 f"{share:.1%} of the {core_area:.0f} um2 core ({cells:.0f} um2 cells and taps, {macros:.0f} um2 macros), "
                 f"at most {plan['utilization']:.0%} before the tree and routing add theirs")


def check_macros(report, plan, design):
    placed = {name: component for name, component in design["components"].items()
              if component["master"] in {macro["master"] for macro in plan["macros"]}}
    faults = []
    for slot in plan["macros"]:
        matches = [name for name, component in placed.items()
                   if component["master"] == slot["master"] and slot["role"] in name]
        if len(matches) != 1:
            faults.append(f"slot {slot['role']} matches {len(matches)} macros")
            continue
        component = placed[matches[0]]
        orient = ORIENT.get(component.get("orient"), component.get("orient"))
        where = (round(component.get("x", -1) * 1000), round(component.get("y", -1) * 1000))
        if orient not in ("R0", "MY"):
            faults.append(f"{matches[0]} is {orient}, and only R0 and MY keep its pins on a side edge")
        elif orient != slot["orient"]:
            faults.append(f"{matches[0]} is {orient}, not {slot['orient']}, so its pins miss their channel")
        if where != tuple(slot["box"][:2]):
            faults.append(f"{matches[0]} is at {where[0] / 1000} {where[1] / 1000}, not in its slot")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{matches[0]} is not fixed")
    report.check("macros", not faults and len(placed) == len(plan["macros"]),
                 "; ".join(faults) or f"{len(placed)} macros in their slots, R0 or MY, pins facing their channels")


def check_keepouts(report, plan, design, sizes):
    faults = []
    wanted = [[value / 1000 for value in box] for box in plan["soft_keepouts"]]
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    for box in wanted:
        if not any(all(abs(a - b) < 0.002 for a, b in zip(box, other)) for other in soft):
            faults.append(f"no soft blockage over the channel {box}")
    masters = {macro["master"] for macro in plan["macros"]}
    halos = []
    for slot in plan["macros"]:
        x0, y0, x1, y1 = (value / 1000 for value in slot["box"])
        halo = slot["halo"] / 1000
        halos.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    low, high = (value / 1000 for value in plan["regions"]["band"])
    intruders = 0
    for name, component in design["components"].items():
        if "x" not in component:
            continue
        width, height = sizes[component["master"]]
        x0, y0, x1, y1 = component["x"], component["y"], component["x"] + width, component["y"] + height
        if component["master"] in masters:
            if y1 > low + 0.001 and y0 < high - 0.001:
                faults.append(f"{name} reaches into the band between the macro rows")
            continue
        if any(x0 < hx1 - 0.001 and hx0 < x1 - 0.001 and y0 < hy1 - 0.001 and hy0 < y1 - 0.001 for hx0, hy0, hx1, hy1 in halos):
            intruders += 1
    if intruders:
        faults.append(f"{intruders} cells inside a macro halo")
    report.check("keep-outs", not faults, "; ".join(faults) or
                 f"{len(wanted)} channel blockages, macro halos clear, {high - low:.1f} um band free of macros")


def check_pins(report, plan, design):
    faults = []
    die = [value / 1000 for value in plan["die"]]
    for pin in plan["pins"]:
        placed = design["pins"].get(pin["name"])
        if not placed or "layer" not in placed:
            faults.append(f"{pin['name']} is not placed")
            continue
        at = pin["at"] / 1000
        side = {"east": abs(placed["x"] - die[2]) < 0.5, "west": abs(placed["x"] - die[0]) < 0.5,
                "north": abs(placed["y"] - die[3]) < 0.5}[pin["side"]]
        along = placed["y"] if pin["side"] in ("east", "west") else placed["x"]
        if not side or placed["layer"] != pin["layer"] or abs(along - at) > 0.001:
            faults.append(f"{pin['name']} is on {placed['layer']} at {placed['x']} {placed['y']}, "
                          f"not on {pin['layer']} at the {pin['side']} edge, {at}")
    pairs = defaultdict(list)
    for pin in plan["pins"]:
        if "bundle" in pin:
            pairs[(pin["bundle"], pin["slot"], pin["bit"])].append(pin["name"])
    for names in pairs.values():
        ys = {design["pins"][name]["y"] for name in names if name in design["pins"] and "y" in design["pins"][name]}
        layers = {design["pins"][name].get("layer") for name in names if name in design["pins"]}
        if len(ys) > 1 or len(layers) > 1:
            faults.append(f"{' and '.join(names)} do not share one track")
    signal = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"]
    unplanned = sorted(set(signal) - {pin["name"] for pin in plan["pins"]})
    if unplanned:
        faults.append(f"{len(unplanned)} ports have no planned place, such as {unplanned[0]}")
    report.check("pins", not faults, "; ".join(faults[:5]) or
                 f"{len(plan['pins'])} pins on their edges and layers, far and hub slots on shared tracks")


def check_layers(report, design, config, top_layer):
    faults = []
    if config.get("MAX_ROUTING_LAYER") != top_layer:
        faults.append(f"the flow routes up to {config.get('MAX_ROUTING_LAYER')}, not {top_layer}")
    order = [f"M{number}" for number in range(1, 10)]
    high = [name for name, pin in design["pins"].items() if "layer" in pin and pin["layer"] in order
            and order.index(pin["layer"]) > order.index(top_layer)]
    if high:
        faults.append(f"{len(high)} pins above {top_layer}, such as {high[0]}")
    supply = {pin.get("layer") for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply and supply != {top_layer}:
        faults.append(f"supply pins on {sorted(supply)}")
    report.check("routing layers", not faults, "; ".join(faults) or f"routing and pins up to {top_layer}, supply pins on {top_layer}")


def check_vt(report, design, limit):
    cells = [component["master"] for component in design["components"].values()
             if re.search(r"_ASAP7_75t_\w+$", component["master"]) and not component["master"].startswith("TAPCELL")]
    fast = sum(master.endswith("_SL") for master in cells)
    share = fast / max(len(cells), 1)
    report.check("vt mix", share <= limit, f"{fast} of {len(cells)} cells SLVT ({share:.1%}, at most {limit:.0%})")


def check_chains(report, design, count, never_last):
    """Trace each chain from scan_in[k] through SI and QN, across buffers, to scan_out[k]."""
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    masters = {name: component["master"] for name, component in design["components"].items()}
    scan = {name for name, master in masters.items() if SCAN_FLOPS.match(master)}
    plain = sorted(name for name, master in masters.items() if FLOPS.match(master) and name not in scan)

    def following(net, port):
        """The SI pins and the port that a net reaches, directly or through buffers."""
        flops, reached, nets = [], False, [net]
        while nets:
            terms = design["nets"].get(nets.pop(), [])
            reached |= ("PIN", port) in terms
            flops += [inst for inst, pin in terms if pin == "SI" and inst in scan]
            nets += [pin_net.get((inst, "Y")) for inst, pin in terms if pin == "A" and masters.get(inst, "").startswith("BUF")]
        return flops, reached

    faults, lengths, seen = [], [], set()
    for chain in range(count):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        members = []
        while net is not None:
            flops, reached = following(net, f"scan_out[{chain}]")
            if len(flops) == 1 and flops[0] not in seen:
                seen.add(flops[0])
                members.append(flops[0])
                net = pin_net.get((flops[0], "QN"))
            elif reached and not flops:
                break
            else:
                faults.append(f"chain {chain} stops after {len(members)} flops, at net {net}")
                net = None
        lengths.append(len(members))
        if members and any(re.search(pattern, members[-1]) for pattern in never_last):
            faults.append(f"chain {chain} ends on {members[-1]}, a synchronizer's first stage")
    spares = unused_spares(design)
    missing = scan - seen - spares
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one")
    strays = [name for name in plain if "reset_sync" not in name]
    if strays:
        faults.append(f"{len(strays)} flops other than the reset synchronizer's are not scan flops, such as {strays[0]}")
    report.check("scan chains", not faults, "; ".join(faults) or
                 f"{count} chains of {lengths} flops, {len(plain)} synchronizer flops and {len(spares)} unused spare "
                 f"flops left out")


def check_scan_enable(report, design, limit):
    """scan_en must reach every SE pin through buffers, or inverters in pairs, with no net over the fan-out limit."""
    masters = {name: component["master"] for name, component in design["components"].items()}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    wanted = {name for name, master in masters.items() if re.match(r"(SDFH|ICG)", master)} - unused_spares(design)
    reached, cells, widest, depth = set(), 0, 0, 0
    frontier = [(design["pins"]["scan_en"]["net"], None, 0, 0)]
    faults = []
    while frontier:
        net, driver, inverted, level = frontier.pop()
        terms = [term for term in design["nets"].get(net, []) if term[0] not in ("PIN", driver)]
        widest, depth = max(widest, len(terms)), max(depth, level)
        for inst, pin in terms:
            master = masters.get(inst, "")
            if pin == "SE":
                reached.add(inst)
                if inverted:
                    faults.append(f"{inst}/SE takes scan_en inverted")
            elif pin == "A" and re.match(r"(BUF|INV)", master):
                cells += 1
                frontier.append((pin_net.get((inst, "Y")), inst, inverted ^ master.startswith("INV"), level + 1))
            else:
                faults.append(f"scan_en reaches {inst}/{pin} ({master})")
    if wanted - reached:
        faults.append(f"{len(wanted - reached)} SE pins are not on scan_en, such as {sorted(wanted - reached)[0]}")
    if widest > limit:
        faults.append(f"a net of the scan_en tree drives {widest} pins, over {limit}")
    report.check("scan enable", not faults, "; ".join(faults[:3]) or
                 f"{len(reached)} SE pins behind {cells} buffers and inverters, {depth} levels, at most {widest} loads a net")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed block and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--plan", type=Path, required=True, help="plan.json of the floorplan generator")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the placed design")
    parser.add_argument("--config", type=Path, required=True, help="the flow's config.mk")
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--slvt-limit", type=float, default=0.35)
    parser.add_argument("--never-last", action="append", default=[r"first_stage"])
    parser.add_argument("--enable-fanout", type=int, default=100, help="most loads on one net of the scan_en tree")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    plan = json.loads(args.plan.read_text())
    design = read_def(args.def_file)
    sizes = read_lef_sizes([platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef",
                            platform / "fakeram_256x64.lef", platform / "fakeram7_256x32.lef"])
    config = read_config(args.config)

    report = Report()
    check_utilization(report, plan, design, sizes)
    check_macros(report, plan, design)
    check_keepouts(report, plan, design, sizes)
    check_pins(report, plan, design)
    check_layers(report, design, config, args.top_layer)
    check_vt(report, design, args.slvt_limit)
    check_chains(report, design, args.scan_chains, args.never_last)
    check_scan_enable(report, design, args.enable_fanout)
    print(f"{report.count - report.failures} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
