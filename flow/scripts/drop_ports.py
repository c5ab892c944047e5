#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copies a flat structural netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    names = [name.strip() for name in header[1].split(",")]

    body = text[body_start:body_end]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output")

    new_header = f"module {args.top} (" + ",\n    ".join(names) + ");"
    args.output.write_text(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
