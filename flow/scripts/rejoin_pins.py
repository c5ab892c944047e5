#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def connection(text, instance, pin):
    """Start and end of the expression that the instance's pin is connected to."""
    head = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not head:
        sys.exit(f"rejoin_pins: no instance {instance}")
    start = text.find(f".{pin}(", head.end())
    close = text.find(");", head.end())
    if start < 0 or start > close:
        sys.exit(f"rejoin_pins: {instance} has no connection of {pin}")
    depth = 0
    for end in range(start + len(pin) + 1, len(text)):
        if text[end] == "(":
            depth += 1
        elif text[end] == ")":
            depth -= 1
            if depth == 0:
                return start + len(pin) + 2, end
    sys.exit(f"rejoin_pins: the connection of {instance}.{pin} is not closed")


def main():
    parser = argparse.ArgumentParser(
        description="Copies a structural netlist with instance pins joined to what another instance's pin or a "
                    "port carries, as INSTANCE.PIN=INSTANCE.PIN or INSTANCE.PIN=PORT.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--join", action="append", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    for join in args.join:
        target, source = join.split("=")
        instance, pin = target.split(".")
        if "." in source:
            start, end = connection(text, *source.split("."))
            expression = text[start:end]
        else:
            expression = source
        start, end = connection(text, instance, pin)
        text = text[:start] + expression + text[end:]
    args.output.write_text(text)
    print(f"rejoin_pins: {len(args.join)} pins joined in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
