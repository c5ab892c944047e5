#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Writes the SHA-256 of each input to STAMP, and leaves STAMP untouched while they are the same, "
                    "so that make reruns a stage when the content of its inputs changes, not their dates.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if path.is_dir():
            files = sorted(item for item in path.rglob("*") if item.is_file())
        else:
            files = [path]
        for item in files:
            if not item.exists():
                sys.exit(f"stamp: {item} is missing")
            lines.append(f"{digest(item)}  {item}")
    lines += [f"{hashlib.sha256(value.encode()).hexdigest()}  value {value}" for value in args.value]
    text = "\n".join(lines) + "\n"

    old = args.stamp.read_text() if args.stamp.exists() else ""
    if text == old:
        return 0
    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp} changed in {len(changed)} inputs: " + ", ".join(line.split("  ", 1)[1] for line in changed[:6]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
