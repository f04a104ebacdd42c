#!/usr/bin/env python3
"""Walk the scan chains of a gate-level Vitebsk-CSM netlist and give their lengths to the scan bench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import patch_list

CHAINS = 8
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|bufinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?(inv|bufinv)[a-z0-9]*_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
# Spare flops have their scan pins on their island's tie net and belong to no chain, unless a
# patch list names them.
SPARE = re.compile(r"^spare_\w+$")
SPARE_TIE = re.compile(r"^spare_\w+_low$")


class Failure(Exception):
    pass


# NETLIST
def read_netlist(text):
    """Instances by name with master and pins, the loads of every net and the nets of the ports."""
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        raise Failure("no kit cell instance in the netlist")
    return instances, loads


def walk(instances, loads, chain):
    """Flops of one chain from scan_in to scan_out, and whether the chain inverts."""
    net = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    flops = []
    seen = set()
    inverted = False
    while True:
        sinks = []
        pending = [(net, False)]
        while pending:
            current, flipped = pending.pop()
            if current == target:
                sinks.append(("port", target, flipped))
            for name, pin in loads.get(current, []):
                master, pins, _, _ = instances[name]
                if pin == "SCD":
                    sinks.append(("flop", name, flipped))
                elif pin == "A" and REPEATER.match(master):
                    output = pins.get("Y") or pins.get("X")
                    if output:
                        pending.append((output, flipped ^ bool(INVERTER.match(master))))
        last = flops[-1] if flops else f"scan_in[{chain}]"
        if len(sinks) != 1:
            raise Failure(f"chain {chain} forks or stops after {last} ({len(sinks)} scan sinks)")
        kind, name, flipped = sinks[0]
        inverted ^= flipped
        if kind == "port":
            return flops, inverted
        if name in seen:
            raise Failure(f"chain {chain} loops at {name}")
        seen.add(name)
        flops.append(name)
        net = instances[name][1].get("Q")
        if not net:
            raise Failure(f"chain {chain} stops at {name}, whose Q is unconnected")


# BROKEN COPY
def break_link(text, instances, name):
    """The netlist with the scan data input of one flop left open."""
    _, _, start, end = instances[name]
    body, count = re.subn(r"\.SCD\(\s*(\\\S+|[^\s()]*)\s*\)", ".SCD()", text[start:end])
    if count != 1:
        raise Failure(f"{name} has {count} SCD pins")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of the stitched design")
    parser.add_argument("plusargs", help="file to write the chain lengths into, as simulator plusargs")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="also write a copy with the middle link of this chain opened")
    parser.add_argument("--broken", help="file for that copy")
    parser.add_argument("--patch-list", help="patch list of a metal-only fix, whose spare flops are chain members")
    args = parser.parse_args()
    if (args.break_chain is None) != (args.broken is None):
        parser.error("--break-chain and --broken go together")

    try:
        listed = set(patch_list.read(args.patch_list)["spares"]) if args.patch_list else set()
        text = open(args.netlist).read()
        instances, loads = read_netlist(text)
        missing = sorted(listed - set(instances))
        if missing:
            raise Failure(f"listed spare {missing[0]} is not in the netlist")
        listed_flops = {name for name in listed if "SCD" in instances[name][1]}
        chains = [walk(instances, loads, chain) for chain in range(CHAINS)]
        place = {flop: (chain, index) for chain, (flops, _) in enumerate(chains) for index, flop in enumerate(flops)}

        # SPARE FLOPS
        # A spare flop off its tie net is used, so the patch list must name it.
        unnamed = "no patch list is given" if not args.patch_list else "the patch list does not name it"
        faults = []
        spare_flops = {name for name, (_, pins, _, _) in instances.items() if "SCD" in pins and SPARE.match(name)}
        for name in sorted(spare_flops - listed):
            pins = instances[name][1]
            if name in place:
                faults.append(f"spare flop {name} is on chain {place[name][0]}, but {unnamed}")
            elif not (SPARE_TIE.match(pins["SCD"]) and SPARE_TIE.match(pins.get("SCE", ""))):
                faults.append(f"spare flop {name} has SCD on {pins['SCD'] or 'no net'} and SCE on "
                              f"{pins.get('SCE') or 'no net'}, not on its tie net, but {unnamed}")
        scan_flops = {name for name, (_, pins, _, _) in instances.items() if "SCD" in pins and name not in spare_flops - listed}
        for name in sorted(listed_flops - set(place)):
            faults.append(f"listed spare flop {name} is on no chain")
        off_chains = sorted(scan_flops - listed_flops - set(place))
        if off_chains:
            faults.append(f"{len(off_chains)} scan flops are on no chain, for example {off_chains[0]}")
        if faults:
            raise Failure("\n".join(faults))
        if args.broken:
            flops = chains[args.break_chain][0]
            victim = flops[len(flops) // 2]
            with open(args.broken, "w") as out:
                out.write(break_link(text, instances, victim))
            print(f"Broken copy: chain {args.break_chain} opened at the SCD pin of {victim}")
    except (OSError, Failure, patch_list.PatchListError, IndexError) as error:
        for line in str(error).splitlines():
            print(f"SCAN CHAIN ERROR: {line}")
        return 2

    print(f"{'chain':>5} {'flops':>6} {'inverted':>9}  first flop")
    for chain, (flops, inverted) in enumerate(chains):
        print(f"{chain:5d} {len(flops):6d} {'yes' if inverted else 'no':>9}  {flops[0] if flops else '-'}")
    print(f"Scan flops: {len(scan_flops)}, all on chains")
    if args.patch_list:
        for name in sorted(listed_flops):
            chain, index = place[name]
            print(f"Listed spare flop {name}: flop {index + 1} of {len(chains[chain][0])} on chain {chain}")
        print(f"Listed spare flops: {len(listed_flops)}, all on chains")
    with open(args.plusargs, "w") as out:
        out.write(" ".join(f"+length{chain}={len(flops)} +inverted{chain}={int(inverted)}"
                           for chain, (flops, inverted) in enumerate(chains)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
