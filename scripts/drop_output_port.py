#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top module turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_output_port.py NETLIST PORT OUTPUT")
        return 2
    source, port, target = sys.argv[1:]
    try:
        text = open(source).read()
    except OSError as error:
        print(f"drop_output_port: {error}")
        return 2

    # The port leaves the module's port list, and its declaration becomes a wire of the same width.
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        print(f"drop_output_port: no module header in {source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        print(f"drop_output_port: {port} is not in the port list of {source}")
        return 1
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    if count != 1:
        print(f"drop_output_port: found {count} output declarations of {port}")
        return 1

    with open(target, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
