#!/usr/bin/env python3
"""Follow the cells of timed paths through the flow's stage DEFs.

    python3 stage_cells.py CELLS.tsv LABEL KIND STAGE.def... [--lane N]

For each cell of the paths of one layout (LABEL) and kind in CELLS.tsv (written by gate_paths.tcl),
print its master and location in each stage DEF, or '-' where the stage does not hold it. A stage DEF
without a COMPONENTS section, or a component line that cannot be read, stops the script.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_components(path):
    components = {}
    units = None
    with open(path) as handle:
        inside = False
        pending = None
        for number, line in enumerate(handle, 1):
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            if pending is None:
                found = COMPONENT.match(line)
                if not found:
                    raise ValueError(f"{path}:{number}: cannot read component line {line.strip()!r}")
                pending = [found.group(1), found.group(2), found.group(3)]
            else:
                pending[2] += " " + line.strip()
            if pending[2].rstrip().endswith(";"):
                name, master, rest = pending
                place = PLACED.search(rest)
                components[name.replace("\\", "")] = (master, place.groups() if place else None)
                pending = None
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE line")
    return components, units


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("label")
    parser.add_argument("kind")
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--lane")
    args = parser.parse_args(argv)
    rows = []
    with open(args.cells) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                raise ValueError(f"{args.cells}:{number}: {len(fields)} fields")
            if fields["layout"] != args.label or fields["kind"] != args.kind:
                continue
            if args.lane is not None and fields["lane"] != args.lane:
                continue
            rows.append(fields)
    if not rows:
        raise ValueError(f"{args.cells}: no {args.kind} cells of {args.label}")
    stages = []
    for path in args.stages:
        components, units = read_components(path)
        stages.append((re.sub(r"\.def$", "", path.split("/")[-1]), components, units))
    print("\t".join(["lane", "index", "instance", "final_master", "cell_ns"] + [name for name, _, _ in stages]))
    for row in rows:
        cells = []
        for _, components, units in stages:
            if row["instance"] not in components:
                cells.append("-")
                continue
            master, place = components[row["instance"]]
            where = f"@{int(place[0]) / units:.0f},{int(place[1]) / units:.0f}" if place else ""
            cells.append(master.replace("sky130_fd_sc_hd__", "") + where)
        print("\t".join([row["lane"], row["index"], row["instance"], row["master"].replace("sky130_fd_sc_hd__", ""),
                         row["cell_ns"]] + cells))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"stage cells: {error}")
        sys.exit(1)
