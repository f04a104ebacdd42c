#!/usr/bin/env python3
"""Copy the SRAM's LEF for the flow, with a gate area on every input pin for the antenna rules."""

import re
import sys

GATE_AREA = "0.06"


def main():
    if len(sys.argv) != 3:
        print("usage: sram_lef.py KIT_LEF OUTPUT")
        return 2
    source, target = sys.argv[1:]
    try:
        lines = open(source).read().splitlines(keepends=True)
    except OSError as error:
        print(f"sram_lef: {error}")
        return 2

    # The kit's view states no antenna values, so the router would not protect the macro's gates.
    kept = []
    inputs = 0
    for line in lines:
        if re.match(r"\s*ANTENNA", line):
            print(f"sram_lef: {source} already has antenna values")
            return 1
        kept.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            kept.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            inputs += 1
    if inputs == 0:
        print(f"sram_lef: no input pin in {source}")
        return 1

    with open(target, "w") as out:
        out.write(f"# Made by scripts/sram_lef.py from {source}\n")
        out.writelines(kept)
    print(f"sram_lef: gate area {GATE_AREA} um2 on {inputs} input pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
