#!/usr/bin/env python3
"""Sign-off's power and the cell area of a layout by class of instance, reconciled with sign-off's figures."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque

KIT = "sky130_fd_sc_hd__"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ("func", "shift", "margin", "untimed")

# CELL FUNCTIONS
CLOCK_GATE = re.compile(rf"^{KIT}s?dlclkp_\d+$")
REGISTER = re.compile(rf"^{KIT}(s?e?df[a-z]+|dl[xr][a-z]+)_\d+$")
REPEATER = re.compile(rf"^{KIT}(clk)?(buf|inv|bufbuf|bufinv|clkinvlp)_\d+$")
TIE = re.compile(rf"^{KIT}conb_\d+$")
# Cells that a resize may swap for one another. The scan swap gives every flop its mux-D twin.
FAMILIES = [
    {"inv", "clkinv", "bufinv", "clkinvlp"},
    {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "clkdlybuf4s15", "clkdlybuf4s18",
     "clkdlybuf4s25", "clkdlybuf4s50", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s"},
]

# NAMES OF THE FLOW
# The layout scripts and the router's repair name the cells they add, as below.
NAMED = [
    ("clock", "SRAM clock branches", r"^sram_clock_(tap|wire|driver|delay|eco_delay)\d+$|^sram_clock_repeater\d+_\d+$"),
    ("clock", "diodes at SRAM clock pins", r"^sram_clock_diode\d+$"),
    ("clock", "core tree trims", r"^core_(tap_)?trim\d+$"),
    ("clock", "scan clock root and repeaters", r"^scan_clk_(root_buffer|\w+_repeater\d+)$"),
    ("clock", "scan clock delay cells", r"^scan_clk_\w+_delay\d+$"),
    ("flow", "SRAM address pin drivers", r"^sram_pin_driver\d+_\d+$"),
    ("flow", "Gray-bus split buffers", r"^gray_split\d+$"),
    ("flow", "Gray-bus delay cells", r"^gray_pad\d+$"),
    ("flow", "fanout trees of the placement", r"^fanout\d+_(tree_|inverter|inverted_)"),
    ("flow", "scan_en tree", r"^scan_en_(tree_|inverter|inverted_)"),
    ("flow", "scan port buffers", r"^scan_(in|out)_buffer\d+$"),
    ("repair", "port buffers", r"^(input|output)\d+$"),
    ("repair", "timing rebuffers", r"^(rebuffer|split)\d+$"),
    ("repair", "slew, load and wire buffers", r"^(load_slew|max_cap|max_length|wire|fanout)\d+$"),
    ("repair", "antenna buffers", r"^(antbuf|antload)\d+$"),
    ("repair", "gates remapped by repair", r"^remap\d+$"),
]
HOLD_CELL = re.compile(r"^(eco_)?hold\d+$")
CLOCK_MUX = re.compile(r"clock_mux\.u_cell$")
GATE_COPY = re.compile(r"^(.+)_copy\d+$")
GENERATED = re.compile(r"^_\d+_$|\$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# INPUTS
def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(open(path), start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": None, "area": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [macro]:
                if cells[macro]["area"] is None or cells[macro]["class"] is None:
                    raise Failure(f"{path}:{number}: {macro} has no SIZE or CLASS")
                macro = None
            elif words[0] == "CLASS" and pin is None and cells[macro]["class"] is None:
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    if not cells:
        raise Failure("the LEF files hold no cell")
    return cells


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    in_pins = False
    for number, line in enumerate(open(path), start=1):
        text = line.strip()
        if section is None:
            if text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            continue
        if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            if not text.startswith("- "):
                continue
            words = text.split()
            if len(words) < 3:
                raise Failure(f"{path}:{number}: cannot parse {text!r}")
            name = plain(words[1])
            if name in masters:
                raise Failure(f"{path}:{number}: {name} is placed twice")
            masters[name] = words[2]
        else:
            if text.startswith("- ") and net is None:
                net = plain(text.split()[1])
                nets[net] = []
                in_pins = True
            if net is None:
                continue
            if in_pins:
                head = text.split(" + ")[0] if not text.startswith("+") else ""
                nets[net].extend((plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head))
                if "+" in text or text.endswith(";"):
                    in_pins = False
            if text.endswith(";"):
                net = None
    if not masters:
        raise Failure(f"{path}: no COMPONENTS section")
    if not nets:
        raise Failure(f"{path}: no NETS section")
    return masters, nets


def read_power(path):
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise Failure(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise Failure(f"{path}:{number}: {fields[0]} has a total that is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_synthesis(path):
    masters = {}
    for number, line in enumerate(open(path), start=1):
        found = re.match(r"\s+(sky130_\S+)\s+(\\\S+|\S+)\s*\(", line)
        if found:
            masters[plain(found.group(2))] = found.group(1)
    if not masters:
        raise Failure(f"{path}: no cell instance found")
    return masters


def read_kinds(path, hold_cells):
    kinds = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["cell", "kind"]:
            raise Failure(f"{path}: the header does not begin with cell and kind")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or fields[1] not in KINDS:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            kinds[fields[0]] = fields[1]
    unknown = sorted(set(kinds) - set(hold_cells))
    missing = sorted(set(hold_cells) - set(kinds))
    if unknown or missing:
        raise Failure(f"{path}: {len(missing)} hold cells of the layout are not listed and {len(unknown)} listed cells "
                      f"are no hold cells of it, for example {(missing + unknown)[0]}")
    return kinds


def setting(path, name):
    for line in open(path):
        found = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
        if found:
            return found.group(1)
    raise Failure(f"{path} sets no {name}")


# CONNECTIVITY
class Netlist:
    def __init__(self, masters, nets, cells):
        self.masters = masters
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    self.drivers.setdefault(net, ("PIN", pin))
                    continue
                if inst not in masters:
                    raise Failure(f"net {net} names {inst}, which is not placed")
                direction = cells[masters[inst]]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"net {net} names pin {pin} of {inst}, which {masters[inst]} lacks")
                if direction == "output":
                    self.drivers[net] = (inst, pin)
                elif direction == "input":
                    self.loads[net].append((inst, pin))
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for (inst, pin), net in self.pin_net.items():
            if inst == "PIN":
                continue
            if self.drivers.get(net) == (inst, pin):
                self.outputs[inst].append(net)
            elif (inst, pin) in self.loads[net]:
                self.inputs[inst].append(net)


# The clock port ahead of a mux's functional input, and the repeaters between them.
def clock_of_mux(netlist, mux):
    net = netlist.pin_net.get((mux, "A0"))
    repeaters = []
    while net is not None and len(repeaters) < 100:
        inst, pin = netlist.drivers.get(net, (None, None))
        if inst == "PIN":
            return pin, repeaters
        if inst is None or not REPEATER.match(netlist.masters[inst]) or len(netlist.inputs[inst]) != 1:
            break
        repeaters.append(inst)
        net = netlist.inputs[inst][0]
    raise Failure(f"the functional clock input A0 of {mux} does not come from a port")


# Buffers and inverters ahead of each clock mux, and those reached from it through buffers and
# inverters alone.
# Delay cells that trim a feed within a tree are named by the flow and pass the clock on.
PASS_THROUGH = {"SRAM clock branches", "core tree trims"}


def clock_trees(netlist, muxes, taken):
    trees = {}
    passed = set()
    for mux in muxes:
        clock, repeaters = clock_of_mux(netlist, mux)
        for inst in repeaters:
            if inst in taken:
                raise Failure(f"{inst} ahead of {mux} is of another class, {taken[inst][1]}")
            trees[inst] = clock
        pending = deque(netlist.outputs[mux])
        while pending:
            net = pending.popleft()
            for inst, pin in netlist.loads[net]:
                if inst in trees:
                    continue
                if inst in taken and taken[inst][1] in PASS_THROUGH and inst not in passed:
                    passed.add(inst)
                    pending.extend(netlist.outputs[inst])
                    continue
                if inst in taken or not REPEATER.match(netlist.masters[inst]):
                    continue
                trees[inst] = clock
                pending.extend(netlist.outputs[inst])
    return trees


# A synthesis cell named by synthesis alone joins the unit of the nearest cell that it feeds, or
# failing that, of the nearest cell that feeds it. The search passes through every cell without a unit.
def attribute_units(netlist, units, open_cells):
    found = {}
    how = {}
    for direction in ("fanout", "fanin"):
        reached = dict(units)
        reached.update(found)
        pending = deque(sorted(reached))
        while pending:
            inst = pending.popleft()
            if direction == "fanout":
                neighbours = [netlist.drivers[net][0] for net in netlist.inputs[inst] if net in netlist.drivers]
            else:
                neighbours = [load for net in netlist.outputs[inst] for load, _ in netlist.loads[net]]
            for other in neighbours:
                if other == "PIN" or other in reached:
                    continue
                reached[other] = reached[inst]
                if other in open_cells and other not in found:
                    found[other] = reached[inst]
                    how[other] = direction
                pending.append(other)
    return found, how


# CLASSES
def classify(args):
    cells = read_lef(args.lef)
    masters, nets = read_def(args.def_file)
    power = read_power(args.power)
    synthesis = read_synthesis(args.synthesis)
    report = json.load(open(args.signoff_report)).get("figures")
    if not isinstance(report, dict):
        raise Failure(f"{args.signoff_report} has no figures")
    limits = tomllib.load(open(args.limits, "rb"))
    spare_prefix = setting(args.settings, "spare_prefix")

    # Every placed instance must have its power, and every power line its instance.
    missing = sorted(set(masters) - set(power))
    unplaced = sorted(set(power) - set(masters))
    if unplaced:
        raise Failure(f"{len(unplaced)} power lines name no placed instance, for example {unplaced[0]}")
    if missing:
        raise Failure(f"{len(missing)} placed instances have no power line, for example {missing[0]}")
    for name, (master, _) in power.items():
        if masters[name] != master:
            raise Failure(f"{name} is {masters[name]} in the DEF and {master} in the power table")
    unknown = sorted({master for master in masters.values() if master not in cells})
    if unknown:
        raise Failure(f"no LEF gives the cell {unknown[0]}")

    netlist = Netlist(masters, nets, cells)
    hold_cells = [name for name in masters if HOLD_CELL.match(name)]
    kinds = read_kinds(args.hold_kinds, hold_cells) if args.hold_kinds else None

    classes = {}
    how = {}

    def put(name, group, label):
        if name in classes:
            raise Failure(f"{name} falls in two classes, {classes[name][1]} and {label}")
        classes[name] = (group, label)

    # Physical cells, macros and spares
    for name, master in masters.items():
        kind = cells[master]["class"]
        if kind == "BLOCK":
            put(name, "macros", "SRAM macros")
        elif kind == "CORE SPACER":
            put(name, "physical", "fill")
        elif kind == "CORE WELLTAP":
            put(name, "physical", "taps")
        elif kind == "CORE ANTENNACELL":
            put(name, "physical", "antenna diodes")
        elif name.startswith(f"{spare_prefix}_"):
            if TIE.match(master):
                put(name, "spares", "tie cells of the islands")
            elif netlist.outputs[name]:
                put(name, "spares", "spares in use")
            else:
                put(name, "spares", "free spares")

    # Clock gates
    gate_names = set()
    for name, master in masters.items():
        if name in classes or not CLOCK_GATE.match(master):
            continue
        copy = GATE_COPY.match(name)
        if name in synthesis and CLOCK_GATE.match(synthesis[name]):
            gate_names.add(name)
            put(name, "clock", "clock gates made by synthesis" if GENERATED.search(name) else "clock gates of the RTL")
        elif copy and copy.group(1) in masters and CLOCK_GATE.match(masters[copy.group(1)]):
            put(name, "clock", "copies of the clock gates")
        else:
            raise Failure(f"clock gate {name} is neither in the synthesis netlist nor a copy of a gate")

    # Named cells of the flow and of repair
    for name in masters:
        if name in classes:
            continue
        if CLOCK_MUX.search(name):
            put(name, "clock", "clock muxes")
        elif HOLD_CELL.match(name):
            put(name, "hold", f"hold cells, {kinds[name]}" if kinds else "hold cells")
        else:
            for group, label, pattern in NAMED:
                if re.search(pattern, name):
                    put(name, group, label)
                    break

    # Clock trees
    muxes = sorted(name for name, (_, label) in classes.items() if label == "clock muxes")
    if not muxes:
        raise Failure("no clock mux (*clock_mux.u_cell) in the layout")
    trees = clock_trees(netlist, muxes, classes)
    for name, clock in trees.items():
        put(name, "clock", f"clock tree of {clock}")

    # The router's antenna loads hang open-ended on nets, and sign-off counts those on clock nets as
    # clock cells.
    for name, (group, label) in list(classes.items()):
        if label != "antenna buffers":
            continue
        drivers = [netlist.drivers[net][0] for net in netlist.inputs[name] if net in netlist.drivers]
        if any(driver in trees or classes.get(driver, ("", ""))[0] == "clock" for driver in drivers):
            classes[name] = ("clock", "antenna loads on clock nets")

    # Trees beneath the clock gates, by the clock of the tree that reaches the gate
    for gate, (group, label) in sorted(classes.items()):
        if not label.startswith(("clock gates", "copies of the clock gates")):
            continue
        net = netlist.pin_net.get((gate, "CLK"))
        driver = netlist.drivers.get(net, ("PIN", None))[0] if net else "PIN"
        # An SRAM clock gate hangs on a branch of its own, and a gate's feed may pass a trim; either is
        # traced back to the tree it taps.
        while classes.get(driver, ("", ""))[1] in PASS_THROUGH:
            inputs = [net for net in netlist.inputs[driver] if net in netlist.drivers]
            driver = netlist.drivers[inputs[0]][0] if inputs else "PIN"
        if driver in trees:
            clock = trees[driver]
        elif CLOCK_MUX.search(driver):
            clock = clock_of_mux(netlist, driver)[0]
        else:
            raise Failure(f"clock gate {gate} is reached from {driver}, which is on no clock tree")
        pending = deque(netlist.outputs[gate])
        while pending:
            net = pending.popleft()
            for inst, pin in netlist.loads[net]:
                if inst in classes or not REPEATER.match(netlist.masters[inst]):
                    continue
                put(inst, "clock", f"clock trees beneath the gates of {clock}")
                pending.extend(netlist.outputs[inst])

    # Ties, resized cells and the logic of each unit
    unit_of = {}
    open_cells = set()
    for name, master in masters.items():
        if name in classes:
            continue
        if TIE.match(master):
            put(name, "repair", "tie cells")
            continue
        if name not in synthesis:
            continue
        before = synthesis[name]
        if before != master and before.startswith(KIT) and master == KIT + "s" + before.removeprefix(KIT):
            before = master
        if before != master:
            old, new = (re.sub(r"_\d+$", "", cell.removeprefix(KIT)) for cell in (before, master))
            if old != new and not any(old in family and new in family for family in FAMILIES):
                raise Failure(f"{name} is {before} in the synthesis netlist and {master} in the layout, another function: "
                              "the netlist is not this layout's synthesis")
            put(name, "repair", "resized synthesis cells")
            continue
        if name.startswith("u_"):
            unit_of[name] = name.split(".")[0]
        else:
            open_cells.add(name)
    units = {name: name.split(".")[0] for name in masters if name.startswith("u_") and name not in trees}
    found, found_how = attribute_units(netlist, units, open_cells)
    unit_of.update(found)
    for name in sorted(open_cells | set(unit_of)):
        unit = unit_of.get(name, "top level")
        if re.match(r"^u_(core|lane\d)_reset_sync$", unit):
            unit = "u_*_reset_sync"
        part = "registers" if REGISTER.match(masters[name]) else "combinational"
        put(name, "logic", f"{unit} {part}")
        how[name] = found_how.get(name, "name")

    left = sorted(set(masters) - set(classes))
    if left:
        raise Failure(f"{len(left)} instances fit no class, for example {left[0]} ({masters[left[0]]})")
    return cells, masters, power, report, limits, netlist, classes, how, gate_names, trees


# TABLE
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--synthesis", required=True, help="synthesis netlist of the layout")
    parser.add_argument("--hold-kinds", help="TSV of hold cells and their kinds")
    parser.add_argument("--limits", required=True, help="sign-off limits with the specified macro power")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--table", required=True, help="TSV to write, one line a class")
    parser.add_argument("--drive", type=int, default=4, help="least drive of the cells listed outside the clock tree")
    args = parser.parse_args()
    try:
        return report_classes(args)
    except (Failure, OSError, ValueError) as error:
        print(f"POWER CLASSES FAIL: {error}")
        return 1


def report_classes(args):
    cells, masters, power, report, limits, netlist, classes, how, gate_names, trees = classify(args)
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "cell_area_um2", "macro_area_um2",
              "placed_cells"]
    absent = [name for name in wanted if name not in report]
    if absent:
        raise Failure(f"{args.signoff_report} has no {', '.join(absent)}")

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (group, label) in classes.items():
        row = sums[(group, label)]
        row[0] += 1
        row[1] += cells[masters[name]]["area"]
        for index, value in enumerate(power[name][1]):
            row[2 + index] += value * 1e3
    order = ["clock", "hold", "repair", "flow", "spares", "logic", "macros", "physical"]
    hold_order = [f"hold cells, {kind}" for kind in KINDS]
    keys = sorted(sums, key=lambda key: (order.index(key[0]), key[1] if key[0] == "logic" else "",
                                         hold_order.index(key[1]) if key[1] in hold_order else list(sums).index(key)))

    # Reconciliation with sign-off
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    specified = sum(macro_mw.get(master, 0.0) for master in masters.values() if cells[master]["class"] == "BLOCK")
    totals = [sum(row[index] for row in sums.values()) for index in range(6)]
    cell_area = sum(row[1] for (group, label), row in sums.items() if group not in ("macros",) and label not in ("fill", "taps"))
    macro_area = sum(row[1] for (group, _), row in sums.items() if group == "macros")
    macro_power = sum(row[5] for (group, _), row in sums.items() if group == "macros") + specified
    # Sign-off splits the rest into registers, the clock network and the other cells. The scan clock
    # cells carry no clock in the functional mode of its power run.
    sequential = sum(power[name][1][3] for name, master in masters.items() if REGISTER.match(master)) * 1e3
    clock = sum(row[5] for (group, label), row in sums.items() if group == "clock" and not label.startswith("scan clock"))
    combinational = totals[5] - sequential - clock - (macro_power - specified)
    checks = [
        ("power_mw less the specified macro power", report["power_mw"] - specified, totals[5], 1e-6),
        ("internal_power_mw", report["internal_power_mw"], totals[2], 1e-6),
        ("switching_power_mw", report["switching_power_mw"], totals[3], 1e-6),
        ("leakage_power_mw", report["leakage_power_mw"], totals[4], 1e-6),
        ("macro_power_mw", report["macro_power_mw"], macro_power, 1e-6),
        ("clock_power_mw (clock classes less the scan clock cells)", report["clock_power_mw"], clock, 1e-6),
        ("sequential_power_mw (registers of every class)", report["sequential_power_mw"], sequential, 1e-6),
        ("combinational_power_mw (the other cells)", report["combinational_power_mw"], combinational, 1e-6),
        ("cell_area_um2 (cells and antenna diodes, no fill, taps or macros)", report["cell_area_um2"], cell_area, 1e-3),
        ("macro_area_um2", report["macro_area_um2"], macro_area, 1e-3),
        ("placed_cells", report["placed_cells"], sum(row[0] for (group, label), row in sums.items()
                                                     if group != "macros" and label not in ("fill", "taps")), 0),
    ]

    with open(args.table, "w") as out:
        out.write("\t".join(["group", "class", "count", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]) + "\n")
        for key in keys:
            row = sums[key]
            out.write("\t".join([key[0], key[1], str(row[0]), f"{row[1]:.4f}"] + [f"{value:.6f}" for value in row[2:]]) + "\n")

    line = "{:<9} {:<38} {:>7} {:>12} {:>10} {:>10} {:>10} {:>10}"
    print(line.format("group", "class", "cells", "area um2", "int mW", "sw mW", "leak mW", "total mW"))
    group = None
    for key in keys:
        if key[0] != group and group is not None:
            part = [sum(sums[other][index] for other in keys if other[0] == group) for index in range(6)]
            print(line.format("", f"{group}, all", part[0], f"{part[1]:.1f}", *(f"{value:.4f}" for value in part[2:])))
        group = key[0]
        row = sums[key]
        print(line.format(key[0], key[1], row[0], f"{row[1]:.1f}", *(f"{value:.4f}" for value in row[2:])))
    part = [sum(sums[other][index] for other in keys if other[0] == group) for index in range(6)]
    print(line.format("", f"{group}, all", part[0], f"{part[1]:.1f}", *(f"{value:.4f}" for value in part[2:])))
    print(line.format("all", "", totals[0], f"{totals[1]:.1f}", *(f"{value:.4f}" for value in totals[2:])))
    print(f"specified macro power: {specified:.4f} mW on top of the macros' Liberty power")

    # Clock power by the loads of each clock cell
    def stage(name):
        loads = [load for net in netlist.outputs[name] for load in netlist.loads[net]]
        if any(REGISTER.match(masters[inst]) and pin == "CLK" or cells[masters[inst]]["class"] == "BLOCK" and pin.startswith("clk")
               for inst, pin in loads):
            return "drive register and SRAM clock pins"
        if any(CLOCK_GATE.match(masters[inst]) and pin == "CLK" for inst, pin in loads):
            return "drive clock gates"
        return "drive other clock cells"

    clock_parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (group, label) in classes.items():
        if group == "clock":
            for key in ((label, stage(name)), ("all", stage(name))):
                part = clock_parts[key]
                part[0] += 1
                for index in range(3):
                    part[1 + index] += power[name][1][index] * 1e3
    print()
    print("clock cells by their loads:")
    for (label, loads), part in sorted(clock_parts.items(), key=lambda item: (item[0][0] == "all", item[0])):
        print(f"  {label:<28} {loads:<36} {part[0]:>5} cells, internal {part[1]:.4f}, switching {part[2]:.4f}, "
              f"leakage {part[3]:.4f} mW")

    # Strong cells outside the clock tree
    print()
    print(f"cells of drive {args.drive} and above outside the clock classes:")
    strong = defaultdict(lambda: [0, 0.0, 0.0, Counter()])
    for name, (group, label) in classes.items():
        drive = re.search(r"_(\d+)$", masters[name])
        if group in ("clock", "macros", "physical") or not drive or int(drive.group(1)) < args.drive:
            continue
        row = strong[label]
        row[0] += 1
        row[1] += cells[masters[name]]["area"]
        row[2] += power[name][1][3] * 1e3
        row[3][int(drive.group(1))] += 1
    for label, row in sorted(strong.items(), key=lambda item: -item[1][2]):
        drives = ", ".join(f"{drive}: {count}" for drive, count in sorted(row[3].items()))
        print(f"  {label:<32} {row[0]:>5} cells, {row[1]:>9.1f} um2, {row[2]:.4f} mW (drive {drives})")
    print(f"  all: {sum(row[0] for row in strong.values())} cells, {sum(row[1] for row in strong.values()):.1f} um2, "
          f"{sum(row[2] for row in strong.values()):.4f} mW")

    # How the logic found its unit
    counts = Counter(how.values())
    print()
    print(f"logic cells by unit: {counts['name']} by name, {counts['fanout']} by the cells they feed, "
          f"{counts['fanin']} by the cells that feed them")
    print(f"clock gates of the synthesis netlist: {len(gate_names)}; clock tree cells traced from the muxes: {len(trees)}")

    print()
    failed = 0
    for label, expected, measured, tolerance in checks:
        verdict = "matches" if abs(expected - measured) <= tolerance else "DIFFERS"
        failed += verdict != "matches"
        print(f"{label}: sign-off {expected:.6f}, classes {measured:.6f}, {verdict}")
    if failed:
        print(f"POWER CLASSES FAIL: {failed} figures differ from sign-off's")
        return 1
    print(f"POWER CLASSES PASS: {len(masters)} instances in {len(sums)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
