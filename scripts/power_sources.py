#!/usr/bin/env python3
"""Write sign-off's supply feed points at both ends of every met5 strap of a DEF."""

import re
import sys

MARKER = "# POWER SOURCES"
NETS = ("VDD", "VSS")


def strap_ends(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.M | re.S)
    if not units or not section:
        raise ValueError("no UNITS or SPECIALNETS section")
    scale = float(units.group(1))
    ends = {net: [] for net in NETS}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in NETS:
            continue
        for x0, y0, x1, y1 in re.findall(
                r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", entry):
            if y1 != "*" and y1 != y0:
                raise ValueError(f"met5 strap of {name.group(1)} at x {x0} is not horizontal")
            y = int(y0) / scale
            ends[name.group(1)] += [(int(x0) / scale, y), (int(x1) / scale, y)]
    return ends


def main():
    if len(sys.argv) != 3:
        print("usage: power_sources.py DEF TOML")
        return 2
    def_file, toml_file = sys.argv[1:]
    try:
        ends = strap_ends(open(def_file).read())
        lines = open(toml_file).read().splitlines()
    except (OSError, ValueError) as error:
        print(f"power_sources: {error}")
        return 1
    for net in NETS:
        if not ends[net]:
            print(f"power_sources: {def_file} has no met5 strap on {net}")
            return 1
    if MARKER not in lines:
        print(f"power_sources: {toml_file} has no line '{MARKER}'")
        return 1

    # Everything after the marker is replaced.
    kept = lines[:lines.index(MARKER)]
    block = [MARKER,
             f"# Made by scripts/power_sources.py from {def_file}. The chip's grid meets the block",
             "# only at the die edge, so each supply is fed at both ends of every met5 strap.",
             "[power]"]
    for net in NETS:
        points = ", ".join(f'["met5", {x:.3f}, {y:.3f}]' for x, y in sorted(ends[net], key=lambda p: (p[1], p[0])))
        block.append(f"sources.{net} = [{points}]")
    with open(toml_file, "w") as out:
        out.write("\n".join(kept + block) + "\n")
    print("power_sources: " + ", ".join(f"{len(ends[net])} points on {net}" for net in NETS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
