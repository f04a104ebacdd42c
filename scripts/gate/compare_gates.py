#!/usr/bin/env python3
"""Tables of the lane gate-enable paths of several layouts, from the outputs of gate_paths.tcl.

    python3 compare_gates.py OUT_DIR BEFORE AFTER [TRIAL...]

OUT_DIR holds LABEL_ss/ and LABEL_ff/ for each layout. BEFORE and AFTER are compared lane by lane
and cell by cell; trials get the per-lane slack only. A missing file, a missing lane or a line that
cannot be read stops the script with exit status 1.
"""

import re
import sys

PATH_FIELDS = ["layout", "corner", "lane", "kind", "endpoint", "startpoint", "slack_ns", "arrival_ns", "external_ns",
               "data_ns", "port_to_cell_ns", "cell_ns", "wire_ns", "cells", "delay_cells", "capture_clock_ns",
               "launch_clock_ns", "uncertainty_ns", "setup_ns", "crpr_ns", "first_cell"]
CELL_FIELDS = ["layout", "corner", "lane", "kind", "index", "instance", "master", "cell_ns", "wire_out_ns", "x_um", "y_um"]
CLOCK_FIELDS = ["layout", "corner", "lane", "group", "pins", "early_min_ns", "early_mean_ns", "early_max_ns", "late_mean_ns"]
HOLD_FIELDS = ["layout", "lane", "port", "chain_cells", "chain_delay_cells", "chain_hold_named", "cone_cells",
               "cone_delay_cells", "cone_hold_named", "chain"]
LANE_HOLD_FIELDS = ["layout", "lane", "cone_cells", "hold_cells", "cells"]
INPUT_HOLD_FIELDS = ["layout", "corner", "lane", "hold_slack_ns", "startpoint", "endpoint"]
LANES = ["0", "1", "2", "3"]
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")


def read(path, fields):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != fields:
            raise ValueError(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise ValueError(f"{path}:{number}: cut off")
            values = line.rstrip("\n").split("\t")
            if len(values) != len(fields):
                raise ValueError(f"{path}:{number}: {len(values)} fields, not {len(fields)}")
            rows.append(dict(zip(fields, values)))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def origin(instance):
    for pattern, name in ((r"^input\d+$", "port buffer"), (r"^_\d+_$", "synthesis"), (r"^remap\d+$", "rebuilt by repair"),
                          (r"^rebuffer\d+$", "repair buffer"), (r"^load_slew\d+$", "slew buffer"),
                          (r"^(eco_)?hold\d+$", "hold cell")):
        if re.match(pattern, instance):
            return name
    return "other"


def path(rows, lane, kind):
    found = [row for row in rows if row["lane"] == lane and row["kind"] == kind]
    if len(found) != 1:
        raise ValueError(f"{len(found)} {kind} paths of lane {lane}")
    return found[0]


def cells(rows, lane, kind):
    found = [row for row in rows if row["lane"] == lane and row["kind"] == kind]
    if not found:
        raise ValueError(f"no {kind} cells of lane {lane}")
    return sorted(found, key=lambda row: int(row["index"]))


def split(path_row, cell_rows):
    """The data path as the port's drive, the crossing from the pin (port buffer and the repeaters
    after it, with their wires), the logic cells, the repair's buffers inside the logic and the
    wires after the crossing."""
    parts = {"drive": float(path_row["port_to_cell_ns"]), "crossing": 0.0, "logic": 0.0, "buffers": 0.0, "wires": 0.0}
    crossing = True
    crossing_cells = 0
    for row in cell_rows:
        cell, wire = float(row["cell_ns"]), float(row["wire_out_ns"])
        if crossing and (row is cell_rows[0] or REPEATER.search(row["master"])):
            parts["crossing"] += cell + wire
            crossing_cells += 1
            continue
        crossing = False
        if REPEATER.search(row["master"]):
            parts["buffers"] += cell
        else:
            parts["logic"] += cell
        parts["wires"] += wire
    parts["crossing_cells"] = crossing_cells
    return parts


def main(argv):
    if len(argv) < 3:
        raise ValueError("usage: compare_gates.py OUT_DIR BEFORE AFTER [TRIAL...]")
    out, before, after, trials = argv[0], argv[1], argv[2], argv[3:]
    data = {}
    for label in [before, after] + trials:
        for corner in ("ss", "ff"):
            data[label, corner] = (read(f"{out}/{label}_{corner}/paths.tsv", PATH_FIELDS),
                                   read(f"{out}/{label}_{corner}/cells.tsv", CELL_FIELDS))
    clocks = {label: read(f"{out}/{label}_ss/clocks.tsv", CLOCK_FIELDS) for label in [before, after] + trials}
    holds = {label: read(f"{out}/{label}_ss/holds.tsv", HOLD_FIELDS) for label in [before, after] + trials}
    lane_holds = {label: read(f"{out}/{label}_ss/lane_holds.tsv", LANE_HOLD_FIELDS) for label in [before, after] + trials}

    print("== Worst gate enable of each lane")
    print(f"{'lane':<5}{'layout':<7}{'ss':>8}{'ff':>8}{'data':>8}{'capture':>8}{'setup':>8}{'cells':>6}{'delay':>6}  endpoint from startpoint")
    for lane in LANES:
        for label in (before, after):
            ss = path(data[label, "ss"][0], lane, "gate_enable")
            ff = path(data[label, "ff"][0], lane, "gate_enable")
            print(f"{lane:<5}{label:<7}{float(ss['slack_ns']):>+8.3f}{float(ff['slack_ns']):>+8.3f}{float(ss['data_ns']):>8.3f}"
                  f"{float(ss['capture_clock_ns']):>8.3f}{-float(ss['setup_ns']):>8.3f}{ss['cells']:>6}{ss['delay_cells']:>6}"
                  f"  {ss['endpoint'].split('.u_gate')[0]} from {ss['startpoint']}")

    print("\n== Class worst at ss, after against before")
    worst = {}
    for label in (before, after):
        rows = [path(data[label, "ss"][0], lane, "gate_enable") for lane in LANES]
        worst[label] = min(rows, key=lambda row: float(row["slack_ns"]))
    b, a = worst[before], worst[after]
    slack_change = float(a["slack_ns"]) - float(b["slack_ns"])
    terms = {
        "data path": -(float(a["data_ns"]) - float(b["data_ns"])),
        "capture clock": float(a["capture_clock_ns"]) - float(b["capture_clock_ns"]),
        "gate setup": float(a["setup_ns"]) - float(b["setup_ns"]),
        "uncertainty": float(a["uncertainty_ns"]) - float(b["uncertainty_ns"]),
        "pessimism": float(a["crpr_ns"]) - float(b["crpr_ns"]),
    }
    print(f"{before} lane {b['lane']} {float(b['slack_ns']):+.3f}, {after} lane {a['lane']} {float(a['slack_ns']):+.3f}, change {slack_change:+.3f}")
    for name, value in terms.items():
        print(f"  {name:<14}{value:+.3f}")
    rest = slack_change - sum(terms.values())
    print(f"  {'unexplained':<14}{rest:+.3f}")
    if abs(rest) > 0.002:
        raise ValueError(f"the terms leave {rest:+.4f} ns of the slack change unexplained")

    print("\n== Data path of each lane's worst gate enable at ss, by part (ns)")
    print(f"{'lane':<5}{'layout':<7}{'drive':>7}{'cross':>7}{'(cells)':>8}{'logic':>7}{'buffers':>8}{'wires':>7}{'total':>7}")
    for lane in LANES:
        for label in (before, after):
            row = path(data[label, "ss"][0], lane, "gate_enable")
            parts = split(row, cells(data[label, "ss"][1], lane, "gate_enable"))
            total = parts["drive"] + parts["crossing"] + parts["logic"] + parts["buffers"] + parts["wires"]
            if abs(total - float(row["data_ns"])) > 0.002:
                raise ValueError(f"lane {lane} {label}: parts add to {total:.4f}, the path to {row['data_ns']}")
            print(f"{lane:<5}{label:<7}{parts['drive']:>7.3f}{parts['crossing']:>7.3f}{parts['crossing_cells']:>8}"
                  f"{parts['logic']:>7.3f}{parts['buffers']:>8.3f}{parts['wires']:>7.3f}{total:>7.3f}")

    print("\n== Cell delay of each lane's worst gate enable at ss, by origin (ns, count)")
    names = ["port buffer", "synthesis", "rebuilt by repair", "repair buffer", "slew buffer", "hold cell", "other"]
    print(f"{'lane':<5}{'layout':<7}" + "".join(f"{name:>20}" for name in names))
    for lane in LANES:
        for label in (before, after):
            sums = {name: [0.0, 0] for name in names}
            for row in cells(data[label, "ss"][1], lane, "gate_enable"):
                sums[origin(row["instance"])][0] += float(row["cell_ns"])
                sums[origin(row["instance"])][1] += 1
            print(f"{lane:<5}{label:<7}" + "".join(f"{sums[n][0]:>15.3f} ({sums[n][1]:>2})" for n in names))

    print("\n== The same endpoint in both layouts: the after layout's worst gate of each lane, at ss")
    for lane in LANES:
        a = path(data[after, "ss"][0], lane, "gate_enable")
        entry = re.search(r"g_entry\[(\d+)\]", a["endpoint"]).group(1)
        b = path(data[before, "ss"][0], lane, f"entry{entry}")
        print(f"lane {lane} entry {entry}: {before} {float(b['slack_ns']):+.3f} (data {float(b['data_ns']):.3f}, {b['cells']} cells), "
              f"{after} {float(a['slack_ns']):+.3f} (data {float(a['data_ns']):.3f}, {a['cells']} cells)")

    print("\n== Early clock arrival at ss: the gates against the lane's registers (ns)")
    for lane in LANES:
        line = [f"lane {lane}"]
        for label in [before, after] + trials:
            by_group = {row["group"]: row for row in clocks[label] if row["lane"] == lane}
            if set(by_group) != {"gates", "entries", "write_side"}:
                raise ValueError(f"{label}: clock groups of lane {lane} are {sorted(by_group)}")
            gate = float(by_group["gates"]["early_mean_ns"])
            entries = float(by_group["entries"]["early_mean_ns"])
            write = float(by_group["write_side"]["early_mean_ns"])
            line.append(f"{label} gates {gate:.3f} entries {entries:.3f} write side {write:.3f} (gate {gate - write:+.3f})")
        print("  ".join(line))

    print("\n== Hold and delay cells in the lane inputs' cones, up to the first register or gate")
    for label in [before, after] + trials:
        parts = []
        for lane in LANES:
            rows = [row for row in lane_holds[label] if row["lane"] == lane]
            if len(rows) != 1:
                raise ValueError(f"{label}: {len(rows)} cone rows of lane {lane}")
            cells_listed = [cell for cell in rows[0]["cells"].split(",") if cell]
            if len(cells_listed) != int(rows[0]["hold_cells"]):
                raise ValueError(f"{label}: lane {lane} counts {rows[0]['hold_cells']} hold cells and lists {len(cells_listed)}")
            masters = sorted({cell.split(":")[1].replace("sky130_fd_sc_hd__", "") for cell in cells_listed})
            after_pin = sum(int(row["chain_delay_cells"]) + int(row["chain_hold_named"])
                            for row in holds[label] if row["lane"] == lane)
            parts.append(f"lane {lane} {len(cells_listed)} of {rows[0]['cone_cells']}"
                         + (f" ({', '.join(masters)})" if masters else "") + f", {after_pin} right after a pin")
        total = [row for row in holds[label] if row["lane"] == "all"]
        if len(total) != 1:
            raise ValueError(f"{label}: no total row")
        print(f"{label}: " + "; ".join(parts) + f"; layout {total[0]['cone_hold_named']} hold cells, {total[0]['cone_delay_cells']} delay cells")

    print("\n== Worst hold slack from the lane inputs (ns)")
    for label in [before, after] + trials:
        for corner in ("ss", "ff"):
            rows = read(f"{out}/{label}_{corner}/input_hold.tsv", INPUT_HOLD_FIELDS)
            by_lane = {row["lane"]: float(row["hold_slack_ns"]) for row in rows}
            if sorted(by_lane) != LANES:
                raise ValueError(f"{label} {corner}: hold rows for lanes {sorted(by_lane)}")
            print(f"{label + ' ' + corner:<9}" + "".join(f"{by_lane[lane]:>+9.3f}" for lane in LANES))

    print("\n== Gate enables and input registers of every layout at ss and ff (worst slack, ns)")
    print(f"{'layout':<7}" + "".join(f"{'lane ' + lane:>16}" for lane in LANES) + f"{'class':>9}{'inputs':>9}")
    for label in [before, after] + trials:
        for corner in ("ss", "ff"):
            gates = [float(path(data[label, corner][0], lane, "gate_enable")["slack_ns"]) for lane in LANES]
            inputs = [float(path(data[label, corner][0], lane, "input_register")["slack_ns"]) for lane in LANES]
            print(f"{label + ' ' + corner:<7}" + "".join(f"{value:>+16.3f}" for value in gates) + f"{min(gates):>+9.3f}{min(inputs):>+9.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"compare gates: {error}")
        sys.exit(1)
