#!/usr/bin/env python3
"""Sort the hold cells of a layout into kinds by the paths of each mode that need them."""

import argparse
import re
import sys

COLUMNS = ["cell", "master", "mode", "slack_ns", "cell_delay_ns", "startpoint", "endpoint"]
MODES = ("func", "shift")
FIELDS = ("slack_ns", "cell_delay_ns", "without_ns", "startpoint", "endpoint")
SRAM_INPUT = re.compile(r"\.u_macro/(addr|din|csb|web|wmask)\d*(\[\d+\])?$")
sram_cells = {}


def fail(message):
    sys.exit(f"hold_kinds: {message}")


# The worst path of each cell is the one with the least slack left once the cell's delay is taken off.
def read_paths(path, mode):
    masters = {}
    worst = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[2] != mode or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            cell, master, _, slack, delay, start, end = fields
            masters[cell] = master
            if slack == "-" and delay == "-":
                continue
            try:
                slack, delay = float(slack), float(delay)
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            without = slack - delay
            if SRAM_INPUT.search(end):
                sram_cells.setdefault(cell, set()).add(mode)
            if cell not in worst or without < worst[cell][2]:
                worst[cell] = (slack, delay, without, start, end)
    if not masters:
        fail(f"{path} lists no hold cell")
    return masters, worst


def read_margin(settings):
    with open(settings) as lines:
        for line in lines:
            found = re.match(r"\s*set\s+hold_margin\s+(\S+)", line)
            if found:
                return float(found.group(1))
    fail(f"{settings} sets no hold_margin")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("func_paths")
    parser.add_argument("shift_paths")
    parser.add_argument("kinds", help="TSV to write, one line a hold cell")
    parser.add_argument("--margin", type=float, help="hold margin in ns, by default the flow's hold_margin")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings that give hold_margin")
    args = parser.parse_args()

    margin = args.margin if args.margin is not None else read_margin(args.settings)
    masters, func = read_paths(args.func_paths, "func")
    shift_masters, shift = read_paths(args.shift_paths, "shift")
    if masters != shift_masters:
        fail(f"{args.func_paths} and {args.shift_paths} list other hold cells")

    # KINDS
    # A path needs the cell when its slack less the cell's delay is under the margin.
    counts = dict.fromkeys(("func", "shift", "margin", "untimed"), 0)
    header = ["cell", "kind", "master", "needed_at_0"] + [f"{mode}_{field}" for mode in MODES for field in FIELDS]
    with open(args.kinds, "w") as out:
        out.write("\t".join(header) + "\n")
        for cell in sorted(masters, key=lambda name: int(re.sub(r"\D", "", name))):
            worst = {"func": func.get(cell), "shift": shift.get(cell)}
            if worst["func"] and worst["func"][2] < margin:
                kind = "func"
            elif worst["shift"] and worst["shift"][2] < margin:
                kind = "shift"
            elif worst["func"] or worst["shift"]:
                kind = "margin"
            else:
                kind = "untimed"
            counts[kind] += 1
            needed = any(row and row[2] < 0 for row in worst.values())
            fields = [cell, kind, masters[cell].removeprefix("sky130_fd_sc_hd__"), "yes" if needed else "no"]
            for mode in MODES:
                row = worst[mode]
                fields += [f"{row[0]:.6f}", f"{row[1]:.6f}", f"{row[2]:.6f}", row[3], row[4]] if row else [""] * len(FIELDS)
            out.write("\t".join(fields) + "\n")
    print(f"Hold kinds: {len(masters)} hold cells at a margin of {margin} ns: "
          + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    # Cells with a timed path into an SRAM input, by the modes of those paths
    by_modes = {}
    for modes in sram_cells.values():
        key = " and ".join(sorted(modes))
        by_modes[key] = by_modes.get(key, 0) + 1
    print(f"Hold kinds: {len(sram_cells)} hold cells on paths into SRAM inputs"
          + "".join(f", {count} in {key}" for key, count in sorted(by_modes.items())))


if __name__ == "__main__":
    main()
