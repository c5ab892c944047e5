#!/usr/bin/env python3
"""Spare group contents, count and pitch bound of one level, from its routed DEF, the kit's Liberty and wire RC."""

import argparse
import gzip
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

# FUNCTIONS
# The edits a metal-only fix needs, in group order, each with the kit's cell families that serve it and the tie
# of its inputs. AND-type inputs are tied high and OR-type ones low, so that each tie net carries half the pins.
FUNCTIONS = [
    ("flop", r"SDFH", "low"),
    ("inv", r"INV", "low"),
    ("buf", r"BUF", "low"),
    ("hold", None, "low"),
    ("nand2", r"NAND2", "high"),
    ("nor2", r"NOR2", "low"),
    ("and2", r"AND2", "high"),
    ("or2", r"OR2", "low"),
    ("aoi21", r"AOI21", "high"),
    ("oai21", r"OAI21", "low"),
    ("aoi22", r"AOI22", "high"),
    ("ao22", r"AO22", "high"),
    ("xor2", r"XOR2", "low"),
]
TIES = [("tielo", "TIELOx1_ASAP7_75t_L"), ("tiehi", "TIEHIx1_ASAP7_75t_L")]
MAX_TIE_FANOUT = 16
LVT = "_ASAP7_75t_L"
BARRED = re.compile(r"x1p|xp|^DFFHQx4|^ICG")

# REACH
# The spare buffer drives a wire on M2 and M3 with one gate at its end, from the input slew below.
DRIVER = "BUFx2_ASAP7_75t_L"
INPUT_SLEW_PS = 40.0
END_PIN_FF = 0.6
MAX_TRANSITION_PS = 80.0
MAX_STAGE_SHARE = 0.10


def read_components(path):
    text = Path(path).read_text()
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block, flags=re.M)


def is_filler(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


def read_inputs(lef_paths):
    inputs = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.M | re.S):
            pins = re.findall(r"PIN (\S+)\s+DIRECTION INPUT", match.group(2))
            inputs[match.group(1)] = pins
    return inputs


def read_table(body, group):
    start = body.index(group)
    segment = body[start:start + 2000]
    slews = [float(v) for v in re.search(r'index_1 \("([^"]+)"\)', segment).group(1).split(",")]
    loads = [float(v) for v in re.search(r'index_2 \("([^"]+)"\)', segment).group(1).split(",")]
    values = re.search(r"values \((.*?)\);", segment, flags=re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    return slews, loads, rows


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def wire_rc(path):
    layers = {}
    for match in re.finditer(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", Path(path).read_text()):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    r = (layers["M2"][0] + layers["M3"][0]) / 2
    c = (layers["M2"][1] + layers["M3"][1]) / 2
    return r, c


def reach(liberty, rc_path, period_ps):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as stream:
        text = stream.read()
    start = text.index(f"cell ({DRIVER})")
    body = text[start:text.index("cell (", start + 10)]
    tables = {name: read_table(body, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    r_kohm, c_ff = wire_rc(rc_path)
    best = None
    for tenth in range(1, 5000):
        length = tenth / 10.0
        load = c_ff * length + END_PIN_FF
        cell = max(lookup(tables["cell_rise"], INPUT_SLEW_PS, load), lookup(tables["cell_fall"], INPUT_SLEW_PS, load))
        edge = max(lookup(tables["rise_transition"], INPUT_SLEW_PS, load),
                   lookup(tables["fall_transition"], INPUT_SLEW_PS, load))
        wire = r_kohm * length * (c_ff * length / 2 + END_PIN_FF)
        far = math.sqrt(edge ** 2 + (math.log(9) * wire) ** 2)
        if far > MAX_TRANSITION_PS or cell + wire > MAX_STAGE_SHARE * period_ps:
            break
        best = {"length_um": length, "delay_ps": round(cell + wire, 1), "transition_ps": round(far, 1)}
    return best, r_kohm, c_ff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty that holds the spare buffer")
    parser.add_argument("--rc", required=True, help="the platform's wire RC script")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--share", type=float, required=True, help="spare cells as a share of the level's cells")
    parser.add_argument("--dense", type=int, required=True, help="groups at the likeliest fixes")
    parser.add_argument("--master", action="append", default=[], metavar="FUNCTION=MASTER",
                        help="a function's cell, for a DEF whose mix is not yet final (a floorplan)")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # CELL MIX
    components = read_components(args.def_path)
    inputs = read_inputs(args.lef)
    cells = [(name, master) for name, master in components if not is_filler(master) and master in inputs]
    mix = Counter(master for _, master in cells)
    hold_mix = Counter(master for name, master in cells if name.startswith("hold"))
    if any("=" not in item for item in args.master):
        sys.exit("spare_plan: --master takes FUNCTION=MASTER")
    chosen = dict(item.split("=", 1) for item in args.master)
    for function, master in chosen.items():
        if function not in [entry[0] for entry in FUNCTIONS]:
            sys.exit(f"spare_plan: no function {function}")
        if master not in inputs:
            sys.exit(f"spare_plan: {master} for {function} is not in the cell LEFs")
    if not cells or not (hold_mix or "hold" in chosen):
        sys.exit("spare_plan: no cells or no hold buffers in the DEF")

    contents = []
    for function, family, tie in FUNCTIONS:
        if function in chosen:
            master = chosen[function]
        elif family is None:
            master = hold_mix.most_common(1)[0][0]
        else:
            pattern = re.compile(rf"^{family}x[\d]+f?{LVT}$")
            choices = [m for m in inputs if pattern.match(m) and not BARRED.search(m)]
            if not choices:
                sys.exit(f"spare_plan: no allowed LVT cell for {function}")
            used = [m for m in choices if mix[m]]
            master = max(used, key=lambda m: mix[m]) if used else min(choices, key=lambda m: int(re.search(r"x(\d+)", m).group(1)))
        pins = [pin for pin in inputs[master] if pin != "CLK"]
        contents.append({"cell": function, "master": master, "tie": {pin: tie for pin in pins}, "used": mix[master]})
    fanout = Counter(tie for entry in contents for tie in entry["tie"].values())
    if max(fanout.values()) > MAX_TIE_FANOUT:
        sys.exit(f"spare_plan: tie fanout {dict(fanout)} over {MAX_TIE_FANOUT}")
    group_size = len(contents) + len(TIES)

    # COUNT AND PITCH
    count = round(args.share * len(cells) / group_size)
    if count <= args.dense:
        sys.exit("spare_plan: fewer groups than dense groups")
    wire, r_kohm, c_ff = reach(args.liberty, args.rc, args.period_ns * 1000)
    if wire is None:
        sys.exit("spare_plan: the spare buffer reaches no wire at all")
    # A fix runs from its driver to a group and from the group to its load. On a square grid the farthest point
    # lies one pitch (Manhattan) from a group, so a pitch of half the reach keeps both wires within it.
    pitch_max = wire["length_um"] / 2

    summary = {"cells": len(cells), "group_size": group_size, "groups": count, "dense_groups": args.dense,
               "spare_cells": count * group_size, "share_pct": round(100.0 * count * group_size / len(cells), 2),
               "reach": wire, "pitch_max_um": pitch_max, "wire_r_kohm_per_um": r_kohm, "wire_c_ff_per_um": c_ff,
               "tie_fanout": dict(fanout), "contents": contents}
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")

    lines = [f"set spare_groups {count}", f"set spare_dense_groups {args.dense}",
             f"set spare_pitch_max {pitch_max}", f"set spare_reach {wire['length_um']}", "set spare_contents {"]
    for entry in contents:
        ties = " ".join(f"{pin} {tie}" for pin, tie in entry["tie"].items())
        lines.append(f"  {{{entry['cell']} {entry['master']} {{{ties}}}}}")
    lines.append("}")
    lines.append("set spare_ties {" + " ".join(f"{{{cell} {master}}}" for cell, master in TIES) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"spare plan: {len(cells)} cells, {count} groups of {group_size} ({summary['share_pct']}%), "
          f"reach {wire['length_um']} um ({wire['delay_ps']} ps, {wire['transition_ps']} ps), pitch at most {pitch_max} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
