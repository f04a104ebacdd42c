#!/usr/bin/env python3
"""Write bad copies of the square slot's floorplan and placement DEFs, one for each family of its floorplan rules."""

import argparse
import os
import re
import sys

MOVED_PIN = "lane0_data[3]"
SWAPPED = ("lane1_data[4]", "lane1_data[5]")
INTERLEAVED = ("lane1_valid", "lane2_clk")
LAYER_PIN = "out_sof"
SHIFTED_LANE = "lane0_"
LANE_SHIFT_UM = -300.0
OUTPUT_SHIFT_UM = 300.0
CHANNEL_REGION = "pacer"
CHANNEL_SHIFT_UM = 200.0
GONE = "deskew"
MOVED_REGISTER = "u_lane2_rx."
MOVED_REGISTER_X_UM = 700.0
DROPPED_REGISTER = "u_lane1_rx."
REGISTER = r"sky130_fd_sc_hd__s?e?df[a-z]+_\d+"


def once(pattern, replace, text):
    text, count = re.subn(pattern, replace, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"floorplan_sq_bad.py: nothing matches {pattern}")
    return text


def section(text, keyword):
    head = re.search(rf"^{keyword} \d+ ;\n", text, re.M)
    if not head:
        sys.exit(f"floorplan_sq_bad.py: no {keyword} section")
    return head.end(), text.index(f"END {keyword}", head.end())


# PINS
def pin_statement(text, name):
    """Start and end of a pin's statement in the PINS section."""
    start, end = section(text, "PINS")
    match = re.compile(rf"^ *- {re.escape(name)} \+.*?;", re.M | re.S).search(text, start, end)
    if not match:
        sys.exit(f"floorplan_sq_bad.py: no pin {name}")
    return match.start(), match.end()


def pin_place(text, name):
    start, end = pin_statement(text, name)
    x, y = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text[start:end]).groups()
    return int(x), int(y)


def edit_pin(text, name, place=None, shape=None):
    """The DEF with a pin at another place, or with another layer and shape."""
    start, end = pin_statement(text, name)
    statement = text[start:end]
    if place:
        statement = once(r"(\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \)", lambda m: f"{m.group(1)}( {place[0]} {place[1]} )", statement)
    if shape:
        statement = once(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", lambda m: f"+ LAYER {shape}", statement)
    return text[:start] + statement + text[end:]


def pins_of(text, prefix):
    start, end = section(text, "PINS")
    return re.findall(rf"^ *- ({re.escape(prefix)}\S*) \+", text[start:end], re.M)


def shift_pins(text, names, dy):
    for name in names:
        x, y = pin_place(text, name)
        text = edit_pin(text, name, place=(x, y + dy))
    return text


def swap_pins(text, first, second):
    first_place, second_place = pin_place(text, first), pin_place(text, second)
    return edit_pin(edit_pin(text, first, place=second_place), second, place=first_place)


# REGIONS
def region_box(text, name):
    start, end = section(text, "REGIONS")
    match = re.compile(rf"^ *- {name} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M).search(text, start, end)
    if not match:
        sys.exit(f"floorplan_sq_bad.py: no single box for region {name}")
    return match, [int(v) for v in match.groups()]


def set_region(text, name, box):
    match, _ = region_box(text, name)
    return text[:match.start()] + f"    - {name} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;" + text[match.end():]


def shift_region(text, name, dx=0, dy=0):
    _, box = region_box(text, name)
    return set_region(text, name, [box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy])


def drop_region(text, name):
    """The DEF without a region, and without its name on the components it held."""
    match, _ = region_box(text, name)
    text = text[:match.start()] + text[match.end() + 1:]
    count = int(re.search(r"^REGIONS (\d+) ;", text, re.M).group(1))
    text = once(r"^REGIONS \d+ ;", f"REGIONS {count - 1} ;", text)
    start, end = section(text, "COMPONENTS")
    components = re.sub(rf" \+ REGION {name} ;", " ;", text[start:end])
    return text[:start] + components + text[end:]


# COMPONENTS
def first_register(text, prefix):
    start, end = section(text, "COMPONENTS")
    match = re.compile(rf"^ *- ({re.escape(prefix)}\S*) {REGISTER} \+ PLACED \( (-?\d+) (-?\d+) \).*?;$", re.M).search(text, start, end)
    if not match:
        sys.exit(f"floorplan_sq_bad.py: no placed register of {prefix}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan DEF of the square slot")
    parser.add_argument("placed", help="placement DEF of the square slot")
    parser.add_argument("folder", help="folder for the bad DEFs")
    args = parser.parse_args()
    floorplan = open(args.floorplan).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", floorplan, re.M).group(1))
    header = f"# Written by floorplan_sq_bad.py from {args.floorplan}\n"
    cases = {}

    # OUTLINE
    cases["die"] = once(r"^(DIEAREA \( 0 0 \) \( \d+) \d+ \) ;", lambda m: f"{m.group(1)} {2200 * scale} ) ;", floorplan)

    # PINS
    # The lane pin goes onto the north edge west of the AHB-Lite pins, with the north pins' layer and shape.
    _, y = pin_place(floorplan, "hclk")
    start, end = pin_statement(floorplan, "hclk")
    shape = re.search(r"\+ LAYER (\S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", floorplan[start:end]).group(1)
    cases["north_pin"] = edit_pin(floorplan, MOVED_PIN, place=(300 * scale, y), shape=shape)
    cases["swapped"] = swap_pins(floorplan, *SWAPPED)
    cases["interleaved"] = swap_pins(floorplan, *INTERLEAVED)
    start, end = pin_statement(floorplan, LAYER_PIN)
    cases["layer"] = floorplan[:start] + once(r"\+ LAYER met3 ", "+ LAYER met4 ", floorplan[start:end]) + floorplan[end:]

    # BANDS
    # Lane 0 goes down beside the north macro row, the merged output up beside it.
    cases["lane_band"] = shift_pins(floorplan, pins_of(floorplan, SHIFTED_LANE), round(LANE_SHIFT_UM * scale))
    cases["output_band"] = shift_pins(floorplan, pins_of(floorplan, "out_"), round(OUTPUT_SHIFT_UM * scale))

    # REGIONS
    cases["channel"] = shift_region(floorplan, CHANNEL_REGION, dx=round(CHANNEL_SHIFT_UM * scale))
    cases["missing"] = drop_region(floorplan, GONE)
    # Lane 3 leaves the west core edge, the framer output the east one, lane 1 slides down into the
    # lower half of the gap and the register file narrows to 100 um beside the AHB-Lite pins.
    text = shift_region(floorplan, "lane3_band", dx=5 * scale)
    text = shift_region(text, "framer_output", dx=-20 * scale)
    text = shift_region(text, "lane1_band", dy=-150 * scale)
    _, box = region_box(text, "register_file")
    west, east = pin_place(text, "hclk")[0], pin_place(text, "hrdata[31]")[0]
    _, lane_box = region_box(text, "lane0_band")
    if west - lane_box[0] > 200 * scale:
        box[0], box[2] = west - 150 * scale, west - 50 * scale
    else:
        box[0], box[2] = east + 50 * scale, east + 150 * scale
    text = set_region(text, "register_file", box)
    cases["regions"] = text

    os.makedirs(args.folder, exist_ok=True)
    for name, text in cases.items():
        with open(os.path.join(args.folder, f"{name}.def"), "w") as output:
            output.write(header + text)
    written = len(cases) + 1
    del floorplan, cases, text

    # REGISTERS
    # One lane 2 register goes east of its region in the gap, one lane 1 register leaves its region.
    placed = open(args.placed).read()
    moved = first_register(placed, MOVED_REGISTER)
    statement = moved.group(0).replace(f"( {moved.group(2)} {moved.group(3)} )", f"( {round(MOVED_REGISTER_X_UM * scale)} {moved.group(3)} )")
    placed = placed[:moved.start()] + statement + placed[moved.end():]
    dropped = first_register(placed, DROPPED_REGISTER)
    statement = once(r" \+ REGION \S+ ;$", " ;", dropped.group(0))
    placed = placed[:dropped.start()] + statement + placed[dropped.end():]
    with open(os.path.join(args.folder, "registers.def"), "w") as output:
        output.write(header + placed)

    print(f"Wrote {written} bad DEFs in {args.folder}: moved {MOVED_PIN} north, swapped {' and '.join(SWAPPED)} "
          f"and {' and '.join(INTERLEAVED)}, put {LAYER_PIN} on met4, shifted lane 0 and the merged output off their "
          f"bands, shifted {CHANNEL_REGION} into a channel, removed {GONE}, moved four regions, moved "
          f"{moved.group(1)} out of its region and took {dropped.group(1)} out of its region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
