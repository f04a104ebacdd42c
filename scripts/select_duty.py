#!/usr/bin/env python3
"""Select duty of every SRAM port on a workload dump.

Reads the flat activity dump of the workload (the flow's power input) and counts, for each of the 16
SRAM ports, the rising core clock edges at which its active-low select stands low, that is the
edges a clock gate on the port passes. It prints the count, the duty over all edges of the run and
the duty in steady operation, where every line takes its selects in a line time of its own
(--lines lines in the run, --line-cycles core cycles a line).

Fails on a dump without the core clock, without all 16 selects, with a select that never takes a
known value, or on a line it cannot parse.
"""
import argparse
import re
import sys

PORTS = [(store, bank, port) for store in range(4) for bank in range(2) for port in ("write", "read")]


def fail(message):
    print(f"SELECT DUTY FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--lines", type=int, required=True)
    parser.add_argument("--line-cycles", type=int, required=True)
    args = parser.parse_args()

    wanted = {args.clock: "clock"}
    active_low = {}
    for store, bank, port in PORTS:
        for suffix in ("", "_n"):
            name = f"u_store{store}.u_bank{bank}.{port}_select{suffix}"
            wanted[name] = (store, bank, port, suffix)

    codes = {}
    try:
        handle = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("$var"):
                fields = line.split()
                if len(fields) < 6:
                    fail(f"{args.vcd}:{number}: cannot parse {line.strip()}")
                code, name = fields[3], fields[4]
                if name in wanted:
                    key = wanted[name]
                    if key != "clock":
                        if key[:3] in active_low:
                            fail(f"{args.vcd}: port {name} is named both active high and active low")
                        active_low[key[:3]] = key[3] == "_n"
                        key = key[:3]
                    codes.setdefault(code, []).append(key)
            elif line.startswith("$enddefinitions"):
                break
        found = {key for keys in codes.values() for key in keys}
        missing = [name for name, key in wanted.items() if key == "clock" and key not in found]
        missing += [f"u_store{key[0]}.u_bank{key[1]}.{key[2]}_select" for key in PORTS if key not in found]
        if missing:
            fail(f"{args.vcd}: no signal {', '.join(missing[:3])}{' ...' if len(missing) > 3 else ''}")

        value = {key: "x" for key in ["clock"] + PORTS}
        selects = {key: 0 for key in PORTS}
        edges = 0
        pending = {}
        known = set()

        def settle():
            nonlocal edges
            if "clock" in pending and value["clock"] == "0" and pending["clock"] == "1":
                edges += 1
                # The selects as they stood before this time step: the registers that drive them
                # change at the same edge.
                for key in PORTS:
                    if value[key] == ("0" if active_low[key] else "1"):
                        selects[key] += 1
            for key, new in pending.items():
                value[key] = new
                if new in "01" and key != "clock":
                    known.add(key)
            pending.clear()

        scalar = re.compile(r"^([01xzXZ])(\S+)$")
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line.startswith("#"):
                if not line[1:].isdigit():
                    fail(f"{args.vcd}: cannot parse time {line}")
                settle()
                continue
            match = scalar.match(line)
            if match:
                level, code = match.groups()
            elif line[0] in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{args.vcd}: cannot parse {line}")
                code = parts[1]
                level = parts[0][-1] if line[0] in "bB" else "x"
            else:
                fail(f"{args.vcd}: cannot parse {line}")
            for key in codes.get(code, []):
                pending[key] = level.lower()
        settle()

    if edges == 0:
        fail("the core clock never rose")
    never = [key for key in PORTS if key not in known]
    if never:
        fail(f"{len(never)} selects never known, for example u_store{never[0][0]}.u_bank{never[0][1]}.{never[0][2]}")
    print(f"core clock edges: {edges}; lines: {args.lines}; steady line: {args.line_cycles} cycles")
    print(f"{'port':<28} {'selects':>8} {'duty':>7} {'a line':>7} {'steady':>7}")
    for key in PORTS:
        store, bank, port = key
        count = selects[key]
        per_line = count / args.lines
        print(f"{f'u_store{store}.u_bank{bank} {port}':<28} {count:>8} {100 * count / edges:>6.2f}% "
              f"{per_line:>7.1f} {100 * per_line / args.line_cycles:>6.2f}%")
    total = sum(selects.values())
    print(f"{'all 16 ports':<28} {total:>8} {100 * total / edges / len(PORTS):>6.2f}% "
          f"{total / args.lines / len(PORTS):>7.1f} {100 * total / args.lines / len(PORTS) / args.line_cycles:>6.2f}%")
    print("SELECT DUTY PASS")


if __name__ == "__main__":
    main()
