#!/usr/bin/env python3
"""Check that every interface of the hand-off timing reports keeps its port budget."""

import argparse
import re
import sys
from pathlib import Path

# EXPECTED ROWS
GRADE_PERIODS = {"10.0": "100 MHz", "11.574": "86.4 MHz"}
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "hclk")
INTERFACES = ("lane 0 inputs", "lane 1 inputs", "lane 2 inputs", "lane 3 inputs", "merged outputs", "out_ready",
              "AHB inputs", "hresetn", "AHB outputs", "rst_n")
# rst_n is asserted asynchronously and released through the reset synchronizers, so only its
# recovery is timed, and its hold column must read "none".
UNTIMED_HOLD = ("rst_n",)
NUMBER = r"-?\d+\.\d+"


# ONE REPORT
def check_report(path, problems):
    name = path.name
    if not path.is_file() or path.stat().st_size == 0:
        problems.append(f"{name}: missing or empty")
        return None
    lines = path.read_text().splitlines()
    if len(lines) < 4:
        problems.append(f"{name}: too short for a hand-off timing report")
        return None
    title = re.match(rf"^Hand-off timing at (\S+), core_clk at ({NUMBER}) ns$", lines[0])
    if not title or title.group(1) not in CORNERS or title.group(2) not in GRADE_PERIODS:
        problems.append(f"{name}: does not start with 'Hand-off timing at CORNER, core_clk at PERIOD ns' of a known corner and grade")
        return None
    corner, period = title.groups()
    # The typical corner takes the hand-off's own extraction, the others the final report's.
    if lines[1] not in (f"Parasitics: final_{corner}.spef", f"Parasitics: vitebsk_csm_{corner}.spef") \
            or not lines[2].startswith("Constraints: constraints/func.sdc, functional mode."):
        problems.append(f"{name}: not timed on an extraction of {corner} with the functional constraints")

    clock_row = re.compile(rf"^(\S+)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
    port_row = re.compile(rf"^(.{{16}}) +({NUMBER}|none)  (.+?) +({NUMBER}|none)  (.+)$")
    clocks = []
    rows = {}
    for line in lines[3:]:
        if line == "" or line.startswith(("clock ", "interface ")):
            continue
        found_clock = clock_row.match(line)
        found_port = port_row.match(line)
        if found_clock and found_clock.group(1) in CLOCKS:
            clocks.append(found_clock.group(1))
        elif found_port and found_port.group(1).rstrip() in INTERFACES:
            interface = found_port.group(1).rstrip()
            if interface in rows:
                problems.append(f"{name}: two rows for {interface}")
            rows[interface] = found_port.groups()[1:]
        else:
            problems.append(f"{name}: unparsed line: {line}")
    if sorted(clocks) != sorted(CLOCKS):
        problems.append(f"{name}: clock rows {' '.join(clocks) or 'none'}, not {' '.join(CLOCKS)}")

    # BUDGETS
    for interface in INTERFACES:
        if interface not in rows:
            problems.append(f"{name}: no row for {interface}")
            continue
        setup, setup_path, hold, hold_path = rows[interface]
        for check, slack, worst in (("setup", setup, setup_path), ("hold", hold, hold_path)):
            if slack == "none":
                if check == "hold" and interface in UNTIMED_HOLD:
                    continue
                problems.append(f"{name}: {interface} has no timed {check} path")
            elif float(slack) < 0.0:
                problems.append(f"{name}: {interface} misses its budget, {check} slack {slack} ns at {corner}, "
                                f"{GRADE_PERIODS[period]}: {worst}")
        if interface in UNTIMED_HOLD and hold != "none":
            problems.append(f"{name}: {interface} has a timed hold path, which its budget does not give")
    return corner, period


def check_reports(paths, problems):
    judged = 0
    for path in paths:
        if check_report(path, problems) is not None:
            judged += 1
    return judged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path, help="hand-off timing reports, timing_CORNER_GRADE.rpt")
    args = parser.parse_args()

    problems = []
    judged = check_reports(args.reports, problems)
    for problem in problems:
        print(f"PORT FAULT: {problem}")
    if problems:
        print(f"Port timing: {len(problems)} faults in {len(args.reports)} reports")
        return 1
    print(f"Port timing: {len(INTERFACES)} interfaces within their budgets in each of {judged} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
