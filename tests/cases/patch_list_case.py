#!/usr/bin/env python3
"""Write a test patch list for the final layout at hand, the DEF and netlist patched as it gives, and bad lists and layouts for the checks and the patch-list readers."""

import argparse
import os
import re
import sys

from spare_bad import def_connect, split_nets, verilog_connect

FLOP = "sky130_fd_sc_hd__sdfrtp_1"
INVERTER = "sky130_fd_sc_hd__inv_2"
GATE = "sky130_fd_sc_hd__sdlclkp_2"
FLOP_PINS = ("CLK", "RESET_B", "D", "SCD", "SCE")
SPARE_PINS = {FLOP: (FLOP_PINS, "Q"), INVERTER: (("A",), "Y"), GATE: (("CLK", "GATE", "SCE"), "GCLK")}
TREE_CELL = re.compile(r"clkbuf|clkinv|clkdlybuf|__buf_|__inv_")
SRAM = "u_store1.u_bank1.u_macro"
SHADOW = "eco_case_shadow"
SHADOW_CLOCK = "eco_case_shadow_clk"
UNCLOCKED = "eco_case_unclocked"
SOURCE = re.compile(r"^Spare clock: (\S+) of island (\S+) (?:at -?\d+ -?\d+ um takes (\S+) of the (\w+) tree at -?\d+ -?\d+ um, "
                    r"\d+ um away, lead \d+\.\d+ ns on the registers' median \d+\.\d+ ns"
                    r"|has no net of the (\w+) tree with a lead of \d+\.\d+ to \d+\.\d+ ns)$")


# SETTINGS
def setting(path, name):
    block = os.path.join(os.path.dirname(path), "blocks", os.environ.get("FLOW_BLOCK", "vitebsk_csm"), "settings.tcl")
    text = open(path).read() + (open(block).read() if os.path.exists(block) else "")
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        sys.exit(f"patch_list_case.py: {path} sets no {name}")
    return match.group(1).strip("{}").split()


# DEF
def read_layout(layout):
    """Place and master of every component, and the terms of every net with the net of every pin."""
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", layout, re.M | re.S).group(1)
    for name, master, x, y in re.findall(r"^ *- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body, re.M):
        components[name] = (master, int(x), int(y))
    _, _, nets_text, _ = split_nets(layout)
    nets = {}
    pin_net = {}
    for statement in nets_text.split(";"):
        head = statement.split(" + ")[0]
        name = re.match(r"\s*- (\S+)", head)
        if not name:
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name.group(1)] = terms
        for term in terms:
            pin_net[term] = name.group(1)
    return components, nets, pin_net


def strip_wires(layout):
    """The DEF without the wires of its signal nets, so that a check times it on the placement estimate."""
    before, count, nets, after = split_nets(layout)
    return before + f"NETS {count} ;\n" + re.sub(r"\s*\+ ROUTED [^;]*", " ", nets) + after


def def_disconnect(layout, inst, pin):
    before, count, nets, after = split_nets(layout)
    nets, found = re.subn(rf" ?\( {re.escape(inst)} {pin} \)", "", nets)
    if found != 1:
        sys.exit(f"patch_list_case.py: {inst} {pin} is on {found} nets")
    return before + f"NETS {count} ;\n" + nets + after


def netlist_pins(netlist, inst, pins):
    """The netlist connection of some pins of an instance named as in the DEF."""
    name = re.sub(r"\\(.)", r"\1", inst)
    instance = re.search(rf"^ *\S+ \\?{re.escape(name)}\s*\((.*?)\);", netlist, re.M | re.S)
    if not instance:
        sys.exit(f"patch_list_case.py: no instance {name} in the netlist")
    found = {}
    for pin in pins:
        connection = re.search(rf"\.{pin}\((\\\S+ |[^\s()]+)\)", instance.group(1))
        if not connection:
            sys.exit(f"patch_list_case.py: {name} {pin} is not connected in the netlist")
        found[pin] = connection.group(1)
    return found


# CLOCK TREE
def tree_cell(components, inst):
    return inst in components and TREE_CELL.search(components[inst][0])


def nets_above(components, nets, pin_net, net):
    """A clock net and the tree nets above it, through buffers, inverters and delay cells."""
    found = [net]
    while len(found) < 64:
        drivers = [inst for inst, pin in nets.get(found[-1], []) if pin in ("X", "Y") and tree_cell(components, inst)]
        if len(drivers) != 1 or (drivers[0], "A") not in pin_net:
            break
        found.append(pin_net[(drivers[0], "A")])
    return found


def registers_beneath(components, nets, pin_net, net):
    """Register clock pins beneath a tree net, through buffers, inverters and delay cells."""
    registers = []
    pending = [net]
    while pending:
        for inst, pin in nets.get(pending.pop(), []):
            if pin == "A" and tree_cell(components, inst):
                pending += [pin_net[(inst, output)] for output in ("X", "Y") if (inst, output) in pin_net]
            elif pin == "CLK" and components.get(inst, ("",))[0] == FLOP:
                registers.append(inst)
    return registers


def spare_clocks(path):
    """The lines of the tree stage's listing of spare clock gates, by island."""
    if not os.path.exists(path):
        sys.exit(f"patch_list_case.py: no spare clock listing at {path}")
    listing = {}
    for line in open(path).read().splitlines():
        if not line.strip():
            continue
        match = SOURCE.match(line)
        if not match:
            sys.exit(f"patch_list_case.py: {path}: unparsed line: {line[:100]}")
        listing.setdefault(match.group(2), []).append(match)
    return listing


def spare_clock(path, listing, island):
    """The gate and the tree net that the listing gives for an island's spare clock gate."""
    found = listing.get(island, [])
    if len(found) != 1:
        sys.exit(f"patch_list_case.py: {path} has {len(found)} lines for island {island}, not one")
    gate, _, net, tree, missing = found[0].groups()
    if net is None:
        sys.exit(f"patch_list_case.py: {path} gives no net of the {missing} tree for {gate}")
    return gate, net, tree


# CHOICES
def free_spares(components, pin_net, prefix, master):
    """Spares of a master whose inputs are all on their island's tie net and whose output is open."""
    spares = []
    inputs, output = SPARE_PINS[master]
    for name, (cell, x, y) in components.items():
        match = re.match(rf"^{re.escape(prefix)}_(.+)_(\d+)$", name)
        if not match or cell != master:
            continue
        low = f"{prefix}_{match.group(1)}_low"
        if all(pin_net.get((name, pin)) == low for pin in inputs) and (name, output) not in pin_net:
            spares.append((name, match.group(1), x, y))
    return sorted(spares, key=lambda spare: (spare[1], int(spare[0].rsplit("_", 1)[1])))


def choose_register(components, nets, pin_net, prefix, spares, placed_pin_net, clock_fits):
    """A register whose output feeds one scan input on its own clock leaf, beside the nearest free spare
    flop whose island can clock it. Its reset, scan enable and output nets must have the same names
    in the placement."""
    best = None
    for name, (cell, x, y) in components.items():
        if cell != FLOP or name.startswith(prefix + "_"):
            continue
        pins = {pin: pin_net.get((name, pin)) for pin in FLOP_PINS + ("Q",)}
        if None in pins.values() or any(placed_pin_net.get((name, pin)) != pins[pin] for pin in ("RESET_B", "SCE", "Q")):
            continue
        scan_loads = [inst for inst, pin in nets[pins["Q"]] if pin == "SCD" and inst != name]
        if len(scan_loads) != 1 or pin_net.get((scan_loads[0], "CLK")) != pins["CLK"]:
            continue
        for spare, island, spare_x, spare_y in spares:
            distance = abs(spare_x - x) + abs(spare_y - y)
            if (best is None or (distance, name, spare) < best[:3]) and clock_fits(name, pins["CLK"], island):
                best = (distance, name, spare, island, scan_loads[0], pins)
    if best is None:
        sys.exit("patch_list_case.py: no register of the layout feeds a single scan input on its own clock leaf "
                 "beneath the tree net of a spare flop's island")
    return best[1:]


def spare_row(name, cell, function, pins):
    return f'spare {name} {cell} "{function}" ' + " ".join(f"{pin}={net}" for pin, net in pins.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="flow settings (flow/settings.tcl)")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("placed", help="DEF of the placement, to which the list must apply too")
    parser.add_argument("spare_clocks", help="the tree stage's listing of the source net of each spare clock gate")
    parser.add_argument("folder", help="folder for the lists, the patched DEF and netlist and the table of refusals")
    args = parser.parse_args()
    prefix = setting(args.settings, "spare_prefix")[0]
    if "nowhere" in setting(args.settings, "spare_islands"):
        sys.exit("patch_list_case.py: the plan has an island named nowhere, which the bad lists take for a missing one")
    layout = strip_wires(open(args.layout).read())
    netlist = open(args.netlist).read()
    components, nets, pin_net = read_layout(layout)
    _, _, placed_pin_net = read_layout(strip_wires(open(args.placed).read()))

    # SHADOW FLOP
    # The free spare flop nearest to a register takes the register's output, and joins the
    # register's scan chain right behind it. Its output only feeds the scan input of the next flop,
    # so the function of the design stays as it was. An island whose gate the listing gives no tree
    # net for cannot clock a shadow (the lane islands of the deep-store derivative), so it is skipped.
    listing = spare_clocks(args.spare_clocks)
    sources = {island: next((match.group(3) for match in matches if match.group(3)), None) for island, matches in listing.items()}
    gates = {island: name for name, island, _, _ in free_spares(components, pin_net, prefix, GATE) if sources.get(island)}
    flops = [flop for flop in free_spares(components, pin_net, prefix, FLOP) if flop[1] in gates]

    # The register's leaf must hang from the island's net, below it and not behind a clock gate, and
    # a register beneath that net must share the register's placed clock net, as the clock row needs.
    roots = {}
    placed_clocks = {}

    def root(net):
        if net not in roots:
            roots[net] = nets_above(components, nets, pin_net, net)[-1]
        return roots[net]

    def clock_fits(register, leaf, island):
        source = sources[island]
        if source not in nets or source == leaf or root(source) != root(leaf):
            return False
        if source not in placed_clocks:
            placed_clocks[source] = {placed_pin_net.get((name, "CLK")) for name in registers_beneath(components, nets, pin_net, source)
                                     if not name.startswith(prefix + "_")}
        return placed_pin_net.get((register, "CLK")) in placed_clocks[source]

    register, shadow, island, follower, pins = choose_register(components, nets, pin_net, prefix, flops, placed_pin_net, clock_fits)

    # SHADOW CLOCK
    # The island's spare gate clocks the shadow from the tree net that the listing names. The gate
    # opens while the register is high, so the shadow sets once the register has been high and
    # holds until reset. Scan enable opens it in shift, so the chain still shifts through it.
    gate, source, tree = spare_clock(args.spare_clocks, listing, island)
    if gate != gates[island]:
        sys.exit(f"patch_list_case.py: {args.spare_clocks} gives {gate} for island {island}, whose free clock gate is {gates[island]}")
    leaf_root = nets_above(components, nets, pin_net, pins["CLK"])[-1]
    if source not in nets or nets_above(components, nets, pin_net, source)[-1] != leaf_root or source == pins["CLK"]:
        sys.exit(f"patch_list_case.py: {source} of the {tree} tree is not on the tree of {register}'s leaf {pins['CLK']} in {args.layout}")
    beneath = [name for name in registers_beneath(components, nets, pin_net, source) if not name.startswith(prefix + "_")]
    # Before the tree is built the clock row's register gives the gate's clock net, so it must be a
    # register on the same placed net as the copied one.
    same = [name for name in sorted(beneath) if placed_pin_net.get((name, "CLK")) == placed_pin_net.get((register, "CLK"))]
    if not same:
        sys.exit(f"patch_list_case.py: no register beneath {source} shares the placed clock net of {register}")
    clock_register = register if register in same else same[0]
    gate_wiring = {"CLK": source, "GATE": pins["Q"], "SCE": pins["SCE"], "GCLK": SHADOW_CLOCK}
    wiring = {"CLK": SHADOW_CLOCK, "RESET_B": pins["RESET_B"], "D": pins["Q"], "SCD": pins["Q"], "SCE": pins["SCE"], "Q": SHADOW}
    shadow_rows = [spare_row(gate, "sdlclkp_2", f"clock of the shadow of {register}", gate_wiring),
                   spare_row(shadow, "sdfrtp_1", f"shadow of {register}", wiring),
                   f"clock {source} {clock_register}",
                   f'rewire {follower} SCD {SHADOW} "the chain passes through the shadow"']
    left = next(name for name, at, _, _ in flops if at == island and name != shadow)
    inverter = next(name for name, at, _, _ in free_spares(components, pin_net, prefix, INVERTER) if at == island)
    elsewhere = sorted(name for name, (cell, _, _) in components.items() if cell == FLOP and not name.startswith(prefix + "_")
                       and pin_net.get((name, "CLK")) not in (None, pins["CLK"]) and name not in beneath)[0]

    # PATCHED COPY
    connections = netlist_pins(netlist, register, ("RESET_B", "Q", "SCE"))
    if not re.search(rf"\.\w+\({re.escape(source)}\)", netlist):
        sys.exit(f"patch_list_case.py: no pin on {source} in the netlist")
    netlist_gate_wiring = {"CLK": source, "GATE": connections["Q"], "SCE": connections["SCE"], "GCLK": SHADOW_CLOCK}
    netlist_wiring = {"CLK": SHADOW_CLOCK, "RESET_B": connections["RESET_B"], "D": connections["Q"],
                      "SCD": connections["Q"], "SCE": connections["SCE"], "Q": SHADOW}
    patched = layout
    for inst, def_wiring, verilog_wiring in ((gate, gate_wiring, netlist_gate_wiring), (shadow, wiring, netlist_wiring)):
        for pin, net in def_wiring.items():
            patched = def_connect(patched, inst, pin, net)
            netlist = verilog_connect(netlist, inst, pin, verilog_wiring[pin])
    patched = def_connect(patched, follower, "SCD", SHADOW)
    netlist = verilog_connect(netlist, follower, "SCD", SHADOW)

    # BAD COPY
    # Beside the shadow, one SRAM clock pin is left open and one register is clocked by a net
    # without a driver, so that the clock report's own checks are seen to hold with a list.
    bad = def_disconnect(patched, SRAM, "clk1")
    bad = def_connect(bad, elsewhere, "CLK", UNCLOCKED)

    # LEAF GATE
    # The same patch with the gate on the register's leaf net, which the integration notes forbid
    # (Connecting a spare). The shadow then comes a gate's delay after the leaf, beyond the rest of
    # the tree.
    leaf_gate = def_connect(patched, gate, "CLK", pins["CLK"])
    leaf_rows = [spare_row(gate, "sdlclkp_2", f"clock of the shadow of {register}", dict(gate_wiring, CLK=pins["CLK"])),
                 shadow_rows[1], f"clock {pins['CLK']} {register}", shadow_rows[3]]

    os.makedirs(args.folder, exist_ok=True)

    def write(name, text):
        with open(os.path.join(args.folder, name), "w") as output:
            output.write(text)

    title = [f"# Made by patch_list_case.py from {args.layout}, a test of the checks and no fix.", ""]
    write("unpatched.def", layout)
    write("patched.def", patched)
    write("patched.v", netlist)
    write("bad.def", bad)
    write("leaf_gate.def", leaf_gate)
    write("shadow.txt", "\n".join(title + shadow_rows) + "\n")
    write("leaf_gate.txt", "\n".join(title + leaf_rows) + "\n")

    # The shadow and its gate are used but not listed, and another flop of the island is listed but
    # left tied.
    left_rows = [spare_row(left, "sdfrtp_1", "listed and left tied", dict(wiring, CLK=pins["CLK"], Q="eco_case_left")),
                 f"clock {pins['CLK']} {register}"]
    write("unlisted.txt", "\n".join(title + left_rows) + "\n")

    # REFUSALS
    # Lists that both readers refuse, and lists that they read but that do not fit the layout,
    # which the ECO stage must refuse before it moves a pin.
    gate_spare, spare, clock, rewire = shadow_rows
    reader = [
        ("unparsed", [f'spare {shadow} sdfrtp_1 "shadow CLK={pins["CLK"]}'], "unparsed line"),
        ("kind", [spare.replace("spare ", "spares ", 1)], "unknown row kind spares"),
        ("short", [f'spare {shadow} sdfrtp_1 "shadow"'], "a spare row is"),
        ("not_spare", [spare_row(register, "sdfrtp_1", "a register", {"D": pins["D"]})], f"{register} is not a spare"),
        ("island", [spare_row(f"{prefix}_nowhere_3", "inv_2", "no island", {"A": pins["Q"], "Y": "eco_case_x"})],
         f"{prefix}_nowhere_3 is in island nowhere, which is not a planned island"),
        ("tie", [spare_row(f"{prefix}_{island}_tie", "conb_1", "the tie cell", {"LO": "eco_case_x"})],
         f"{prefix}_{island}_tie is not a spare"),
        ("twice", [spare, spare], f"{shadow} is listed again, first on line 3"),
        ("pin_form", [spare + " CLK"], f"pin CLK of {shadow} is not PIN=NET"),
        ("pin_twice", [spare + f" CLK={pins['CLK']}"], f"pin CLK of {shadow} is listed twice"),
        ("rewire_form", [spare, rewire.rsplit(' "', 1)[0]], "a rewire row is"),
        ("rewire_spare", [spare, f'rewire {shadow} D {pins["D"]} "a spare pin"'], f"{shadow} is a spare, whose pins its spare row lists"),
        ("rewire_pin", [spare, f'rewire {follower} SCD={SHADOW} {SHADOW} "pin and net joined"'], "rewire takes PIN NET"),
        ("rewire_twice", [spare, rewire, rewire], f"{follower} SCD is rewired again, first on line 4"),
        ("clock_form", [spare, f"clock {pins['CLK']}"], "a clock row is"),
        ("clock_twice", [spare, clock, clock], f"clock net {source} is listed again, first on line 4"),
    ]
    missing = f"{prefix}_{island}_99"
    other_clock = pin_net[(elsewhere, "CLK")]
    fits = [
        ("no_spare", [spare_row(missing, "inv_2", "no such spare", {"A": pins["Q"], "Y": SHADOW}), rewire],
         f"patch list: no instance {missing}"),
        ("cell", [spare.replace(" sdfrtp_1 ", " inv_2 ", 1), rewire], f"patch list: {shadow} is a {FLOP}, not a {INVERTER}"),
        ("pin_left", [spare.replace(f" RESET_B={pins['RESET_B']}", ""), rewire], f"patch list: pin RESET_B of {shadow} is not listed"),
        ("pin_unknown", [spare + f" A={pins['Q']}", rewire], f"patch list: {shadow} has no pin A"),
        ("net", [spare.replace(f" D={pins['Q']}", " D=case_missing_net"), rewire], "patch list: no net case_missing_net"),
        ("gate_pin_left", [gate_spare.replace(f" SCE={pins['SCE']}", ""), spare, clock, rewire],
         f"patch list: pin SCE of {gate} is not listed"),
        ("clock_register", [gate_spare, spare, rewire, f"clock {source} case_missing_register"],
         f"patch list: no register case_missing_register of the clock row of {source}"),
        ("clock_leaf", [gate_spare, spare, rewire, f"clock {source} {elsewhere}"],
         f"patch list: register {elsewhere} of the clock row of {source} is on {other_clock}"),
        ("no_driver", shadow_rows + [f'rewire {elsewhere} SCD eco_case_typo "a net that no spare drives"'],
         "patch list: new net eco_case_typo has no driver in the list"),
        ("no_load", [gate_spare, spare, clock], f"patch list: new net {SHADOW} has no load in the list"),
        ("driven", [gate_spare, spare.replace(f"Q={SHADOW}", f"Q={pins['Q']}")],
         f"patch list: {shadow} Q would drive {pins['Q']}, which {register} Q drives"),
        ("two_drivers", shadow_rows + [spare_row(inverter, "inv_2", "a second driver", {"A": pins["Q"], "Y": SHADOW})],
         f"patch list: net {SHADOW} gets 2 drivers"),
        ("no_cell", [spare, f'rewire case_missing_cell A {SHADOW} "no such cell"'], "patch list: no instance case_missing_cell"),
    ]
    os.makedirs(os.path.join(args.folder, "refusals"), exist_ok=True)
    table = []
    for kind, cases in (("reader", reader), ("layout", fits)):
        for name, rows, expected in cases:
            path = os.path.join(args.folder, "refusals", f"{name}.txt")
            with open(path, "w") as output:
                output.write("\n".join(title + rows) + "\n")
            table.append(f"{kind}\t{path}\t{expected}")
    table.append(f"reader\t{os.path.join(args.folder, 'refusals', 'absent.txt')}\tcannot be read")
    write("refusals.tsv", "\n".join(table) + "\n")

    print(f"Shadow: {shadow} behind {register}, ahead of {follower} on its chain, clocked by {gate} from {source} "
          f"of the {tree} tree (clock row {clock_register}), from the leaf {pins['CLK']} in leaf_gate.def; "
          f"{left} listed and left tied; {SRAM} clk1 open and {elsewhere} on {UNCLOCKED} in bad.def; "
          f"{len(reader) + 1} lists for the readers and {len(fits)} for the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
