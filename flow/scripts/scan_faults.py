#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_scan import SPARE, TOKEN, bit_name


def read_instances(text, top):
    """Cell instances of the top module with their masters, pin connection spans and closing parentheses."""
    module = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b.*?^\s*endmodule\b", text, flags=re.S | re.M)
    if not module:
        sys.exit(f"scan_faults: no module {top} in the netlist")
    instances = {}
    for statement in re.finditer(r"[^;]*;", text[module.start():module.end()]):
        offset = module.start() + statement.start()
        tokens = list(TOKEN.finditer(statement.group(0)))
        if len(tokens) < 3 or tokens[2].group(0) != "(" or tokens[0].group(0) in ("module", "assign"):
            continue
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position].group(0) == ".":
            pin = bit_name(tokens[position + 1].group(0))
            depth = 0
            end = position + 3
            while True:
                token = tokens[end].group(0)
                if token in ("(", "{"):
                    depth += 1
                elif token in (")", "}"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = (offset + tokens[position + 2].end(), offset + tokens[end].start())
            position = end + 1
            if position < len(tokens) and tokens[position].group(0) == ",":
                position += 1
        closing = offset + [token for token in tokens if token.group(0) == ")"][-1].start()
        instances[bit_name(tokens[1].group(0))] = {"master": bit_name(tokens[0].group(0)), "pins": pins,
                                                   "closing": closing}
    return module, instances


def net(text, instance, pin):
    start, end = instance["pins"].get(pin, (0, 0))
    return bit_name(text[start:end])


def output_pin(instances, instance):
    """The flop's output pin, from its own connections or else from other flops of its master."""
    for pin in ("QN", "Q"):
        if pin in instance["pins"]:
            return pin
    seen = {pin for other in instances.values() if other["master"] == instance["master"]
            for pin in other["pins"] if pin in ("QN", "Q")}
    if len(seen) != 1:
        sys.exit(f"scan_faults: no output pin known for {instance['master']}")
    return seen.pop()


def connection(text, instance, pin):
    start, end = instance["pins"][pin]
    return text[start:end].strip()


def write(path, text, edits, reason):
    """Applies (start, end, replacement) edits and writes the bad copy and the reason line that the check must print."""
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    (path.parent / "reason.txt").write_text(reason + "\n")
    print(f"{path} must fail with: {reason}")


def main():
    parser = argparse.ArgumentParser(description="Writes two bad copies of a level's netlist for the scan check.")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for the copies")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"scan_faults: the netlist {args.netlist} is missing")
    text = args.netlist.read_text()
    module, instances = read_instances(text, args.top)

    # FLOP OFF ITS CHAIN
    # The first released flop whose output goes straight to the next flop's SI. The next flop takes this one's SI
    # source, and this one's SI is tied low, so no other chain net gains a load.
    readers = {}
    for name, instance in instances.items():
        if "SI" in instance["pins"]:
            readers.setdefault(net(text, instance, "SI"), []).append(name)
    skipped = None
    for name, instance in instances.items():
        if "SI" not in instance["pins"] or SPARE.fullmatch(name) or not net(text, instance, "SI"):
            continue
        following = readers.get(net(text, instance, output_pin(instances, instance)), [])
        if len(following) == 1 and following[0] != name:
            skipped = name
            break
    if skipped is None:
        sys.exit("scan_faults: no scan flop drives the next one's SI directly")
    instance = instances[skipped]
    following = instances[readers[net(text, instance, output_pin(instances, instance))][0]]
    write(args.out / "skip" / args.netlist.name, text,
          [(*following["pins"]["SI"], connection(text, instance, "SI")),
           (*instance["pins"]["SI"], "1'b0")],
          f"FAIL: {args.top} flop {skipped} ({instance['master']}) is on no chain")

    # SPARE FLOP WITH A LOAD
    # The first spare flop's output takes the place of a tie net on an input of another spare cell of its group.
    spare = None
    for name, instance in instances.items():
        match = SPARE.fullmatch(name)
        if match and "SI" in instance["pins"]:
            spare = name
            group = match.group(1)
            break
    if spare is None:
        sys.exit("scan_faults: the netlist has no spare flop")
    ties = {f"spare_{group}_tie_low", f"spare_{group}_tie_high"}
    target = None
    for name, instance in instances.items():
        match = SPARE.fullmatch(name)
        if not match or match.group(1) != group or name == spare or instance["master"].startswith("TIE"):
            continue
        tied = [pin for pin in sorted(instance["pins"]) if net(text, instance, pin) in ties]
        if tied:
            target = (name, tied[0])
            break
    if target is None:
        sys.exit(f"scan_faults: no spare cell of group {group} has an input on a tie net")
    flop = instances[spare]
    output = output_pin(instances, flop)
    edits = []
    wire = connection(text, flop, output) if net(text, flop, output) else None
    if not wire:
        wire = f"{spare}_load"
        header = re.search(r"\)\s*;", text[module.start():]).end() + module.start()
        edits.append((header, header, f"\n wire {wire};"))
        if output in flop["pins"]:
            edits.append((*flop["pins"][output], wire))
        else:
            edits.append((flop["closing"], flop["closing"], f",\n    .{output}({wire})"))
    edits.append((*instances[target[0]]["pins"][target[1]], wire))
    write(args.out / "load" / args.netlist.name, text, edits,
          f"FAIL: {args.top} flop {spare} ({flop['master']}) is on no chain and is no unused spare: "
          f"{output} drives {target[0]} {target[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
