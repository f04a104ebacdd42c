#!/usr/bin/env python3
"""Read every list of a table of bad patch lists with the checks' reader, which must refuse each format fault for the reason given and read the rest."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import patch_list


def setting(path, name):
    block = os.path.join(os.path.dirname(path), "blocks", os.environ.get("FLOW_BLOCK", "vitebsk_csm"), "settings.tcl")
    text = open(path).read() + (open(block).read() if os.path.exists(block) else "")
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        sys.exit(f"patch_list_refusals.py: {path} sets no {name}")
    return match.group(1).strip("{}").split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="flow settings (flow/settings.tcl)")
    parser.add_argument("table", help="lines of kind (reader or layout), list and expected reason, split by tabs")
    args = parser.parse_args()
    prefix = setting(args.settings, "spare_prefix")[0]
    islands = setting(args.settings, "spare_islands")

    failures = 0
    counts = {"reader": 0, "layout": 0}
    for line in open(args.table).read().splitlines():
        kind, path, expected = line.split("\t")
        name = os.path.basename(path)
        counts[kind] += 1
        try:
            patch_list.read(path, prefix, islands)
        except patch_list.PatchListError as error:
            if kind == "reader" and expected in str(error):
                print(f"refused as expected: {name}: {error}")
            else:
                print(f"WRONG REASON: {name}: {error}, expected {expected if kind == 'reader' else 'no refusal'}")
                failures += 1
            continue
        if kind == "reader":
            print(f"NOT REFUSED: {name}, expected {expected}")
            failures += 1
        else:
            print(f"read, for the layout to refuse: {name}")
    if not counts["reader"]:
        print("PATCH LIST READER FAIL: the table holds no list for the reader")
        return 1
    if failures:
        print(f"PATCH LIST READER FAIL: {failures} lists not handled as expected")
        return 1
    print(f"PATCH LIST READER PASS: {counts['reader']} lists refused as expected, {counts['layout']} read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
