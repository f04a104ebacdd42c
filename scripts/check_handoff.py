#!/usr/bin/env python3
"""Check that every hand-off view is present, that the Gray-bus and clock-tree reports are clean and that
every port keeps its budget in the timing reports."""

import argparse
import re
import sys
from pathlib import Path

from check_port_timing import check_reports

# EXPECTED ROWS
GRAY_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
GRAY_BUSES = 8
JUDGED_CLOCKS = ("core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk")
NUMBER = r"-?\d+\.\d+"


# REPORTS
# A report must name the routed layout of this build and extracted parasitics, so that a report of
# another layout or of a placement estimate fails too.
def read_report(path, title, layout, problems):
    if not path.is_file() or path.stat().st_size == 0:
        problems.append(f"{path.name}: missing or empty")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0] != title:
        problems.append(f"{path.name}: does not start with '{title}'")
        return None
    header = dict(line.split(": ", 1) for line in lines[1:3] if ": " in line)
    if header.get("Layout") != layout:
        problems.append(f"{path.name}: made from {header.get('Layout', 'no layout')}, not from {layout}")
    if not header.get("Parasitics", "").startswith("extracted from"):
        problems.append(f"{path.name}: parasitics are not extracted from routed wires")
    if "" not in lines:
        problems.append(f"{path.name}: no table")
        return None
    return lines[lines.index("") + 1:]


def check_faults(name, line, problems):
    if line == "":
        return True
    if line.startswith(("FAULT: ", "MISSED: ")):
        problems.append(f"{name}: {line}")
        return True
    return False


def check_gray(path, layout, problems):
    body = read_report(path, "Gray pointer buses", layout, problems)
    if body is None:
        return
    row = re.compile(rf"^(u_lane[0-3]_rx\.(?:write|read)_pointer_q)\s+(\S+)\s+(?:{NUMBER}\s+){{4}}{NUMBER}\s+{NUMBER}\s+(met|MISSED)$")
    met = set()
    for line in body[1:]:
        found = row.match(line)
        if found:
            bus, corner, result = found.groups()
            if result == "met":
                met.add((bus, corner))
        elif not check_faults(path.name, line, problems):
            problems.append(f"{path.name}: unparsed line: {line}")
    for corner in GRAY_CORNERS:
        count = sum(1 for bus, at in met if at == corner)
        if count != GRAY_BUSES:
            problems.append(f"{path.name}: {count} of {GRAY_BUSES} buses met at {corner}")


def check_clocks(path, layout, problems):
    body = read_report(path, "Clock trees", layout, problems)
    if body is None:
        return
    row = re.compile(rf"^(func|shift)\s+(\S+)\s+(\S+)\s+\d+\s+\d+\s+(?:{NUMBER}\s+){{4}}(?:\d\.\d / \d\.\d|-)\s+(met|MISSED|reported)$")
    note = re.compile(r"^\s+earliest \S+, latest \S+$")
    spares = re.compile(r"^(func|shift): \d+ spare register clock pins tied low, on no clock$")
    used = re.compile(r"^(func|shift): (\d+) of (\d+) listed spare flops clocked$")
    gated = re.compile(r"^(func|shift): \S+ has \d+ sinks, \d+ of them behind \d+ clock gates$")
    room = re.compile(rf"^\s+room to the skew limit {NUMBER} ns$")
    sram_head = re.compile(rf"^\s+SRAM clock pins against the registers' median late arrival {NUMBER} ns:$")
    sram_pin = re.compile(rf"^\s+u_store[0-3]\.u_bank[0-2]\.u_macro/clk[01]\s+{NUMBER}\s+[+-]\d+\.\d+$")
    # An open goal stands on the pending list with its reason, which the report prints beside it.
    goal = re.compile(r"^GOAL (met|MISSED|OPEN): ")
    listings = (
        re.compile(r"^Gate taps of core_clk in \S+(: none|, late arrivals in ns\. .*)$"),
        re.compile(r"^tap\s+master\s+source net\s+output\s+gates\s+registers\s+latency$"),
        re.compile(rf"^core_gate_tap\d+\s+\S+\s+\S+\s+{NUMBER}\s+\d+\s+\d+\s+(?:{NUMBER}|-)$"),
        re.compile(r"^Clock paths in \S+: .*$"),
        re.compile(r"^(core_clk|lane[0-3]_clk|hclk) (earliest|latest) \S+$"),
        re.compile(rf"^\s+(mux|tree|tap|trim|branch|gate|subtree|scan|leaf|wire)\s+\S+\s+{NUMBER}\s+{NUMBER}\s+\S+$"),
        re.compile(r"^\s+by kind: .*$"),
        re.compile(rf"^Listed spare flop \S+: \S+ late arrival {NUMBER} ns in \S+, {NUMBER} ns after the earliest sink's early arrival, "
                   r"clock from (nothing|\S+ \(\S+\))$"),
    )
    # A report made with a patch list counts the listed flops on a clock in each mode.
    head = path.read_text().splitlines()
    listed = any(line.startswith("Patch list: ") for line in head[:head.index("")])
    counted_modes = set()
    met = set()
    goals = 0
    for line in body[1:]:
        found = row.match(line)
        counted = used.match(line)
        judged = goal.match(line)
        if judged:
            goals += 1
            if judged.group(1) == "MISSED":
                problems.append(f"{path.name}: {line}")
        elif found:
            mode, clock, corner, result = found.groups()
            if result == "met" and corner == "ss_100C_1v60":
                met.add(clock)
        elif counted:
            counted_modes.add(counted.group(1))
            if not listed:
                problems.append(f"{path.name}: {line}, but the report names no patch list")
            elif counted.group(2) != counted.group(3):
                problems.append(f"{path.name}: {line}")
        elif not any(pattern.match(line) for pattern in (note, spares, gated, room, sram_head, sram_pin, *listings)) \
                and not check_faults(path.name, line, problems):
            problems.append(f"{path.name}: unparsed line: {line}")
    for mode in ("func", "shift"):
        if listed and mode not in counted_modes:
            problems.append(f"{path.name}: names a patch list, but no line counts the listed spare flops of mode {mode}")
    for clock in JUDGED_CLOCKS:
        if clock not in met:
            problems.append(f"{path.name}: {clock} is not met at ss_100C_1v60")
    if goals == 0:
        problems.append(f"{path.name}: no goal is judged")


# FOLDER
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--layout", required=True, help="the routed DEF that both reports must name")
    parser.add_argument("--views", nargs="*", default=[], help="files that must be in the folder and not empty")
    parser.add_argument("--gray", type=Path, help="Gray-bus report, by default gray_bus.rpt in the folder")
    parser.add_argument("--clocks", type=Path, help="clock-tree report, by default clock_tree.rpt in the folder")
    parser.add_argument("--timing", nargs="*", default=[], help="port timing reports in the folder, each judged against the budgets")
    args = parser.parse_args()

    problems = []
    for view in args.views:
        path = args.folder / view
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"hand-off view {view} is missing or empty")
    check_gray(args.gray or args.folder / "gray_bus.rpt", args.layout, problems)
    check_clocks(args.clocks or args.folder / "clock_tree.rpt", args.layout, problems)
    timing = []
    judged = check_reports([args.folder / name for name in args.timing], timing)
    problems.extend(f"port timing: {problem}" for problem in timing)

    for problem in problems:
        print(f"HAND-OFF FAULT: {problem}")
    if problems:
        print(f"Hand-off: {len(problems)} faults")
        return 1
    print(f"Hand-off: {len(args.views)} views present, Gray buses and clock trees met, port budgets met in {judged} timing reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
