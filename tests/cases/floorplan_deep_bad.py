#!/usr/bin/env python3
"""Write bad copies of the deep-store derivative's floorplan and placement DEFs, one for each family of its floorplan rules."""

import argparse
import os
import re
import sys

from floorplan_sq_bad import drop_region, edit_pin, first_register, once, pin_place, section, shift_region, swap_pins

DIE_GROWTH_UM = 40.0
UNMIRRORED = "u_store1.u_bank1.u_macro"
TURNED = "u_store2.u_bank1.u_macro"
REORDERED_COLUMN = 2
SHIFTED_COLUMN = 1
COLUMN_SHIFT_UM = -100.0
ROW_DROP_UM = -1.0
OFF_COLUMN = ("lane1_valid", "lane2_clk")
SWAPPED = ("lane1_data[4]", "lane1_data[5]")
SOUTH_PIN = "scan_en"
NORTH_PIN = "hready"
GONE = "framer_output"
LOWERED_REGION = "lane2_band"
REGION_DROP_UM = -200.0
RAISED_STRIP = "capture1_lane3"
STRIP_RISE_UM = 100.0
MOVED_REGISTER = "u_lane2_rx."
MOVED_REGISTER_X_UM = 700.0
DROPPED_REGISTER = "u_lane1_rx."
MOVED_CAPTURE = "u_store3.capture_q"
CAPTURE_DROP_UM = -300.0
HALO_SRAM = "u_store1.u_bank1.u_macro"
HALO_CELL = r"sky130_fd_sc_hd__nand2_\d+"
SCAN_FLOP = r"sky130_fd_sc_hd__sdfrtp_\d+"


# COMPONENTS
def component(text, name, master=r"\S+"):
    """The first placed component whose name and master match, with its place and orientation."""
    start, end = section(text, "COMPONENTS")
    pattern = rf"^ *- (?P<name>{name}) (?P<master>{master}) \+ (?P<status>FIXED|PLACED) \( (?P<x>-?\d+) (?P<y>-?\d+) \) (?P<orient>\S+)"
    match = re.compile(pattern, re.M).search(text, start, end)
    if not match:
        sys.exit(f"floorplan_deep_bad.py: no placed component {name} of {master}")
    return match


def edit_component(text, name, place=None, orient=None, master=None):
    match = component(text, re.escape(name))
    x, y = place or (match["x"], match["y"])
    statement = f"    - {name} {master or match['master']} + {match['status']} ( {x} {y} ) {orient or match['orient']}"
    return text[:match.start()] + statement + text[match.end():]


def place_of(text, name):
    match = component(text, re.escape(name))
    return int(match["x"]), int(match["y"])


def shift_component(text, name, dx=0, dy=0):
    x, y = place_of(text, name)
    return edit_component(text, name, place=(x + dx, y + dy))


def sram(lane, bank):
    return f"u_store{lane}.u_bank{bank}.u_macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan DEF of the deep-store derivative")
    parser.add_argument("placed", help="placement DEF of the deep-store derivative")
    parser.add_argument("folder", help="folder for the bad DEFs")
    args = parser.parse_args()
    floorplan = open(args.floorplan).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", floorplan, re.M).group(1))
    cases = {}

    # OUTLINE
    # The die grows east, so that the pins stay on their edges.
    cases["die"] = once(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                        lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + round(DIE_GROWTH_UM * scale)} {m.group(2)} ) ;", floorplan)

    # MACROS
    # Lane 1's bank in the mirrored middle row loses its mirror, lane 2's is turned a quarter, and
    # lane 2's banks 0 and 2 trade places.
    cases["mirror"] = edit_component(floorplan, UNMIRRORED, orient="N")
    cases["turned"] = edit_component(floorplan, TURNED, orient="W")
    north, south = sram(REORDERED_COLUMN, 0), sram(REORDERED_COLUMN, 2)
    text = edit_component(floorplan, north, place=place_of(floorplan, south))
    cases["bank_order"] = edit_component(text, south, place=place_of(floorplan, north))

    # CHANNELS
    # Column 1 moves west, which narrows channel 1 and puts taps in its halos, and row 3 drops off the
    # top-edge grid.
    text = floorplan
    for bank in range(3):
        text = shift_component(text, sram(SHIFTED_COLUMN, bank), dx=round(COLUMN_SHIFT_UM * scale))
    cases["channel"] = text
    text = floorplan
    for lane in range(4):
        text = shift_component(text, sram(lane, 2), dy=round(ROW_DROP_UM * scale))
    cases["grid"] = text

    # PINS
    # Lane 1's last pin moves into the channel east of its column, halfway to lane 2's first pin,
    # which keeps the pins in order.
    (x, y), (next_x, _) = pin_place(floorplan, OFF_COLUMN[0]), pin_place(floorplan, OFF_COLUMN[1])
    cases["off_column"] = edit_pin(floorplan, OFF_COLUMN[0], place=((x + next_x) // 2, y))
    cases["order"] = swap_pins(floorplan, *SWAPPED)
    (x, south_y), (_, north_y) = pin_place(floorplan, SOUTH_PIN), pin_place(floorplan, "hclk")
    text = edit_pin(floorplan, SOUTH_PIN, place=(x, north_y))
    x, _ = pin_place(text, NORTH_PIN)
    cases["edge"] = edit_pin(text, NORTH_PIN, place=(x, south_y))

    # REGIONS
    cases["missing"] = drop_region(floorplan, GONE)
    text = shift_region(floorplan, LOWERED_REGION, dy=round(REGION_DROP_UM * scale))
    text = shift_region(text, RAISED_STRIP, dy=round(STRIP_RISE_UM * scale))
    cases["regions"] = shift_region(text, "framer_output", dx=-20 * scale)

    os.makedirs(args.folder, exist_ok=True)
    for name, text in cases.items():
        with open(os.path.join(args.folder, f"{name}.def"), "w") as output:
            output.write(f"# Written by floorplan_deep_bad.py from {args.floorplan}\n" + text)
    written = len(cases)
    del floorplan, cases, text

    # PLACEMENT
    # One lane 2 register goes west of its region, one lane 1 register leaves its region, one capture
    # register of lane 3 drops out of its strip, a NAND gate goes into the west halo of an SRAM and a
    # scan flop goes back to its plain twin.
    placed = open(args.placed).read()
    moved = first_register(placed, MOVED_REGISTER)
    statement = moved.group(0).replace(f"( {moved.group(2)} {moved.group(3)} )", f"( {round(MOVED_REGISTER_X_UM * scale)} {moved.group(3)} )")
    text = placed[:moved.start()] + statement + placed[moved.end():]
    dropped = first_register(text, DROPPED_REGISTER)
    statement = once(r" \+ REGION \S+ ;$", " ;", dropped.group(0))
    text = text[:dropped.start()] + statement + text[dropped.end():]
    capture = first_register(text, MOVED_CAPTURE)
    y = int(capture.group(3)) + round(CAPTURE_DROP_UM * scale)
    statement = capture.group(0).replace(f"( {capture.group(2)} {capture.group(3)} )", f"( {capture.group(2)} {y} )")
    placement = {"registers": text[:capture.start()] + statement + text[capture.end():]}

    x, y = place_of(placed, HALO_SRAM)
    halo_cell = component(placed, r"(?!spare_)\S+", HALO_CELL)["name"]
    placement["halo"] = edit_component(placed, halo_cell, place=(x - 5 * scale, y + 100 * scale))

    flop = component(placed, r"(?!spare_)\S+", SCAN_FLOP)
    placement["plain_flop"] = edit_component(placed, flop["name"], master=flop["master"].replace("__sdf", "__df"))

    for name, text in placement.items():
        with open(os.path.join(args.folder, f"{name}.def"), "w") as output:
            output.write(f"# Written by floorplan_deep_bad.py from {args.placed}\n" + text)
    written += len(placement)

    print(f"Wrote {written} bad DEFs in {args.folder}: grew the die, unmirrored {UNMIRRORED}, turned {TURNED}, swapped "
          f"banks 0 and 2 of column {REORDERED_COLUMN}, moved column {SHIFTED_COLUMN} west and row 3 off the grid, moved "
          f"{OFF_COLUMN[0]} off its column, swapped {' and '.join(SWAPPED)}, put {SOUTH_PIN} north and {NORTH_PIN} "
          f"south, removed {GONE}, moved {LOWERED_REGION}, {RAISED_STRIP} and framer_output, moved {moved.group(1)} "
          f"and {capture.group(1)} out of their regions, took {dropped.group(1)} out of its region, put {halo_cell} "
          f"in the halo of {HALO_SRAM} and made {flop['name']} a plain flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
