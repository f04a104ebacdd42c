#!/usr/bin/env python3
"""Write a DEF and netlist with broken spare islands from a good final layout, and a patched pair with its patch list, for the spare report."""

import argparse
import os
import re
import sys

SRAM = "u_store1.u_bank0.u_macro"
REGISTER = "sky130_fd_sc_hd__sdfxtp_1"
COPIED = "sky130_fd_sc_hd__sdfrtp_1"


def once(pattern, replace, text):
    text, count = re.subn(pattern, replace, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"spare_bad.py: nothing matches {pattern}")
    return text


def drop(text, keyword, pattern):
    """Drop the statements of a DEF section that match, and set the section's count to the rest."""
    head = re.search(rf"^{keyword} (\d+) ;\n", text, re.M)
    end = text.index(f"END {keyword}", head.end())
    statements = re.findall(r"\s*-.*?;\n", text[head.end():end], re.S)
    kept = [statement for statement in statements if not re.match(pattern, statement.strip())]
    return text[:head.start()] + f"{keyword} {len(kept)} ;\n" + "".join(kept) + text[end:]


def split_nets(layout):
    head = re.search(r"^NETS (\d+) ;\n", layout, re.M)
    end = layout.index("END NETS", head.end())
    return layout[:head.start()], int(head.group(1)), layout[head.end():end], layout[end:]


def def_connect(layout, inst, pin, net):
    """Move a pin onto a net of the DEF, which is made if it is new."""
    before, count, nets, after = split_nets(layout)
    nets = re.sub(rf" ?\( {re.escape(inst)} {pin} \)", "", nets)
    nets, found = re.subn(rf"^( *- {re.escape(net)} )", lambda m: f"{m.group(1)}( {inst} {pin} ) ", nets, count=1, flags=re.M)
    if not found:
        nets += f"    - {net} ( {inst} {pin} ) + USE SIGNAL ;\n"
        count += 1
    return before + f"NETS {count} ;\n" + nets + after


def verilog_connect(netlist, inst, pin, connection):
    """Move a pin of a netlist instance onto a connection, declaring a new net."""
    name = re.sub(r"\\(.)", r"\1", inst)
    instance = re.search(rf"^ *\S+ \\?{re.escape(name)}\s*\((.*?)\);", netlist, re.M | re.S)
    if not instance:
        sys.exit(f"spare_bad.py: no instance {name} in the netlist")
    body, found = re.subn(rf"\.{pin}\((\\\S+ |[^\s()]*)\)", lambda m: f".{pin}({connection})", instance.group(1))
    if not found:
        body += f",\n    .{pin}({connection})"
    netlist = netlist[:instance.start(1)] + body + netlist[instance.end(1):]
    if connection.startswith("eco_") and not re.search(rf"^ *wire {connection};", netlist, re.M):
        netlist = once(r"^( *wire )", lambda m: f" wire {connection};\n{m.group(1)}", netlist)
    return netlist


def register_pins(layout, netlist, master):
    """The first register of a master whose name has a bus index, with the DEF net and netlist connection of each pin."""
    register = re.search(rf"^ *- ((?!spare_)\S+\\\[\S+) {master} ", layout, re.M).group(1)
    _, _, nets, _ = split_nets(layout)
    pins = {}
    for pin in ("CLK", "D", "RESET_B", "SCD", "SCE", "Q"):
        net = re.search(rf"^ *- (\S+) [^;]*?\( {re.escape(register)} {pin} \)", nets, re.M).group(1)
        pins[pin] = [net]
    name = re.sub(r"\\(.)", r"\1", register)
    instance = re.search(rf"^ *{master} \\?{re.escape(name)}\s*\((.*?)\);", netlist, re.M | re.S)
    for pin in pins:
        pins[pin].append(re.search(rf"\.{pin}\((\\\S+ |[^\s()]+)\)", instance.group(1)).group(1))
    return register, pins


def patch(layout, netlist, inst, pin, net, connection):
    return def_connect(layout, inst, pin, net), verilog_connect(netlist, inst, pin, connection)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="good final DEF")
    parser.add_argument("netlist", help="good final netlist")
    parser.add_argument("folder", help="folder for the bad and patched DEF and netlist and the patch list")
    parser.add_argument("--driver-island", default="lane1w", help="island whose first spare drives a net")
    parser.add_argument("--moved-island", default="ch1r1s", help="island whose first spare moves into a halo")
    parser.add_argument("--gone-island", default="ch2gap", help="island taken out")
    parser.add_argument("--copy-island", default="gap1", help="island whose flop and NAND are wired as listed")
    parser.add_argument("--open-island", default="gap2", help="island whose listed gates are left open, half wired or misnamed")
    parser.add_argument("--unlisted-island", default="gap3", help="island whose OR gate is used off the list")
    args = parser.parse_args()
    GONE = args.gone_island
    DRIVER = [f"spare_{args.driver_island}_0", "Y"]
    MOVED = f"spare_{args.moved_island}_0"
    COPY = f"spare_{args.copy_island}_13"
    COMPARE = f"spare_{args.copy_island}_3"
    LEFT = f"spare_{args.open_island}_5"
    HALF = f"spare_{args.open_island}_7"
    MISNAMED = f"spare_{args.open_island}_9"
    UNLISTED = f"spare_{args.unlisted_island}_8"
    layout = open(args.layout).read()
    netlist = open(args.netlist).read()

    # ISLAND REMOVED
    layout = drop(layout, "COMPONENTS", rf"- spare_{GONE}_\w+ ")
    layout = drop(layout, "NETS", rf"- spare_{GONE}_low ")
    netlist = re.sub(rf"^ *\S+ spare_{GONE}_\w+ \(.*?\);\n", "", netlist, flags=re.M | re.S)
    netlist = once(rf"^ *wire spare_{GONE}_low;\n", "", netlist)

    # SPARE OUTPUT ON A REGISTER INPUT
    # The first functional register of this master in the DEF lends its D net, in both views.
    register = re.search(rf"^ *- ((?!spare_)\S+) {REGISTER} ", layout, re.M).group(1)
    net = re.search(rf"^ *- (\S+) [^;]*\( {re.escape(register)} D \)", layout, re.M).group(1)
    layout = once(rf"^( *- {re.escape(net)} )", lambda m: f"{m.group(1)}( {DRIVER[0]} {DRIVER[1]} ) ", layout)
    name = re.sub(r"\\(.)", r"\1", register)
    instance = re.search(rf"^ *{REGISTER} \\?{re.escape(name)}\s*\((.*?)\);", netlist, re.M | re.S)
    connection = re.search(r"\.D\((\\\S+ |[^\s()]+)\)", instance.group(1)).group(1)
    netlist = once(rf"^( *\S+ {DRIVER[0]} \(.*?)\);", lambda m: f"{m.group(1)},\n    .{DRIVER[1]}({connection}));", netlist)

    # SPARE IN AN SRAM HALO
    # The spare goes 5 um west of the SRAM's west edge and 20 um above its south edge.
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
    x, y = re.search(rf"^ *- {re.escape(SRAM)} \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", layout, re.M).groups()
    place = f"( {int(x) - 5 * scale} {int(y) + 20 * scale} )"
    layout = once(rf"^( *- {MOVED} \S+ \+ FIXED )\( -?\d+ -?\d+ \)", lambda m: m.group(1) + place, layout)

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "bad.def"), "w") as output:
        output.write(layout)
    with open(os.path.join(args.folder, "bad.v"), "w") as output:
        output.write(netlist)
    print(f"Removed island {GONE}, drove {net} from {DRIVER[0]} {DRIVER[1]} and moved {MOVED} into the halo of {SRAM}")

    # SPARES WIRED AS LISTED
    # A copy of a register compared with it, whose result the register then takes as data: a
    # clocked, reset flop on a scan chain and a gate, both used as the list gives.
    register, pins = register_pins(layout, netlist, COPIED)
    rows = [f"# Made by spare_bad.py from {args.layout}", ""]
    wiring = {pin: pins[pin] for pin in ("CLK", "RESET_B", "D", "SCD", "SCE")}
    wiring["Q"] = ["eco_case_copy", "eco_case_copy"]
    rows.append(f'spare {COPY} sdfrtp_1 "copy of {register}" ' + " ".join(f"{pin}={net}" for pin, (net, _) in wiring.items()))
    for pin, (net, connection) in wiring.items():
        layout, netlist = patch(layout, netlist, COPY, pin, net, connection)
    rows.append(f'spare {COMPARE} nand2_2 "copy and register both set, low" A=eco_case_copy B={pins["Q"][0]} Y=eco_case_both_n')
    layout, netlist = patch(layout, netlist, COMPARE, "A", "eco_case_copy", "eco_case_copy")
    layout, netlist = patch(layout, netlist, COMPARE, "B", *pins["Q"])
    layout, netlist = patch(layout, netlist, COMPARE, "Y", "eco_case_both_n", "eco_case_both_n")
    rows.append(f'rewire {register} D eco_case_both_n "the register takes the comparison"')
    layout, netlist = patch(layout, netlist, register, "D", "eco_case_both_n", "eco_case_both_n")

    # LISTED SPARES LEFT OPEN
    # One is not wired at all, one has an input left tied, unlisted, and an output without a load,
    # and one is listed as a cell that it is not.
    rows.append(f'spare {LEFT} nor2_2 "left open" A={pins["Q"][0]} B={pins["D"][0]} Y=eco_case_left')
    rows.append(f'spare {HALF} and2_2 "half wired" A={pins["Q"][0]} X=eco_case_open')
    layout, netlist = patch(layout, netlist, HALF, "A", *pins["Q"])
    layout, netlist = patch(layout, netlist, HALF, "X", "eco_case_open", "eco_case_open")
    rows.append(f'spare {MISNAMED} or2_2 "listed as another cell" A={pins["Q"][0]} B={pins["D"][0]} X=eco_case_other')

    # SPARE USED OFF THE LIST
    # Beside the spare that drives a register's data net above, one whose input alone is used.
    layout, netlist = patch(layout, netlist, UNLISTED, "A", *pins["Q"])

    with open(os.path.join(args.folder, "patched.def"), "w") as output:
        output.write(layout)
    with open(os.path.join(args.folder, "patched.v"), "w") as output:
        output.write(netlist)
    with open(os.path.join(args.folder, "patch_list.txt"), "w") as output:
        output.write("\n".join(rows) + "\n")
    print(f"Patched copy: {COPY} and {COMPARE} wired as listed around {register}, {LEFT}, {HALF} and {MISNAMED} "
          f"listed but not wired so, {UNLISTED} used off the list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
