#!/usr/bin/env python3
"""Core utilization of Vitebsk-CSM layouts, counted as the plan counts it."""

import argparse
import os
import re
import sys

# RULES
TOLERANCE = 0.01
FILLER = re.compile(r"^sky130_fd_sc_hd__(fill|decap)_\d+$")
TAP = re.compile(r"^sky130_fd_sc_hd__tap\w*_\d+$")


class Failure(Exception):
    pass


# LEF
def lef_paths(settings_path):
    values = {}
    for name, value in re.findall(r"^set (\w+) (\S+)", open(settings_path).read(), re.M):
        value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
        values[name] = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
    try:
        return [values["tech_lef"], values["cell_lef"], values["sram_lef"]]
    except KeyError as error:
        raise Failure(f"{settings_path} does not set {error}")


def planned_utilization(settings_path):
    block = os.environ.get("FLOW_BLOCK", "vitebsk_csm")
    path = os.path.join(os.path.dirname(settings_path), "blocks", block, "settings.tcl")
    match = re.search(r"^set utilization (\S+)", open(path).read(), re.M)
    if not match:
        raise Failure(f"{path} does not set utilization")
    return float(match.group(1))


def read_lef(paths):
    sizes = {}
    sites = {}
    macros = set()
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE) (\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Failure(f"{path}: {kind} {name} has no SIZE")
            (sites if kind == "SITE" else sizes)[name] = (float(size.group(1)), float(size.group(2)))
            if kind == "MACRO" and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                macros.add(name)
    if not sizes or not sites:
        raise Failure("no cell or site read from the LEF files")
    return sizes, sites, macros


# DEF
def utilization(path, sizes, sites, macros):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failure(f"{path}: no ROW")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(across) - 1) * int(step_x) / scale + width
        y1 = y0 + (int(up) - 1) * int(step_y) / scale + height
        boxes.append((x0, y0, x1, y1))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    fillers = 0
    count = 0
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Failure(f"{path}: unreadable component: {statement[:80]}")
        count += 1
        master = match.group(2)
        if master not in sizes:
            raise Failure(f"{path}: no LEF size for {master}")
        if FILLER.match(master):
            fillers += 1
            continue
        kind = "macros" if master in macros else "taps" if TAP.match(master) else "cells"
        areas[kind] += sizes[master][0] * sizes[master][1]
    if count != int(section.group(1)):
        raise Failure(f"{path}: COMPONENTS declares {section.group(1)} but holds {count}")
    return core_area, areas, fillers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="flow settings (flow/settings.tcl), for the LEF files")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, judged against the start value")
    parser.add_argument("layouts", nargs="*", help="DEF of later stages, reported only")
    args = parser.parse_intermixed_args()
    if not args.floorplan and not args.layouts:
        parser.error("no DEF given")

    rows = []
    missed = []
    try:
        target = planned_utilization(args.settings)
        sizes, sites, macros = read_lef(lef_paths(args.settings))
        stages = ([(args.floorplan, True)] if args.floorplan else []) + [(path, False) for path in args.layouts]
        for path, judged in stages:
            core_area, areas, fillers = utilization(path, sizes, sites, macros)
            share = sum(areas.values()) / core_area
            result = "reported"
            if judged:
                result = "met" if abs(share - target) <= TOLERANCE + 1e-9 else "MISSED"
                if result == "MISSED":
                    missed.append(f"{path}: utilization {100 * share:.2f}% is not within "
                                  f"{100 * TOLERANCE:.0f} point of {100 * target:g}%")
            rows.append(f"{path:32} {core_area:12.0f} {areas['cells']:11.0f} {areas['taps']:9.0f} "
                        f"{areas['macros']:11.0f} {fillers:8d} {100 * share:7.2f}%  {result}")
    except (OSError, Failure, ValueError) as error:
        print(f"UTILIZATION ERROR: {error}")
        return 2

    print("Core utilization: standard cells, taps and macros over the core area (um2). Fill and decap cells are "
          "left out and only counted.")
    print(f"Start value {100 * target:g}% within {100 * TOLERANCE:.0f} point, judged at the floorplan only.")
    print(f"{'layout':32} {'core':>12} {'cells':>11} {'taps':>9} {'macros':>11} {'fillers':>8} {'util':>8}  result")
    print("\n".join(rows))
    for line in missed:
        print(line)
    if missed:
        print("UTILIZATION FAIL")
        return 1
    print("UTILIZATION PASS" if args.floorplan else "UTILIZATION REPORTED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
