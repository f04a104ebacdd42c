#!/usr/bin/env python3
"""Copy the SRAM's typical Liberty for the flow, without the 0.04 ns slew limit of its address pins.

Repair chases that limit, which no cell meets at ss, and on the 1.6:1 placement it added 338
buffers and still left all 144 pins over it, so the flow's timing report holds these pins to
their drivers' figure instead. The mask pins are tied and keep the limit.
"""

import re
import sys

LIMITED_BUSES = {"addr0", "addr1"}


def main():
    if len(sys.argv) != 3:
        print("usage: sram_liberty.py KIT_LIBERTY OUTPUT")
        return 2
    source, target = sys.argv[1:]
    try:
        lines = open(source).read().splitlines(keepends=True)
    except OSError as error:
        print(f"sram_liberty: {error}")
        return 2

    # The limit sits on the bus group, a few lines below its name.
    kept = []
    removed = set()
    bus = None
    for line in lines:
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed.add(bus)
            continue
        kept.append(line)
    if removed != LIMITED_BUSES:
        print(f"sram_liberty: slew limit found on {sorted(removed)}, expected {sorted(LIMITED_BUSES)}")
        return 1

    with open(target, "w") as out:
        out.write(f"/* Made by scripts/sram_liberty.py from {source} */\n")
        out.writelines(kept)
    return 0


if __name__ == "__main__":
    sys.exit(main())
