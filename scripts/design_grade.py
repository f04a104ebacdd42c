#!/usr/bin/env python3
"""Write the 100 MHz grade's design description from design.json.

design_100.json is made by this script and committed with it. It is design.json with core_clk at
10.0 ns (period and target), and with bench runs that read the grade's own cases from
tests/cases/grade100 with +period_ns=10.0; everything else is the same. With --check it writes
nothing and fails when the committed file differs from what it would write.

    python3 scripts/design_grade.py [--check] [design.json] [design_100.json]
"""

import json
import sys

CLOCK = "core_clk"
PERIOD_NS = 10.0
CASES = "tests/cases"
GRADE_CASES = "tests/cases/grade100"


def grade(design):
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"design.json names {CLOCK} {len(clocks)} times, not once")
    if design["clocks"][0]["port"] != CLOCK:
        raise ValueError(f"{CLOCK} is not the first clock, whose period the bench is given")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    runs = design["bench"]["plusargs"]
    if not runs:
        raise ValueError("design.json has no bench runs")
    for index, run in enumerate(runs):
        if "+period_ns=" in run or "+case_dir=" in run:
            raise ValueError(f"bench run '{run}' already sets the period or the case folder")
        runs[index] = f"{run} +case_dir={GRADE_CASES} +period_ns={PERIOD_NS}"
    data = design["bench"]["data"]
    for index, path in enumerate(data):
        folder, _, name = path.rpartition("/")
        if folder != CASES or not name.endswith(".hex"):
            raise ValueError(f"bench data '{path}' is not a case file in {CASES}")
        data[index] = f"{GRADE_CASES}/{name}"
    return design


def main(argv):
    check = "--check" in argv
    paths = [arg for arg in argv if arg != "--check"]
    source = paths[0] if len(paths) > 0 else "design.json"
    target = paths[1] if len(paths) > 1 else "design_100.json"
    with open(source) as handle:
        text = json.dumps(grade(json.load(handle)), indent=2) + "\n"
    if check:
        try:
            with open(target) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"design grade: FAIL, {target} is not readable ({error})")
            return 1
        if committed != text:
            print(f"design grade: FAIL, {target} differs from what scripts/design_grade.py makes of {source}")
            return 1
        print(f"design grade: PASS, {target} is {source} at {PERIOD_NS} ns")
        return 0
    with open(target, "w") as handle:
        handle.write(text)
    print(f"design grade: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
