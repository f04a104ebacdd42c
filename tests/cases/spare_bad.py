#!/usr/bin/env python3
"""Write a DEF and netlist with broken spare islands from a good final layout, for the spare report."""

import argparse
import os
import re
import sys

GONE = "ch2gap"
DRIVER = ("spare_lane1w_0", "Y")
MOVED = "spare_ch1r1s_0"
SRAM = "u_store1.u_bank0.u_macro"
REGISTER = "sky130_fd_sc_hd__sdfxtp_1"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="good final DEF")
    parser.add_argument("netlist", help="good final netlist")
    parser.add_argument("folder", help="folder for bad.def and bad.v")
    args = parser.parse_args()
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
