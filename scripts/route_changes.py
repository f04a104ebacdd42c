#!/usr/bin/env python3
"""List the nets whose wires differ between two routed DEFs, with the clock and Gray-bus nets among them."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
CLOCK_PINS = {"CLK", "GATE", "clk0", "clk1"}
CLOCK_DRIVER = re.compile(r"^(clkbuf_|clkload|u_\w+_clock_mux\.u_cell$)|_copy\d*$")
GRAY_FLOP = re.compile(r"^u_lane\d_rx\.(read|write)_pointer_q\\\[\d+\\\]\$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_\d+$")


class Failure(Exception):
    pass


def read_def(path):
    """Wiring text, pins and component masters of every net of a routed DEF."""
    masters = {}
    wiring = {}
    pins = {}
    section = None
    name = None
    for line in open(path):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = "components"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"- (\S+) (\S+)", text)
            if match:
                masters[match.group(1)] = match.group(2)
        elif section == "nets":
            match = NET_START.match(line)
            if match and name is None:
                name = match.group(1)
                wiring[name] = []
                pins[name] = []
            if name is None:
                continue
            if "ROUTED" in text or "NEW" in text or wiring[name]:
                wiring[name].append(text)
            else:
                pins[name].extend(PIN.findall(text))
            if text.endswith(";"):
                name = None
    if not wiring:
        raise Failure(f"{path}: no routed net found")
    return masters, wiring, pins


def classify(masters, pins):
    """Clock nets (a clock pin among the loads, or a clock driver) and Gray-bus nets."""
    drivers = {}
    for net, members in pins.items():
        for instance, pin in members:
            if pin in {"X", "Y", "Q", "GCLK", "LO", "HI"}:
                drivers[net] = (instance, pin)
    clock = set()
    for net, members in pins.items():
        driver, output = drivers.get(net, ("", ""))
        if output in {"LO", "HI"}:
            continue
        if any(pin in CLOCK_PINS for _, pin in members) or CLOCK_DRIVER.search(driver):
            clock.add(net)
    loads = {}
    for net, members in pins.items():
        for instance, pin in members:
            if pin in {"A"}:
                loads.setdefault(net, []).append(instance)
    outputs = {}
    for net, (instance, pin) in drivers.items():
        outputs.setdefault(instance, []).append(net)
    gray = set()
    for net, (instance, pin) in drivers.items():
        if not GRAY_FLOP.match(instance):
            continue
        pending = [net]
        while pending:
            current = pending.pop()
            gray.add(current)
            for load in loads.get(current, []):
                if REPEATER.match(masters.get(load, "")):
                    pending.extend(outputs.get(load, []))
    return clock, gray


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        masters, before, _ = read_def(args.before)
        masters_after, after, pins = read_def(args.after)
    except (OSError, Failure) as error:
        print(f"route_changes: {error}")
        return 1
    clock, gray = classify(masters_after, pins)
    if not gray:
        print("route_changes: no Gray pointer net found")
        return 1
    changed = sorted(net for net in after if before.get(net) != after[net])
    added = [net for net in changed if net not in before]
    print(f"Nets: {len(after)} routed, {len(changed)} with other wires, {len(added)} of them new")
    print(f"Clock nets: {len(clock)}, with other wires: {len(clock & set(changed))}")
    print(f"Gray pointer nets: {len(gray)}, with other wires: {len(gray & set(changed))}")
    for net in changed:
        kind = "clock" if net in clock else "gray" if net in gray else "new" if net in added else "signal"
        print(f"  {kind:6s} {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
