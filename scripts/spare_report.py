#!/usr/bin/env python3
"""Hold the spare-cell islands of a Vitebsk-CSM layout to the plan and to the rules for metal-only fixes."""

import argparse
import os
import re
import sys

import patch_list

# RULES
REGISTER = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w*_\d+$")
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__(s(e)?df\w*|sdlclkp)_\d+$")
SCAN_PINS = {"SCD", "SCE", "Q"}
CLOCK_PORT = re.compile(r"clk$")
CLOCK_MUX = re.compile(r"clock_mux\.u_cell$")
CLOCK_PASS = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|dlybuf\w*|dlygate\w*|dlymetal\w*|mux2i?)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
LANE_ISLAND = re.compile(r"^lane(\d+)[we]$")
TURNED = {"W", "E", "FW", "FE"}
REPORTED_PER_RULE = 20
RULES = [
    ("counts", "island cells against the plan"),
    ("inputs", "inputs on the island's own tie net"),
    ("outputs", "outputs and tie HI pins drive no net"),
    ("clocks", "no spare on a clock net"),
    ("scan", "no spare on a scan chain"),
    ("halo", "no spare in an SRAM halo"),
    ("fixed", "every spare FIXED"),
    ("region", "lane islands in their band's region"),
    ("reach", "registers within reach of an island"),
]
LIST_RULES = [
    ("listed", "used spares named in the patch list"),
    ("connected", "listed spares wired as listed"),
]


class Failure(Exception):
    pass


# SETTINGS
def expand(value, values):
    value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
    return re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)


def read_values(path, values):
    """'set NAME VALUE' lines in order, and the block settings that a 'source' line reads."""
    text = open(path).read()
    for match in re.finditer(r"^(?:set (\w+) (\{[^}]*\}|\S+)|source (\S+))", text, re.M):
        name, value, sourced = match.groups()
        if sourced:
            read_values(expand(sourced, values), values)
            continue
        value = expand(value.strip("{}").strip(), values)
        if name == "block_name":
            value = os.environ.get("FLOW_BLOCK", value)
        values[name] = value


def read_settings(path):
    values = {}
    read_values(path, values)
    needed = ["tech_lef", "cell_lef", "sram_lef", "sram_master", "macro_halo", "scan_enable_port",
              "spare_prefix", "spare_tie", "spare_mix", "spare_islands", "spare_reach"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Failure(f"{path}: settings missing: {', '.join(missing)}")

    words = values["spare_mix"].split()
    if not words or len(words) % 2:
        raise Failure(f"{path}: spare_mix is not a list of masters and counts")
    mix = {}
    for master, count in zip(words[::2], words[1::2]):
        if not count.isdigit():
            raise Failure(f"{path}: spare_mix count {count} of {master} is not a number")
        mix[master] = mix.get(master, 0) + int(count)
    islands = values["spare_islands"].split()
    if not islands:
        raise Failure(f"{path}: spare_islands is empty")
    return {
        "lef": [values["tech_lef"], values["cell_lef"], values["sram_lef"]],
        "sram_master": values["sram_master"],
        "halo": float(values["macro_halo"]),
        "scan_ports": {"scan_in", "scan_out", values["scan_enable_port"]},
        "prefix": values["spare_prefix"],
        "tie": values["spare_tie"],
        "mix": mix,
        "islands": islands,
        "reach": float(values["spare_reach"]),
    }


# LEF
def read_lef(paths):
    """Size, signal inputs and outputs of every macro."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Failure(f"{path}: MACRO {name} has no SIZE")
            inputs, outputs = set(), set()
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) == "INPUT":
                    inputs.add(pin.group(1))
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.add(pin.group(1))
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))), "inputs": inputs, "outputs": outputs}
    if not cells:
        raise Failure("no macro read from the LEF files")
    return cells


# DEF
def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, keyword, path):
    match = re.search(rf"^{keyword} (\d+) ;(.*?)^END {keyword}\b", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no {keyword} section")
    return int(match.group(1)), match.group(2)


def read_def(path, cells):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise Failure(f"{path}: no DESIGN or UNITS")
    scale = float(units.group(1))

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        name, master, rest = def_name(match.group(1)), match.group(2), match.group(3)
        if master not in cells:
            raise Failure(f"{path}: no LEF for {master} of {name}")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        region = re.search(r"\+\s*REGION\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} but holds {len(components)} readable ones")

    declared, body = section(text, "NETS", path)
    nets = {}
    clocked = set()
    count = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Failure(f"{path}: unreadable net: {statement[:80]}")
        count += 1
        head, _, attributes = statement.partition("+")
        name = def_name(head.split()[1])
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = [(def_name(inst), def_name(pin)) for inst, pin in terms]
        if re.search(r"\bUSE\s+CLOCK\b", attributes):
            clocked.add(name)
    if count != declared:
        raise Failure(f"{path}: NETS declares {declared} but holds {count}")
    connections = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst != "PIN":
                connections.setdefault(inst, {})[pin] = net
    return {"design": design.group(1), "masters": {name: c["master"] for name, c in components.items()},
            "components": components, "connections": connections, "nets": nets, "clocked": clocked}


# NETLIST
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^\s(){}]*)\s*\)")
BIT = re.compile(r"\\\S+\s|[^\s,{}]+")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO]")


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        raise Failure(f"{path}: no module {top}")

    masters = {}
    connections = {}
    ports = []
    alias = {}
    statements = module.group(1).split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            bus = re.match(r"\w+\s+(?:wire\s+)?\[(\d+):(\d+)\]\s+(.*)$", statement, re.S)
            names = (bus.group(3) if bus else statement.split(None, 1)[1]).replace(",", " ").split()
            for name in names:
                if bus:
                    low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                    ports += [f"{verilog_name(name)}[{bit}]" for bit in range(low, high + 1)]
                else:
                    ports.append(verilog_name(name))
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise Failure(f"{path}: unreadable assignment: {statement[:80]}")
            alias[verilog_name(match.group(1))] = verilog_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unreadable statement: {statement[:80]}")
        master, name, body = match.group(1), verilog_name(match.group(2)), match.group(3)
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise Failure(f"{path}: unreadable connections of {name}")
        masters[name] = master
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = BIT.findall(net)
                pins.update((f"{pin}[{len(bits) - 1 - index}]", bit.strip()) for index, bit in enumerate(bits))
            else:
                pins[pin] = net.strip()
        connections[name] = pins
    if not masters:
        raise Failure(f"{path}: no instance in module {top}")

    def resolve(net):
        for _ in range(len(alias) + 1):
            if net not in alias:
                return net
            net = alias[net]
        raise Failure(f"{path}: assignments form a loop at {net}")

    nets = {}
    for name, pins in connections.items():
        for pin, net in list(pins.items()):
            if not net:
                del pins[pin]
                continue
            if CONSTANT.match(net):
                continue
            net = resolve(verilog_name(net))
            pins[pin] = net
            nets.setdefault(net, []).append((name, pin))
    for port in ports:
        nets.setdefault(resolve(port), []).append(("PIN", port))
    return {"masters": masters, "connections": connections, "nets": nets, "clocked": set()}


# SPARES
def find_spares(masters, settings):
    """Island cells by island, tie cells by island, and names that break the naming."""
    pattern = re.compile(rf"^{re.escape(settings['prefix'])}_(.+)_(\d+|tie)$")
    islands = {}
    ties = {}
    strays = []
    for name, master in masters.items():
        if not name.startswith(settings["prefix"] + "_"):
            continue
        match = pattern.match(name)
        if not match:
            strays.append(name)
        elif match.group(2) == "tie":
            ties[match.group(1)] = name
        else:
            islands.setdefault(match.group(1), []).append(name)
    return islands, ties, strays


def spare_set(islands, ties):
    return {name for names in islands.values() for name in names} | set(ties.values())


def outline(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clock_nets(view, cells, spare_names):
    """Nets marked as clock, and nets reached from a clock port or clock mux through buffers, muxes and gates."""
    queue = [net for net, terms in view["nets"].items() if any(inst == "PIN" and CLOCK_PORT.search(pin) for inst, pin in terms)]
    for inst, master in view["masters"].items():
        if CLOCK_MUX.search(inst):
            queue += [view["connections"].get(inst, {}).get(pin) for pin in cells[master]["outputs"]]
    reached = set()
    while queue:
        net = queue.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for inst, pin in view["nets"].get(net, []):
            if inst == "PIN" or inst in spare_names:
                continue
            master = view["masters"][inst]
            if CLOCK_GATE.match(master):
                outputs = ["GCLK"] if pin == "CLK" else []
            elif CLOCK_PASS.match(master) and pin in cells[master]["inputs"]:
                outputs = cells[master]["outputs"]
            else:
                continue
            queue += [view["connections"].get(inst, {}).get(out) for out in outputs]
    return reached | view["clocked"]


def check_view(label, view, cells, settings, faults, used=None):
    """Counts, ties, open outputs, clocks and scan in one view of the design, and the used spares of a patch list."""
    masters = view["masters"]
    islands, ties, strays = find_spares(masters, settings)
    planned = settings["islands"]
    tie_master = settings["tie"]

    def add(rule, text):
        faults.append((rule, label, f"{label}: {text}"))

    for name in sorted(strays):
        add("counts", f"{name} starts with {settings['prefix']}_ but names no island cell")
    for master in list(settings["mix"]) + [tie_master]:
        if master not in cells:
            raise Failure(f"no LEF for spare master {master}")

    # COUNTS
    counts = {}
    for island in planned + sorted((set(islands) | set(ties)) - set(planned)):
        found = {}
        for name in islands.get(island, []):
            found[masters[name]] = found.get(masters[name], 0) + 1
        counts[island] = found
        if island not in islands and island not in ties:
            add("counts", f"island {island} is missing")
            continue
        if island not in planned:
            add("counts", f"island {island} is not in the plan")
            continue
        for master in sorted(set(settings["mix"]) | set(found)):
            if found.get(master, 0) != settings["mix"].get(master, 0):
                add("counts", f"island {island} has {found.get(master, 0)} {master}, planned {settings['mix'].get(master, 0)}")
        if island not in ties:
            add("counts", f"island {island} has no tie cell")
        elif masters[ties[island]] != tie_master:
            add("counts", f"{ties[island]} is {masters[ties[island]]}, not {tie_master}")

    # TIE NETS
    connections = view["connections"]
    spare_names = spare_set(islands, ties)
    listed = used or {}
    unused = spare_names - set(listed)
    for island, names in sorted(islands.items()):
        tie = ties.get(island)
        if tie is None or masters[tie] != tie_master:
            continue
        low = connections.get(tie, {}).get("LO")
        if low is None:
            add("inputs", f"{tie} LO drives no net")
            continue
        if low != f"{settings['prefix']}_{island}_low":
            add("inputs", f"tie net of island {island} is {low}, not {settings['prefix']}_{island}_low")
        own_inputs = set()
        for name in sorted(names):
            for pin in sorted(cells[masters[name]]["inputs"]):
                own_inputs.add((name, pin))
                if name in listed:
                    continue
                net = connections.get(name, {}).get(pin)
                if net is None:
                    add("inputs", f"{name} {pin} is not connected")
                elif net != low:
                    add("inputs", f"{name} {pin} is on {net}, not on the tie net {low}")
        for inst, pin in view["nets"].get(low, []):
            if (inst, pin) != (tie, "LO") and (inst, pin) not in own_inputs:
                add("inputs", f"tie net {low} also reaches {'port' if inst == 'PIN' else inst} {pin}")

    # OUTPUTS
    for name in sorted(unused):
        for pin in sorted(cells[masters[name]]["outputs"]):
            if name in ties.values() and pin == "LO":
                continue
            net = connections.get(name, {}).get(pin)
            others = [term for term in view["nets"].get(net, []) if term != (name, pin)]
            if net is not None and others:
                add("outputs", f"{name} {pin} drives net {net} ({len(others)} other pins)")

    # CLOCKS AND SCAN
    # A listed flop whose scan pin is still tied is a fault of its own below, and does not make the
    # tie net a scan net for the free spares of its island.
    clocks = clock_nets(view, cells, unused)
    tie_nets = {connections.get(tie, {}).get("LO") for tie in ties.values()}
    scan_nets = set()
    for net, terms in view["nets"].items():
        for inst, pin in terms:
            if inst == "PIN" and re.sub(r"\[\d+\]$", "", pin) in settings["scan_ports"]:
                scan_nets.add(net)
            elif inst != "PIN" and inst not in unused and pin in SCAN_PINS and SCAN_CELL.match(masters[inst]) \
                    and not (inst in listed and net in tie_nets):
                scan_nets.add(net)
    for name in sorted(unused):
        for pin, net in sorted(connections.get(name, {}).items()):
            if net in clocks:
                add("clocks", f"{name} {pin} is on clock net {net}")
            if pin in SCAN_PINS and net in scan_nets:
                add("scan", f"{name} {pin} is on scan net {net}")
    if used is not None:
        check_use(view, cells, settings, islands, ties, used, add)
    return islands, ties, counts


def check_use(view, cells, settings, islands, ties, used, add):
    """Every used spare in the patch list, and every listed spare on the nets that the list gives."""
    masters = view["masters"]
    connections = view["connections"]

    def tie_net(island):
        tie = ties.get(island)
        return connections.get(tie, {}).get("LO") or f"{settings['prefix']}_{island}_low"

    def others(net, name, pin):
        return [term for term in view["nets"].get(net, []) if term != (name, pin)]

    def loads(net, name, pin):
        return [(inst, other) for inst, other in others(net, name, pin)
                if inst == "PIN" or other in cells[masters[inst]]["inputs"]]

    # UNLISTED USE
    for island, names in sorted(islands.items()):
        low = tie_net(island)
        for name in sorted(set(names) - set(used)):
            pins = connections.get(name, {})
            uses = [f"{pin} on {pins[pin]}" for pin in sorted(cells[masters[name]]["inputs"])
                    if pins.get(pin) not in (None, low)]
            uses += [f"{pin} drives {pins[pin]}" for pin in sorted(cells[masters[name]]["outputs"])
                     if pins.get(pin) is not None and others(pins[pin], name, pin)]
            if uses:
                add("listed", f"{name} is used but not in the patch list ({', '.join(uses)})")

    # LISTED SPARES
    for name, row in sorted(used.items()):
        if name not in masters:
            add("connected", f"{name} of the patch list is not in the design")
            continue
        master = masters[name]
        if short(master) != row["cell"]:
            add("connected", f"the patch list gives {name} as {row['cell']}, but it is {short(master)}")
            continue
        low = tie_net(row["island"])
        inputs, outputs = cells[master]["inputs"], cells[master]["outputs"]
        for pin in sorted((inputs | outputs) - set(row["pins"])):
            add("connected", f"{name} {pin} is not in the patch list")
        for pin, listed_net in sorted(row["pins"].items()):
            net = connections.get(name, {}).get(pin)
            if pin not in inputs | outputs:
                add("connected", f"{name} has no signal pin {pin}, which the patch list puts on {listed_net}")
            elif net is None:
                add("connected", f"{name} {pin} is not connected, listed on {listed_net}")
            elif net == low:
                add("connected", f"{name} {pin} is still on the tie net {low}, listed on {listed_net}")
            elif net != listed_net:
                add("connected", f"{name} {pin} is on {net}, listed on {listed_net}")
            elif pin in outputs and not loads(net, name, pin):
                add("connected", f"{name} {pin} drives {net}, which has no load")


def check_netlist_match(layout, netlist, faults):
    in_layout, in_netlist = spare_set(*layout), spare_set(*netlist)
    for name in sorted(in_layout - in_netlist):
        faults.append(("counts", "netlist", f"netlist: {name} is in the DEF but not in the netlist"))
    for name in sorted(in_netlist - in_layout):
        faults.append(("counts", "netlist", f"netlist: {name} is in the netlist but not in the DEF"))


def check_placement(layout, islands, ties, cells, settings, faults):
    """Halos, status, regions and the reach of every register, on the DEF."""
    components = layout["components"]

    def add(rule, text):
        faults.append((rule, "DEF", f"DEF: {text}"))

    halo = settings["halo"]
    srams = {name: outline(c, cells) for name, c in components.items()
             if c["master"] == settings["sram_master"] and c["x"] is not None}
    if not srams:
        raise Failure(f"no placed {settings['sram_master']} in the DEF")
    keep_outs = {name: (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)
                 for name, b in srams.items()}

    # HALOS, STATUS AND REGIONS
    centres = {}
    for island in sorted(set(islands) | set(ties)):
        members = sorted(islands.get(island, []) + ([ties[island]] if island in ties else []))
        points = []
        for name in members:
            component = components[name]
            if component["status"] != "FIXED":
                add("fixed", f"{name} is {component['status']}, not FIXED")
            if component["x"] is None:
                continue
            box = outline(component, cells)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            for sram, keep_out in sorted(keep_outs.items()):
                if overlaps(box, keep_out):
                    add("halo", f"{name} lies in the halo of {sram}")
            lane = LANE_ISLAND.match(island)
            if lane and component["region"] != f"lane{lane.group(1)}_band":
                add("region", f"{name} is in region {component['region'] or 'none'}, not lane{lane.group(1)}_band")
        if points:
            centres[island] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # REACH
    spare_names = spare_set(islands, ties)
    registers = [(name, c) for name, c in components.items() if REGISTER.match(c["master"]) and name not in spare_names]
    if not registers:
        raise Failure("no register in the DEF")
    if not centres:
        raise Failure("no placed spare island in the DEF")
    reach = {island: [0, 0.0] for island in centres}
    worst = (None, None, -1.0)
    for name, component in registers:
        if component["x"] is None:
            add("reach", f"register {name} is not placed")
            continue
        box = outline(component, cells)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        island, distance = min(((island, abs(x - cx) + abs(y - cy)) for island, (cx, cy) in centres.items()),
                               key=lambda item: item[1])
        reach[island][0] += 1
        reach[island][1] = max(reach[island][1], distance)
        if distance > worst[2]:
            worst = (name, island, distance)
        if distance > settings["reach"]:
            add("reach", f"register {name} is {distance:.1f} um from its nearest island {island}, over {settings['reach']:.1f} um")
    return centres, reach, worst, len(registers)


# REPORT
def short(master):
    return re.sub(r"^sky130_fd_sc_hd__", "", master)


def report(settings, paths, counts, centres, reach, worst, register_count, faults, use=None):
    lines = [f"Spare cells of {paths['design']}", f"DEF      {paths['def']}", f"netlist  {paths['netlist']}"]
    if use is not None:
        lines.append(f"Patches  {paths['patch_list']}")
    lines += [f"Plan     {len(settings['islands'])} islands of {sum(settings['mix'].values())} spares and one "
              f"{settings['tie']} tie cell, reach {settings['reach']:.1f} um, SRAM halo {settings['halo']:.1f} um", ""]

    # COUNT TABLE
    masters = list(settings["mix"])
    for found, _ in counts.values():
        masters += [master for master in found if master not in masters]
    widths = [max(len(short(master)), 3) for master in masters]
    header = f"{'island':10}" + "".join(f" {short(m):>{w}}" for m, w in zip(masters, widths)) + "  tie  cells"
    lines += ["ISLAND CELLS (DEF)", header]

    def row(label, found, tie):
        cells = sum(found.values()) + tie
        return f"{label:10}" + "".join(f" {found.get(m, 0):>{w}}" for m, w in zip(masters, widths)) + f"  {tie:>3}  {cells:>5}"

    lines.append(row("plan", settings["mix"], 1))
    total = {}
    tie_total = 0
    for island, (found, tie) in counts.items():
        lines.append(row(island, found, tie))
        tie_total += tie
        for master, count in found.items():
            total[master] = total.get(master, 0) + count
    lines += [row("total", total, tie_total), ""]

    # USE TABLE
    if use is not None:
        lines += ["SPARE USE (DEF, the spares that the patch list names)", f"{'island':10} {'used':>5} {'free':>5}  used spares"]
        used_total = 0
        by_cell = {}
        for island, (found, _) in counts.items():
            names = use.get(island, [])
            used_total += len(names)
            for _, master in names:
                by_cell[short(master)] = by_cell.get(short(master), 0) + 1
            listed = ", ".join(f"{index} {short(master)}" for index, master in names) or "-"
            lines.append(f"{island:10} {len(names):5d} {sum(found.values()) - len(names):5d}  {listed}")
        lines.append(f"{'total':10} {used_total:5d} {sum(total.values()) - used_total:5d}")
        lines.append("Used by cell: " + (", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())) or "none"))
        lines.append("")

    # REACH TABLE
    lines += [f"REGISTER REACH (DEF, x plus y to the nearest island centre, {register_count} registers)",
              f"{'island':10} {'centre x':>9} {'centre y':>9} {'registers':>9} {'farthest':>9}"]
    for island in counts:
        if island in centres:
            x, y = centres[island]
            farthest = f"{reach[island][1]:9.1f}" if reach[island][0] else f"{'-':>9}"
            lines.append(f"{island:10} {x:9.1f} {y:9.1f} {reach[island][0]:9d} {farthest}")
        else:
            lines.append(f"{island:10} {'-':>9} {'-':>9} {'-':>9} {'-':>9}")
    if worst[0]:
        lines.append(f"Worst register {worst[0]}, {worst[2]:.1f} um from island {worst[1]} (reach {settings['reach']:.1f} um)")
    lines.append("")

    # RULES
    rules = RULES + (LIST_RULES if use is not None else [])
    lines += ["RULES", f"{'rule':44} {'DEF':>7} {'netlist':>8}"]
    for rule, title in rules:
        cells = []
        for view in ("DEF", "netlist"):
            if view == "netlist" and rule in ("halo", "fixed", "region", "reach"):
                cells.append("-")
                continue
            count = sum(1 for fault in faults if fault[0] == rule and fault[1] == view)
            cells.append(f"FAIL {count}" if count else "pass")
        lines.append(f"{title:44} {cells[0]:>7} {cells[1]:>8}")
    lines.append("")

    # FAULTS
    if faults:
        lines.append("FAULTS")
        for rule, _ in rules:
            listed = [text for kind, _, text in faults if kind == rule]
            lines += listed[:REPORTED_PER_RULE]
            if len(listed) > REPORTED_PER_RULE:
                lines.append(f"... and {len(listed) - REPORTED_PER_RULE} more of the rule '{dict(rules)[rule]}'")
        lines += ["", f"Spare cells: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}"]
        return lines
    spares = sum(total.values())
    usage = ""
    if use is not None:
        used_total = sum(len(names) for names in use.values())
        usage = f", {used_total} used as the patch list gives and {spares - used_total} free"
    lines.append(f"Spare cells: PASS, {len(counts)} islands, {spares + tie_total} cells ({spares} spares and "
                 f"{tie_total} tie cells){usage}, {register_count} registers within {worst[2]:.1f} um of an island "
                 f"(reach {settings['reach']:.1f} um)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="flow settings (flow/settings.tcl)")
    parser.add_argument("--def", dest="layout", default="build/flow/6_final.def", help="final DEF")
    parser.add_argument("--netlist", default="build/flow/6_final.v", help="final netlist")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--patch-list", help="patch list of a metal-only fix, which names every spare that it uses")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        cells = read_lef(settings["lef"])
        layout = read_def(args.layout, cells)
        netlist = read_netlist(args.netlist, layout["design"])
        for master in netlist["masters"].values():
            if master not in cells:
                raise Failure(f"{args.netlist}: no LEF for {master}")
        used = None
        if args.patch_list:
            patches = patch_list.read(args.patch_list, settings["prefix"], settings["islands"])
            used = {def_name(name): dict(row, pins={pin: def_name(net) for pin, net in row["pins"].items()})
                    for name, row in patches["spares"].items()}
        faults = []
        islands, ties, counts = check_view("DEF", layout, cells, settings, faults, used)
        if not islands and not ties:
            raise Failure(f"{args.layout}: no spare cell named {settings['prefix']}_*")
        netlist_islands, netlist_ties, _ = check_view("netlist", netlist, cells, settings, faults, used)
        if not netlist_islands and not netlist_ties:
            raise Failure(f"{args.netlist}: no spare cell named {settings['prefix']}_*")
        check_netlist_match((islands, ties), (netlist_islands, netlist_ties), faults)
        centres, reach, worst, register_count = check_placement(layout, islands, ties, cells, settings, faults)
    except (OSError, Failure, patch_list.PatchListError, KeyError, ValueError, IndexError, AttributeError) as error:
        lines = [f"SPARE CELLS ERROR: {error}", "Spare cells: ERROR, the check could not run"]
    else:
        table = {island: (counts[island], 1 if island in ties else 0) for island in counts}
        paths = {"design": layout["design"], "def": args.layout, "netlist": args.netlist, "patch_list": args.patch_list}
        use = None
        if used is not None:
            use = {}
            for name in sorted(used, key=lambda name: int(name.rsplit("_", 1)[1])):
                if name in layout["masters"]:
                    use.setdefault(used[name]["island"], []).append((name.rsplit("_", 1)[1], layout["masters"][name]))
        lines = report(settings, paths, table, centres, reach, worst, register_count, faults, use)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        try:
            with open(args.report, "w") as output:
                output.write(text)
        except OSError as error:
            print(f"SPARE CELLS ERROR: {error}")
            return 2
    if lines[-1].startswith("Spare cells: ERROR"):
        return 2
    return 1 if lines[-1].startswith("Spare cells: FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
