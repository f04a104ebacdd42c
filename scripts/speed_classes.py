#!/usr/bin/env python3
"""Sort the endpoints of scripts/speed_paths.tcl by class of path and give each class's figures.

    python3 scripts/speed_classes.py PATHS.tsv [--under NS] [--rest]

For each class: the endpoints under the bound (0.3 ns by default), and the worst path's slack,
start and end, logic depth, cell and wire delay (as the timer splits them, so a wire's load shows
in its driver's delay) and the skew that it sees (capture less launch clock network delay). With
--rest the endpoints of the last class are listed by unit.
"""

import argparse
import re
import sys

CLASSES = [
    ("pacer", "the pacer's slice count into its fullness, underflow and grant"),
    ("out_ready", "out_ready into the credit count and the output enable"),
    ("sram_read", "SRAM read data into its capture registers"),
    ("word_select", "the store's word select back to the framer"),
    ("read_mux", "the register file's read mux"),
    ("output_ports", "the output ports"),
    ("gate_enables", "clock-gate enables"),
    ("rest", "the rest"),
]
FIELDS = ["endpoint", "startpoint", "slack_ns", "depth", "cell_ns", "wire_ns",
          "launch_latency_ns", "capture_latency_ns", "skew_ns", "cells"]


def classify(endpoint, startpoint):
    if startpoint == "out_ready":
        return "out_ready"
    if "/" not in endpoint:
        return "output_ports"
    if endpoint.endswith("/GATE") or endpoint.endswith("/SCE"):
        return "gate_enables"
    if re.search(r"\.u_macro/dout", startpoint):
        return "sram_read"
    if endpoint.startswith("u_pacer.") and re.search(r"(fullness|underflow|grant)", endpoint):
        return "pacer"
    if endpoint.startswith("u_framer.out_data_q") or endpoint.startswith("u_framer.out_valid"):
        return "word_select"
    if endpoint.startswith("u_regs.u_file.read_data"):
        return "read_mux"
    return "rest"


def unit(endpoint):
    name = endpoint.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(FIELDS):
                raise ValueError(f"{path}:{number}: {len(values)} fields, not {len(FIELDS)}")
            row = dict(zip(FIELDS, values))
            for key in ("slack_ns", "cell_ns", "wire_ns", "launch_latency_ns", "capture_latency_ns", "skew_ns"):
                row[key] = float(row[key])
            row["depth"] = int(row["depth"])
            row["class"] = classify(row["endpoint"], row["startpoint"])
            rows.append(row)
    return rows


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--under", type=float, default=0.3)
    parser.add_argument("--rest", action="store_true")
    args = parser.parse_args(argv)
    rows = read(args.paths)
    if not rows:
        print(f"no endpoint within the report's bound in {args.paths}")
    print(f"{'class':<13} {'under':>5} {'worst':>7} {'depth':>5} {'cell':>6} {'wire':>6} {'cell%':>5} {'skew':>7}  worst path")
    for key, _ in CLASSES:
        members = [row for row in rows if row["class"] == key]
        if not members:
            print(f"{key:<13} {0:>5} {'-':>7}  (no endpoint within the report's bound)")
            continue
        worst = min(members, key=lambda row: row["slack_ns"])
        under = sum(1 for row in members if row["slack_ns"] < args.under)
        total = worst["cell_ns"] + worst["wire_ns"]
        share = 100.0 * worst["cell_ns"] / total if total > 0 else 0.0
        print(f"{key:<13} {under:>5} {worst['slack_ns']:>+7.3f} {worst['depth']:>5} {worst['cell_ns']:>6.3f} "
              f"{worst['wire_ns']:>6.3f} {share:>5.1f} {worst['skew_ns']:>+7.3f}  "
              f"{worst['startpoint']} -> {worst['endpoint']}")
    if args.rest:
        units = {}
        for row in rows:
            if row["class"] == "rest":
                units.setdefault(unit(row["endpoint"]), []).append(row)
        for name, members in sorted(units.items(), key=lambda item: min(r["slack_ns"] for r in item[1])):
            worst = min(members, key=lambda row: row["slack_ns"])
            under = sum(1 for row in members if row["slack_ns"] < args.under)
            print(f"  rest {name:<40} {len(members):>4} ends, {under:>3} under, worst {worst['slack_ns']:+.3f} "
                  f"depth {worst['depth']} skew {worst['skew_ns']:+.3f} from {worst['startpoint']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"speed classes: {error}")
        sys.exit(1)
