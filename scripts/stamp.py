#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs.

The stamp is rewritten only when a digest changes, so make redoes the stage
behind it only then.
"""
import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="settings that count as inputs, such as a command line")
    args = parser.parse_args()

    lines = [f"text {hashlib.sha256(text.encode()).hexdigest()} {text}" for text in args.text]
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"file {digest(path)} {path}")
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
