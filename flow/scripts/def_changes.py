#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

NET_SECTIONS = ("NETS", "SPECIALNETS")
ITEM_SECTIONS = ("COMPONENTS", "PINS") + NET_SECTIONS
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_lef_layers(paths):
    """Routing and cut layers in stack order, and each LEF via's layers."""
    layers = []
    kinds = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                elif words[0] == "TYPE" and layer is not None:
                    kind = words[1].rstrip(";")
                    if kind in ("ROUTING", "CUT") and layer not in kinds:
                        layers.append(layer)
                        kinds[layer] = kind
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif words[0] == "LAYER" and via is not None:
                    vias[via].append(words[1].rstrip(";"))
                elif words[0] == "END" and via is not None and len(words) == 2 and words[1] == via:
                    via = None
    return layers, kinds, vias


def read_def(path):
    """Header statements, whole-text sections, and the items of the item sections by name."""
    header = []
    sections = {}
    items = {name: {} for name in ITEM_SECTIONS}
    with open(path) as stream:
        section = None
        body = []
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None:
                if len(words) >= 2 and words[-1] == ";" and re.fullmatch(r"\d+", words[1]) and words[0].isupper() \
                        and words[0] not in ("ROW", "TRACKS", "GCELLGRID"):
                    section = words[0]
                    body = []
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                else:
                    header.append(" ".join(words))
                continue
            if words[:2] == ["END", section]:
                if section in ITEM_SECTIONS:
                    for statement in " ".join(body).split(";"):
                        words = statement.split(None, 2)
                        if words:
                            if words[0] != "-" or len(words) < 2:
                                sys.exit(f"def_changes: unparsed statement in {section} of {path}: {statement[:80]}")
                            if words[1] in items[section]:
                                sys.exit(f"def_changes: {words[1]} twice in {section} of {path}")
                            items[section][words[1]] = statement.strip()
                else:
                    sections[section] = " ".join(body)
                section = None
                continue
            body.append(" ".join(words))
    if section is not None:
        sys.exit(f"def_changes: {path} ends inside {section}")
    return header, sections, items


def def_vias(text, lef_vias):
    vias = dict(lef_vias)
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        name = tokens[1]
        if "LAYERS" in tokens:
            index = tokens.index("LAYERS")
            vias[name] = tokens[index + 1:index + 4]
        else:
            vias[name] = sorted({tokens[i + 1] for i, token in enumerate(tokens) if token in ("RECT", "POLYGON")})
    return vias


class Shapes:
    """Expands a net's wiring into shapes, each keyed by layer and by its own geometry."""

    def __init__(self, order, kinds, vias):
        self.order = {layer: index for index, layer in enumerate(order)}
        self.kinds = kinds
        self.vias = vias

    def via_metals(self, name):
        metals = [layer for layer in self.vias[name] if self.kinds.get(layer) == "ROUTING"]
        return sorted(metals, key=lambda layer: self.order[layer])

    def point(self, tokens, index, last):
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) < 2:
            raise ValueError("short point")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = values[2] if len(values) > 2 else None
        return (x, y), extension, end + 1

    def expand(self, statement, special):
        """Returns a Counter of (layer, shape) and the text of the attributes that are not wiring."""
        tokens = statement.split()
        shapes = Counter()
        attributes = []
        index = 0
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        layer = None
        width = None
        last = None
        mask = None
        wiring = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+" or token == "NEW":
                keyword = tokens[index + 1]
                if token == "NEW" or keyword in PATH_STARTS:
                    start = index + (1 if token == "NEW" else 2)
                    if keyword == "NOSHIELD":
                        raise ValueError("shield wiring")
                    layer = tokens[start]
                    if layer not in self.kinds:
                        raise ValueError(f"unknown layer {layer}")
                    index = start + 1
                    width = None
                    if special:
                        width = tokens[index]
                        index += 1
                    last = None
                    mask = None
                    wiring = True
                    continue
                if wiring and keyword in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                    if keyword == "MASK":
                        mask = tokens[index + 2]
                    index += 3
                    continue
                if special and keyword in ("RECT", "POLYGON", "VIA"):
                    end = index + 2
                    while end < len(tokens) and tokens[end] not in ("+", "NEW"):
                        end += 1
                    body = tokens[index + 2:end]
                    if keyword == "VIA":
                        for via_layer in self.vias[body[0]]:
                            shapes[(via_layer, ("via", " ".join(body)))] += 1
                    else:
                        shapes[(body[0], (keyword.lower(), " ".join(body[1:])))] += 1
                    index = end
                    wiring = False
                    continue
                wiring = False
                end = index + 2
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                attributes.append(" ".join(tokens[index:end]))
                index = end
                continue
            if not wiring:
                raise ValueError(f"unexpected {token}")
            if token == "(":
                point, extension, index = self.point(tokens, index, last)
                if last is not None:
                    ends = sorted([(last, last_extension), (point, extension)], key=str)
                    shapes[(layer, ("segment", width, mask, str(ends)))] += 1
                last = point
                last_extension = extension
                mask = None
                continue
            if token == "TAPER":
                index += 1
                continue
            if token == "VIRTUAL":
                point, extension, index = self.point(tokens, index + 1, last)
                last = point
                last_extension = None
                continue
            if token == "RECT":
                end = tokens.index(")", index + 1)
                delta = [int(value) for value in tokens[index + 2:end]]
                box = (last[0] + delta[0], last[1] + delta[1], last[0] + delta[2], last[1] + delta[3])
                shapes[(layer, ("rect", mask, box))] += 1
                index = end + 1
                mask = None
                continue
            if token == "MASK":
                mask = tokens[index + 1]
                index += 2
                continue
            if token in self.vias:
                orient = "N"
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                    index += 1
                for via_layer in self.vias[token]:
                    shapes[(via_layer, ("via", token, orient, mask, last))] += 1
                metals = self.via_metals(token)
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if layer == metals[0] else metals[0]
                index += 1
                mask = None
                continue
            raise ValueError(f"unexpected {token}")
        return shapes, attributes


def connections(statement):
    tokens = statement.split()
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the wiring of two DEF files of one design net by net and layer by layer. Fails if a "
                    "net outside the given list, a component, a pin or anything else but wiring changed.")
    parser.add_argument("start", help="DEF of the starting layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the layers and vias")
    parser.add_argument("--nets", nargs="*", default=[], help="nets that may change")
    parser.add_argument("--nets-from", help="record whose 'route' and 'removed' lines name nets that may change")
    parser.add_argument("--report", help="file for the report, which also goes to standard output")
    args = parser.parse_args()

    allowed = set(args.nets)
    if args.nets_from:
        with open(args.nets_from) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] in ("route", "removed"):
                    allowed.add(words[1])

    order, kinds, lef_vias = read_lef_layers(args.lef)
    if not order:
        sys.exit("def_changes: no routing or cut layer in the LEF")
    start_header, start_sections, start_items = read_def(args.start)
    final_header, final_sections, final_items = read_def(args.final)

    lines = []
    failures = []

    # DESIGN OUTSIDE THE NETS
    if start_header != final_header:
        failures.append("header statements differ (die, rows, tracks or units)")
    for name in sorted(set(start_sections) | set(final_sections)):
        if start_sections.get(name) != final_sections.get(name):
            failures.append(f"section {name} differs")
    for section in ("COMPONENTS", "PINS"):
        start, final = start_items[section], final_items[section]
        changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
        lines.append(f"{section.lower()} {len(final)} changed {len(changed)}")
        for name in changed[:20]:
            what = "added" if name not in start else "removed" if name not in final else "differs"
            failures.append(f"{section.lower()[:-1]} {name} {what}")

    # NETS
    layer_start = {layer: Counter() for layer in order}
    layer_final = {layer: Counter() for layer in order}
    changed_nets = {}
    for section in NET_SECTIONS:
        shapes = Shapes(order, kinds, def_vias(start_sections.get("VIAS", ""), lef_vias))
        final_shapes = Shapes(order, kinds, def_vias(final_sections.get("VIAS", ""), lef_vias))
        start, final = start_items[section], final_items[section]
        for name in sorted(set(start) | set(final)):
            try:
                old, old_attributes = shapes.expand(start[name], section == "SPECIALNETS") if name in start \
                    else (Counter(), [])
                new, new_attributes = final_shapes.expand(final[name], section == "SPECIALNETS") if name in final \
                    else (Counter(), [])
            except (ValueError, KeyError, IndexError) as error:
                sys.exit(f"def_changes: wiring of {name} not understood: {error}")
            for shapes_by_layer, found in ((layer_start, old), (layer_final, new)):
                for (layer, shape), count in found.items():
                    if layer not in shapes_by_layer:
                        sys.exit(f"def_changes: {name} has a shape on {layer}, which is no routing or cut layer")
                    shapes_by_layer[layer][shape] += count
            if start.get(name) == final.get(name):
                continue
            what = []
            if name not in start:
                what.append("added")
            elif name not in final:
                what.append("removed")
            else:
                if connections(start[name]) != connections(final[name]):
                    what.append("pins")
                if old_attributes != new_attributes:
                    what.append("attributes")
            if old != new:
                touched = {layer for layer, _ in (old - new) + (new - old)}
                what.append("wiring " + ",".join(sorted(touched, key=order.index)))
            if not what:
                what.append("order of statements")
            changed_nets[name] = what

    for name, what in sorted(changed_nets.items()):
        allowed_text = "allowed" if name in allowed else "NOT ALLOWED"
        lines.append(f"net {name} {' '.join(what)} ({allowed_text})")
        if name not in allowed:
            failures.append(f"net {name} changed")
    lines.append(f"nets_changed {len(changed_nets)}")

    # LAYERS
    changed_layers = []
    for layer in order:
        removed = sum((layer_start[layer] - layer_final[layer]).values())
        added = sum((layer_final[layer] - layer_start[layer]).values())
        total = sum(layer_final[layer].values())
        state = "changed" if removed or added else "unchanged"
        lines.append(f"layer {layer:4} {kinds[layer].lower():7} {state:9} shapes {total:8d} removed {removed:4d} added {added:4d}")
        if removed or added:
            changed_layers.append(layer)
    lines.append("changed_layers " + " ".join(changed_layers))
    lines.append("unchanged_layers " + " ".join(layer for layer in order if layer not in changed_layers))

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("DEF CHANGES " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
