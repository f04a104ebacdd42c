#!/usr/bin/env python3
"""SRAM address pin slew and driver distance of a final timing report, at each corner."""

import argparse
import re
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
PINS = re.compile(r"^SRAM address and mask pins: worst slew ([\d.]+) ns at (\S+), "
                  r"drivers ([\d.]+) to ([\d.]+) um from their pins, (\d+) over ([\d.]+) um$")
LIMITS = re.compile(r"^Limits: (\d+) pins over their slew, capacitance or fanout limit, "
                    r"(\d+) SRAM address and mask pins over ([\d.]+) ns$")


class Failure(Exception):
    pass


# REPORT
def sections(path):
    found = {}
    corner = None
    for line in open(path):
        line = line.rstrip("\n")
        match = re.match(r"^CORNER (\S+)", line)
        if match:
            corner = match.group(1)
            found.setdefault(corner, [])
        elif corner and (line.startswith("SRAM address") or line.startswith("Limits:")):
            found[corner].append(line)
    return found


def judge(path):
    found = sections(path)
    faults = []
    rows = []
    for corner in CORNERS:
        lines = found.get(corner)
        if lines is None:
            raise Failure(f"{path}: no section for corner {corner}")
        pins = [PINS.match(line) for line in lines if line.startswith("SRAM address")]
        limits = [LIMITS.match(line) for line in lines if line.startswith("Limits:")]
        if len(pins) != 1 or len(limits) != 1 or not pins[0] or not limits[0]:
            raise Failure(f"{path}: corner {corner} needs one SRAM pin line and one limit line in the expected form")
        slew, pin, near, far, far_count, goal = pins[0].groups()
        over, sram_over, limit = limits[0].group(1), limits[0].group(2), limits[0].group(3)
        rows.append(f"{corner:14s} worst {slew} ns at {pin} (held to {limit} ns), drivers {near} to {far} um")
        if int(sram_over):
            faults.append(f"{corner}: {sram_over} SRAM address pins over {limit} ns, worst {slew} ns at {pin}")
        if int(far_count):
            faults.append(f"{corner}: {far_count} SRAM pin drivers more than {goal} um from their pins")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        rows, faults = judge(args.report)
    except (Failure, OSError) as error:
        print(f"FAULT: {error}")
        return 1
    print("SRAM address pins")
    for row in rows:
        print(row)
    for fault in faults:
        print(f"MISSED: {fault}")
    print("result: " + ("missed" if faults else "met"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
