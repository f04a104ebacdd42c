#!/usr/bin/env python3
"""Hold a floorplan and its placement to the Vitebsk-CSM floorplan and scan rules."""

import argparse
import os
import re
import sys

import patch_list

# RULES
UTILIZATION_TOLERANCE = 0.005
OUTLINE_TOLERANCE = 0.005
MIN_CHANNEL_UM = 100.0
# In the square slot the five channels share 473.6 um, 94.7 um each.
MIN_SLOT_CHANNEL_UM = 90.0
TURNED = {"W", "E", "FW", "FE"}
SIDE_LETTER = {"south": "S", "north": "N", "west": "W", "east": "E"}
SIDE_NAME = {letter: side for side, letter in SIDE_LETTER.items()}
MIRROR_PAIRS = {("W", "FW"), ("FW", "W"), ("E", "FE"), ("FE", "E")}
SRAM_NAME = re.compile(r"^u_store(\d)\.u_bank(\d)\.u_macro$")
LANE_PORTS = ["lane{n}_clk", "lane{n}_data", "lane{n}_ctrl", "lane{n}_valid"]
OUTPUT_PORTS = ["out_data", "out_valid", "out_ready", "out_sof", "out_eol"]
AHB_PORTS = ["hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
             "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
SOUTH_PORTS = ["core_clk", "rst_n", "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"]
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df[a-z]+_\d+$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_\d+$")
# The repair may put a double buffer (bufbuf) on a scan enable net.
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|buf|bufbuf)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")
REPORTED_PER_RULE = 10

# SQUARE SLOT
LANE_BANDS = ["north band", "upper half of the gap", "lower half of the gap", "south band"]
# Each interface by edge, in release 1.4's order within it, and the band its pins face.
SLOT_PINS = [(f"lane {lane}", [port.format(n=lane) for port in LANE_PORTS], "west", band) for lane, band in enumerate(LANE_BANDS)]
SLOT_PINS += [("merged output", OUTPUT_PORTS, "east", "gap"), ("AHB-Lite", AHB_PORTS, "north", None),
              ("core and test", SOUTH_PORTS, "south", None)]
AHEAD = {"west": "north", "east": "north", "north": "west", "south": "west"}
FRAMER_OUTPUT = r"(out_\w+_q|pending_q|credit_q|fifo_(head|tail|count)_q)"
# Region, the band it lies in, the core edge it touches, whether it keeps out of the channels, and
# the registers it holds.
SLOT_REGIONS = [(f"lane{lane}_band", band, "west", False, rf"^u_lane{lane}_rx\.") for lane, band in enumerate(LANE_BANDS)]
SLOT_REGIONS += [
    ("framer_output", "gap", "east", False, rf"^u_framer\.{FRAMER_OUTPUT}"),
    ("framer", "gap", None, True, rf"^u_(framer\.(?!{FRAMER_OUTPUT})|rewrite\.)"),
    ("pacer", "north band", None, True, r"^u_pacer\."),
    ("deskew", "gap", None, True, r"^u_deskew\."),
    ("register_file", "north band", None, False, r"^u_regs\."),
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
    """Plain 'set NAME VALUE' lines of the flow settings, with $VAR and $::env(VAR) expanded."""
    values = {}
    read_values(path, values)
    needed = ["tech_lef", "cell_lef", "sram_lef", "sram_master", "utilization", "macro_halo",
              "signal_layers", "clock_layers", "tap_master", "scan_enable_port",
              "sram_top_pitch", "sram_top_offset", "aspect_ratio", "die_width", "die_height",
              "core_margin_x", "core_margin_y", "core_margin_floor", "spare_prefix", "spare_islands"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Failure(f"{path}: settings missing: {', '.join(missing)}")
    return values


# LEF
def read_lef(paths):
    """Size of every macro, the first rectangle of each pin and the output pins of each cell."""
    sizes = {}
    pins = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s", body, re.M | re.S):
                rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    pins[(name, pin.group(1))] = tuple(float(v) for v in rect.groups())
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.setdefault(name, set()).add(pin.group(1))
    if not sizes:
        raise Failure("no macro read from the LEF files")
    return sizes, pins, outputs


# DEF
def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Failure(f"{path}: no ROW")
    design["rows"] = [tuple(int(v) for v in row) for row in rows]

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    design["components"] = {}
    for statement in statements(components.group(1)):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Failure(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        region = re.search(r"\+\s+REGION\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "region": region.group(1) if region else None,
        }

    design["regions"] = {}
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for statement in statements(regions.group(1)):
            name = statement.split()[1]
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement.split("+")[0])
            if not boxes:
                raise Failure(f"{path}: region {name} has no box")
            design["regions"][name] = [tuple(int(v) / scale for v in box) for box in boxes]
    # A group gives its components a region by name patterns, where * stands for any characters and
    # % for one.
    groups = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if groups:
        for statement in statements(groups.group(1)):
            words = statement.split("+")[0].split()[2:]
            region = re.search(r"\+\s+REGION\s+(\S+)", statement)
            if not region:
                continue
            for word in words:
                if "*" not in word and "%" not in word:
                    if word in design["components"]:
                        design["components"][word]["region"] = region.group(1)
                    continue
                pattern = re.compile(re.escape(word).replace(r"\*", ".*").replace("%", "."))
                for name, component in design["components"].items():
                    if pattern.fullmatch(name):
                        component["region"] = region.group(1)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        raise Failure(f"{path}: no PINS section")
    design["pins"] = {}
    for statement in statements(pins.group(1)):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            raise Failure(f"{path}: pin {name} is not placed")
        design["pins"][name] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)

    design["soft_blockages"] = []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for statement in statements(blockages.group(1)):
            if "PLACEMENT" in statement and "SOFT" in statement:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                design["soft_blockages"].append(tuple(int(v) / scale for v in box.groups()))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set()
    if special:
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+)", special.group(1)):
            if int(width) > 0 and shape in ("STRIPE", "FOLLOWPIN", "RING"):
                design["special_layers"].add(layer)

    design["nets"] = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for statement in statements(nets.group(1)):
            name = statement.split()[1]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return design


# GEOMETRY
def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, sizes, rect):
    """Side of the placed macro on which a LEF pin rectangle lies."""
    width, height = sizes[component["master"]]
    x0, y0, x1, y1 = rect
    lef_side = "S" if y0 <= 0.01 else "N" if y1 >= height - 0.01 else "W" if x0 <= 0.01 else "E"
    turn = {
        "N": {"S": "S", "N": "N", "W": "W", "E": "E"},
        "W": {"S": "E", "N": "W", "W": "S", "E": "N"},
        "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
        "E": {"S": "W", "N": "E", "W": "N", "E": "S"},
        "FS": {"S": "N", "N": "S", "W": "W", "E": "E"},
        "FN": {"S": "S", "N": "N", "W": "E", "E": "W"},
        "FW": {"S": "W", "N": "E", "W": "S", "E": "N"},
        "FE": {"S": "E", "N": "W", "W": "N", "E": "S"},
    }
    return turn[component["orient"]][lef_side]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer, tolerance=1e-3):
    return box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance \
        and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance


def edge_of(die, x, y):
    """The die edge that a pin lies on, or None."""
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 2.0 else None


def along(edge, place):
    """Place of a pin along its edge, growing in the order that the pins run."""
    x, y = place
    return -y if edge in ("west", "east") else x


# PINS
def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def in_order(pins, ports):
    """The pins of the ports in release 1.4's order: port by port, each bus from bit 0."""
    def key(pin):
        bit = re.search(r"\[(\d+)\]$", pin)
        return ports.index(port_of(pin)), int(bit.group(1)) if bit else -1
    return sorted((pin for pin in pins if port_of(pin) in ports), key=key)


def north_pins(label, design, columns, each_pin=False):
    """Pins of the 1.6:1 layout: lanes, merged output and AHB-Lite west to east on the north edge, each
    lane over its column and each interface in release 1.4's order, and core and test pins south.
    Columns are the SRAM outlines of bank 0 by lane, or empty while any SRAM is missing."""
    problems = []
    die = design["die"]
    groups = [[p.format(n=lane) for p in LANE_PORTS] for lane in range(4)] + [OUTPUT_PORTS, AHB_PORTS]
    spans = []
    for group in groups:
        names = [pin for pin in design["pins"] if port_of(pin) in group]
        if not names:
            problems.append(f"{label}: no pins of {group[0]}")
            spans.append(None)
            continue
        for pin in names:
            layer, x, y = design["pins"][pin]
            if abs(y - die[3]) > 2.0:
                problems.append(f"{label}: {pin} is not on the north edge")
        spans.append((min(design["pins"][p][1] for p in names), max(design["pins"][p][1] for p in names)))
        north = [pin for pin in in_order(names, group) if abs(design["pins"][pin][2] - die[3]) <= 2.0]
        for first, second in zip(north, north[1:]):
            if design["pins"][first][1] >= design["pins"][second][1]:
                problems.append(f"{label}: north pin {first} is not west of {second}")
    titles = ["lane 0", "lane 1", "lane 2", "lane 3", "merged output", "AHB-Lite"]
    present = [(title, span) for title, span in zip(titles, spans) if span]
    for (title, span), (next_title, next_span) in zip(present, present[1:]):
        if span[1] >= next_span[0]:
            problems.append(f"{label}: north pins of {title} are not all west of {next_title}")
    for lane in range(4):
        if spans[lane] and columns:
            column = columns[lane]
            if spans[lane][1] < column[0] or spans[lane][0] > column[2]:
                problems.append(f"{label}: lane {lane} pins are not over column {lane}")
            if not each_pin:
                continue
            for pin in in_order(design["pins"], groups[lane]):
                if not column[0] <= design["pins"][pin][1] <= column[2]:
                    problems.append(f"{label}: {pin} is not over column {lane}")
    for pin, (layer, x, y) in design["pins"].items():
        if port_of(pin) in SOUTH_PORTS and abs(y - die[1]) > 2.0:
            problems.append(f"{label}: {pin} is not on the south edge")
    return problems


def slot_pins(label, design, settings, bands):
    """Pins of the square slot: each interface on its own edge and layer, in order, whole, and at its band."""
    problems = []
    die = design["die"]
    edges = {pin: edge_of(die, x, y) for pin, (layer, x, y) in design["pins"].items()}
    spans = []
    for title, ports, edge, band in SLOT_PINS:
        names = in_order(design["pins"], ports)
        if not names:
            problems.append(f"{label}: no pins of {ports[0]}")
            continue
        layer_wanted = settings["side_pin_layer"] if edge in ("west", "east") else settings["pin_layer"]
        placed = []
        for pin in names:
            layer, x, y = design["pins"][pin]
            if edges[pin] != edge:
                problems.append(f"{label}: {pin} is not on the {edge} edge")
                continue
            if layer != layer_wanted:
                problems.append(f"{label}: {pin} is on {layer}, not {layer_wanted}")
            placed.append(pin)
        if not placed:
            continue
        place = {pin: along(edge, design["pins"][pin][1:]) for pin in placed}
        for first, second in zip(placed, placed[1:]):
            if place[first] >= place[second]:
                problems.append(f"{label}: {edge} pin {first} is not {AHEAD[edge]} of {second}")
        low, high = min(place.values()), max(place.values())
        for pin, pin_edge in edges.items():
            if pin_edge == edge and pin not in place and low < along(edge, design["pins"][pin][1:]) < high:
                problems.append(f"{label}: {pin} lies among the {edge} pins of {title}")
        spans.append((title, edge, low, high))
        if band and bands:
            y0, y1 = bands[band]
            if any(not y0 - 1e-3 <= design["pins"][pin][2] <= y1 + 1e-3 for pin in placed):
                problems.append(f"{label}: pins of {title} leave the {band} (y {y0:.2f} to {y1:.2f} um)")
    for (title, edge, low, high), (next_title, next_edge, next_low, next_high) in zip(spans, spans[1:]):
        if edge == next_edge and high >= next_low:
            problems.append(f"{label}: {edge} pins of {title} are not all {AHEAD[edge]} of {next_title}")
    return problems


# REGIONS
def slot_regions(label, design, sizes, core, bands, channels, members):
    """Regions of the square slot where the plan puts them, and their registers in them."""
    problems = []
    ahb = [x for pin, (layer, x, y) in design["pins"].items()
           if port_of(pin) in AHB_PORTS and edge_of(design["die"], x, y) == "north"]
    for name, band, edge, clear, registers in SLOT_REGIONS:
        boxes = design["regions"].get(name)
        if not boxes:
            problems.append(f"{label}: region {name} is missing")
            continue
        x0, x1 = min(box[0] for box in boxes), max(box[2] for box in boxes)
        y0, y1 = bands[band]
        if not all(inside(box, (core[0], y0, core[2], y1)) for box in boxes):
            problems.append(f"{label}: region {name} leaves the {band} (y {y0:.2f} to {y1:.2f} um)")
        if edge == "west" and abs(x0 - core[0]) > OUTLINE_TOLERANCE:
            problems.append(f"{label}: region {name} does not touch the west core edge")
        if edge == "east" and abs(x1 - core[2]) > OUTLINE_TOLERANCE:
            problems.append(f"{label}: region {name} does not touch the east core edge")
        if clear:
            for index, (left, right) in enumerate(channels):
                if any(box[0] < right - 1e-3 and left + 1e-3 < box[2] for box in boxes):
                    problems.append(f"{label}: region {name} reaches into channel ch{index}")
        if name == "register_file" and not (ahb and x0 < max(ahb) and min(ahb) < x1):
            problems.append(f"{label}: region {name} is not under the AHB-Lite pins")
        if members:
            problems.extend(region_members(label, design, sizes, name, boxes, registers))
    return problems


def deep_regions(label, design, sizes, settings, core, columns, rows, members):
    """Regions of the deep-store derivative: each lane band at the north core edge over its own column
    and half of each channel beside it, the framer's output registers at the top of channel 4, each
    column's capture strips along the read sides in the north band and in gap 2, and the register file's
    core side in the middle of gap 1 under column 2."""
    problems = []
    halo = float(settings["macro_halo"])
    site = design["rows"][0][4] / design["scale"]
    channel = (core[2] - core[0] - sum(x1 - x0 for x0, x1 in columns)) / 5
    row1_top = rows[0][1]
    gap2_middle = (rows[1][0] + rows[2][1]) / 2
    inset, strip = float(settings["capture_strip_inset"]), float(settings["capture_strip_height"])
    wanted = {}
    for lane, (x0, x1) in enumerate(columns):
        wanted[f"lane{lane}_band"] = ((x0 - channel / 2, core[3] - float(settings["lane_band_height"]), x1 + channel / 2, core[3]),
                                      f"the band over column {lane}", rf"^u_lane{lane}_rx\.")
    x0 = columns[3][1] + halo
    wanted["framer_output"] = ((x0, row1_top - halo - float(settings["framer_region_height"]),
                                min(x0 + float(settings["framer_region_width"]), core[2]), row1_top - halo),
                               "the top of channel 4", rf"^u_framer\.{FRAMER_OUTPUT}")
    for lane, (x0, x1) in enumerate(columns):
        for word, (y0, y1) in enumerate([(row1_top + halo, row1_top + halo + strip),
                                         (gap2_middle - strip / 2, gap2_middle + strip / 2)]):
            bits = "|".join(str(bit) for bit in range(32 * word, 32 * word + 32))
            place = "the north band" if word == 0 else "gap 2"
            wanted[f"capture{word}_lane{lane}"] = ((x0 + inset, y0, x1 - inset, y1), f"the read side of column {lane} in {place}",
                                                   rf"^u_store{lane}\.capture_q\\?\[({bits})\\?\]")
    clearance = float(settings["register_file_clearance"])
    wanted["register_file"] = ((columns[2][0], rows[1][1] + halo + clearance, columns[2][1], rows[0][0] - halo - clearance),
                               "the middle of gap 1 under column 2", r"^u_regs\.u_file\.")
    # The bands' east and west edges may fall on either side of a channel's middle by up to a site,
    # since the columns stand on whole sites and the channels do not.
    for name, (box, where, registers) in wanted.items():
        boxes = design["regions"].get(name)
        if not boxes:
            problems.append(f"{label}: region {name} is missing")
            continue
        found = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        if len(boxes) > 1 or any(abs(a - b) > site for a, b in zip(found, box)):
            problems.append(f"{label}: region {name} is not at {where} (x {found[0]:.2f} to {found[2]:.2f}, "
                            f"y {found[1]:.2f} to {found[3]:.2f} um, wanted x {box[0]:.2f} to {box[2]:.2f}, "
                            f"y {box[1]:.2f} to {box[3]:.2f} um)")
        if members:
            problems.extend(region_members(label, design, sizes, name, boxes, registers))
    return problems


def region_members(label, design, sizes, name, boxes, registers):
    """Registers whose names match a region's pattern, each in the region and inside its boxes."""
    problems = []
    held = [(register, component) for register, component in design["components"].items()
            if REGISTER.match(component["master"]) and re.match(registers, register)]
    if not held:
        problems.append(f"{label}: no register for region {name} matches {registers}")
    for register, component in held:
        if component["region"] != name:
            problems.append(f"{label}: {register} is not in region {name}")
        elif component["x"] is not None:
            width, height = sizes[component["master"]]
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if not any(inside(box, outer) for outer in boxes):
                problems.append(f"{label}: {register} lies outside region {name}")
    return problems


# CHECKS
def check(settings, floorplan, placed, sizes, lef_pins, outputs, listed=None):
    problems = []
    sram_master = settings["sram_master"]
    halo = float(settings["macro_halo"])
    row_height = sizes[settings["tap_master"]][1]
    # Only the layout in the square slot has pins on its west and east edges, and it has rules of its own.
    slot = "side_pin_layer" in settings
    min_channel = MIN_SLOT_CHANNEL_UM if slot else MIN_CHANNEL_UM
    # The deep-store derivative keeps twelve SRAMs unturned in three rows, and each row's write sides
    # face the band or gap that its settings name.
    deep = settings.get("sram_rows") == "3"
    rows = 3 if deep else 2
    write_sides = settings.get("sram_write_sides", "").split()
    if deep:
        missing = [name for name in ("sram_turned", "sram_write_sides", "lane_band_height", "capture_strip_inset",
                                     "capture_strip_height", "framer_region_width", "framer_region_height",
                                     "register_file_clearance")
                   if name not in settings]
        if missing:
            raise Failure(f"settings of the three SRAM rows missing: {', '.join(missing)}")
    if deep and settings.get("sram_turned") != "0":
        problems.append("settings: the three SRAM rows are turned a quarter")
    if deep and (len(write_sides) != rows or not set(write_sides) <= {"south", "north"}):
        problems.append(f"settings: sram_write_sides {write_sides} does not give south or north for each of the {rows} rows")

    # ROUTING LAYERS
    if settings["signal_layers"] != "met1-met4":
        problems.append(f"settings: signal layers {settings['signal_layers']}, not met1-met4")
    low, high = settings["clock_layers"].split("-")
    if not {low, high} <= {"met1", "met2", "met3", "met4"}:
        problems.append(f"settings: clock layers {settings['clock_layers']} leave met1-met4")

    # A metal-only fix leaves the floorplan as it was, so with a placement DEF beside it the patch
    # list holds for that DEF alone.
    for label, design in (("floorplan", floorplan), ("placement", placed)):
        if design is None:
            continue
        patched = (listed or frozenset()) if label == "placement" or placed is None else frozenset()
        die = design["die"]
        xs = [row[0] / design["scale"] for row in design["rows"]]
        ys = [row[1] / design["scale"] for row in design["rows"]]
        x1s = [(row[0] + row[2] * row[4]) / design["scale"] for row in design["rows"]]
        core = (min(xs), min(ys), max(x1s), max(ys) + row_height)

        # OUTLINE
        width, height = float(settings["die_width"]), float(settings["die_height"])
        if abs(die[0]) > OUTLINE_TOLERANCE or abs(die[1]) > OUTLINE_TOLERANCE \
                or abs(die[2] - width) > OUTLINE_TOLERANCE or abs(die[3] - height) > OUTLINE_TOLERANCE:
            problems.append(f"{label}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is not the outline "
                            f"{width:.2f} x {height:.2f} um")
        if abs(width / height - float(settings["aspect_ratio"])) > 0.01:
            problems.append(f"settings: outline {width:.2f} x {height:.2f} um is not {settings['aspect_ratio']}:1")
        margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        wanted = (float(settings["core_margin_x"]), float(settings["core_margin_y"])) * 2
        # The slot's die is no whole number of sites and rows, so its rows stop short of the east and
        # north margins by less than a site and a row.
        slack = (0.0, 0.0, design["rows"][0][4] / design["scale"], row_height) if slot else (0.0,) * 4
        for side, margin, value, extra in zip(("west", "south", "east", "north"), margins, wanted, slack):
            if not value - OUTLINE_TOLERANCE <= margin <= value + extra + OUTLINE_TOLERANCE:
                problems.append(f"{label}: core margin {margin:.2f} um on the {side} is not {value:.2f} um")
            if margin < float(settings["core_margin_floor"]) - OUTLINE_TOLERANCE:
                problems.append(f"{label}: core margin {margin:.2f} um on the {side} is under {settings['core_margin_floor']} um")

        # MACROS
        srams = {}
        for name, component in design["components"].items():
            if component["master"] != sram_master:
                continue
            match = SRAM_NAME.match(name)
            if not match:
                problems.append(f"{label}: SRAM {name} is not u_store<n>.u_bank<b>.u_macro")
                continue
            srams[(int(match.group(1)), int(match.group(2)))] = (name, component)
        expected = [(lane, bank) for lane in range(4) for bank in range(rows)]
        if sorted(srams) != expected:
            banks = ", ".join(str(bank) for bank in range(rows - 1)) + f" and {rows - 1}"
            problems.append(f"{label}: expected the {len(expected)} SRAMs of u_store0..3 banks {banks}, found {sorted(srams)}")
            continue
        boxes = {}
        for key, (name, component) in srams.items():
            if component["status"] not in ("FIXED", "FIRM", "PLACED"):
                problems.append(f"{label}: {name} is not placed")
                continue
            box = outline(component, sizes)
            boxes[key] = box
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                problems.append(f"{label}: {name} lies outside the core")
            for value in (component["x"], component["y"]):
                if abs(value * 200 - round(value * 200)) > 1e-6:
                    problems.append(f"{label}: {name} is off the 0.005 um manufacturing grid")
            if not deep and component["orient"] not in TURNED:
                problems.append(f"{label}: {name} is {component['orient']}, not turned a quarter")
                continue
            if deep and component["orient"] in TURNED:
                problems.append(f"{label}: {name} is {component['orient']}, turned a quarter")
                continue
            write_side = pin_side(component, sizes, lef_pins[(sram_master, "din0[0]")])
            if deep:
                wanted = SIDE_LETTER.get(write_sides[key[1]], "?") if key[1] < len(write_sides) else "?"
                control = "W"
            else:
                wanted = "E" if key[0] % 2 == 0 else "W"
                control = "S"
            if write_side != wanted:
                problems.append(f"{label}: {name} has its write side {write_side}, wanted {wanted}")
            if pin_side(component, sizes, lef_pins[(sram_master, "clk0")]) != control:
                problems.append(f"{label}: {name} has its write controls off the {SIDE_NAME[control]} edge")
            top = box[3]
            phase = top % float(settings["sram_top_pitch"])
            if not 0.8 - 1e-6 <= phase <= 1.5 + 1e-6:
                problems.append(f"{label}: {name} top edge {top:.3f} um is {phase:.3f} um above the 6.9 um grid")
        keys = sorted(boxes)
        for index, first in enumerate(keys):
            for second in keys[index + 1:]:
                if overlaps(boxes[first], boxes[second]):
                    problems.append(f"{label}: SRAMs {first} and {second} overlap")
        complete = len(boxes) == len(expected)
        if complete:
            for lane in range(4):
                for bank in range(rows - 1):
                    if not deep and srams[(lane, bank)][1]["orient"] != srams[(lane, bank + 1)][1]["orient"]:
                        problems.append(f"{label}: column {lane} banks differ in orientation")
                    if boxes[(lane, bank)][1] <= boxes[(lane, bank + 1)][1]:
                        problems.append(f"{label}: column {lane} bank {bank} is not north of bank {bank + 1}")
                if any(abs(boxes[(lane, 0)][0] - boxes[(lane, bank)][0]) > 1e-6 for bank in range(1, rows)):
                    problems.append(f"{label}: column {lane} banks are not aligned")
            for lane in range(3):
                pair = (srams[(lane, 0)][1]["orient"], srams[(lane + 1, 0)][1]["orient"])
                if not deep and pair not in MIRROR_PAIRS:
                    problems.append(f"{label}: columns {lane} and {lane + 1} are not mirrored ({pair})")
                if boxes[(lane, 0)][0] >= boxes[(lane + 1, 0)][0]:
                    problems.append(f"{label}: column {lane} is not west of column {lane + 1}")
            if deep:
                for bank in range(rows):
                    if any(abs(boxes[(lane, bank)][1] - boxes[(0, bank)][1]) > 1e-6 for lane in range(1, 4)):
                        problems.append(f"{label}: row {bank + 1} is not aligned across the columns")

            # CHANNELS
            edges = [core[0]] + [v for lane in range(4) for v in (boxes[(lane, 0)][0], boxes[(lane, 0)][2])] + [core[2]]
            for index in range(5):
                width = edges[2 * index + 1] - edges[2 * index]
                if width < min_channel:
                    problems.append(f"{label}: channel ch{index} is {width:.1f} um wide, under {min_channel}")
            for index in range(5):
                for bank in range(rows):
                    bottom = boxes[(0, bank)][1]
                    top = boxes[(0, bank)][3]
                    left, right = edges[2 * index], edges[2 * index + 1]
                    for y0, y1 in ((bottom, bottom + 1), (top - 1, top)):
                        if not any(b[0] <= left + halo + 1 and b[2] >= right - halo - 1 and b[1] <= y0 + 1e-3 and b[3] >= y1 - 1e-3
                                   for b in design["soft_blockages"]):
                            problems.append(f"{label}: channel ch{index} has no soft blockage at its mouth by row {bank + 1} (y {y0:.0f})")

        # UTILIZATION
        if label == "floorplan":
            area = 0.0
            for component in design["components"].values():
                if component["master"] not in sizes:
                    raise Failure(f"no LEF size for {component['master']}")
                width, height = sizes[component["master"]]
                area += width * height
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            utilization = area / core_area
            if abs(utilization - float(settings["utilization"])) > UTILIZATION_TOLERANCE:
                problems.append(f"floorplan: utilization {100 * utilization:.2f}% is not {100 * float(settings['utilization']):.0f}%")
            aspect = (core[2] - core[0]) / (core[3] - core[1])
            if abs(aspect - float(settings["aspect_ratio"])) > 0.02:
                problems.append(f"floorplan: core aspect ratio {aspect:.3f} is not {settings['aspect_ratio']}")

        # KEEP-OUTS
        halos = [(b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3) for b in boxes.values()]
        for name, component in design["components"].items():
            if component["master"] == sram_master or component["x"] is None:
                continue
            box = (component["x"], component["y"], component["x"] + sizes[component["master"]][0],
                   component["y"] + sizes[component["master"]][1])
            if any(overlaps(box, keep_out) for keep_out in halos):
                problems.append(f"{label}: {name} lies in an SRAM halo")

        # BANDS
        # The slot's core is its die less the margins, which its rows fill to the last whole site and row.
        bands = None
        if slot and len(boxes) == 8:
            margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
            outline_core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
            row1 = (min(boxes[(lane, 0)][1] for lane in range(4)), max(boxes[(lane, 0)][3] for lane in range(4)))
            row2 = (min(boxes[(lane, 1)][1] for lane in range(4)), max(boxes[(lane, 1)][3] for lane in range(4)))
            middle = (row2[1] + row1[0]) / 2
            bands = {
                "north band": (row1[1], outline_core[3]),
                "gap": (row2[1], row1[0]),
                "upper half of the gap": (middle, row1[0]),
                "lower half of the gap": (row2[1], middle),
                "south band": (outline_core[1], row2[0]),
            }
            channels = [(edges[2 * index], edges[2 * index + 1]) for index in range(5)]
        elif slot:
            problems.append(f"{label}: no bands without the 8 placed SRAMs")

        # PINS
        columns = [boxes[(lane, 0)] for lane in range(4)] if complete else []
        if slot:
            problems.extend(slot_pins(label, design, settings, bands))
        else:
            problems.extend(north_pins(label, design, columns, each_pin=deep))
        known = set(SOUTH_PORTS + OUTPUT_PORTS + AHB_PORTS + [p.format(n=n) for p in LANE_PORTS for n in range(4)])
        for pin in design["pins"]:
            if re.sub(r"\[\d+\]$", "", pin) not in known:
                problems.append(f"{label}: pin {pin} belongs to no interface")

        # REGIONS
        # Region boxes hold in both DEFs, and their registers in the last one given.
        members = design is (placed or floorplan)
        if slot and bands:
            problems.extend(slot_regions(label, design, sizes, outline_core, bands, channels, members))
        if deep and complete:
            margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
            outline_core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
            spans = [(min(boxes[(lane, bank)][1] for lane in range(4)), max(boxes[(lane, bank)][3] for lane in range(4)))
                     for bank in range(rows)]
            problems.extend(deep_regions(label, design, sizes, settings, outline_core,
                                         [(box[0], box[2]) for box in columns], spans, members))
        elif deep:
            problems.append(f"{label}: no regions checked without the 12 placed SRAMs")

        # LAYERS
        allowed = {"met1", "met2", "met3", "met4"}
        for pin, (layer, x, y) in design["pins"].items():
            if layer not in allowed:
                problems.append(f"{label}: pin {pin} on {layer}, above met4")
        special = {layer for layer in design["special_layers"] if layer.startswith("met")}
        if not {"met1", "met4", "met5"} <= special or special - {"met1", "met4", "met5"}:
            problems.append(f"{label}: supply wires on {sorted(special)}, not met1 rails with met4 and met5 straps")

        # SCAN
        # SCE must reach the scan enable port through buffers and pairs of inverters alone.
        scan_enable = settings["scan_enable_port"]
        driver = {}
        pin_net = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                pin_net[(inst, pin)] = net
                if inst != "PIN" and pin in outputs.get(design["components"].get(inst, {}).get("master"), ()):
                    driver[net] = inst
        enabled = set()
        for net, terms in design["nets"].items():
            source = net
            inverted = False
            for _ in range(64):
                inst = driver.get(source)
                if inst is None:
                    break
                master = design["components"][inst]["master"]
                if INVERTER.match(master):
                    inverted = not inverted
                elif not BUFFER.match(master):
                    break
                source = pin_net.get((inst, "A"))
            if source == scan_enable and not inverted:
                enabled.update(inst for inst, pin in terms if pin == "SCE")
        # A spare flop that the patch list names is a scan flop like any other.
        scan_flops = 0
        for name in sorted(patched - set(design["components"])):
            problems.append(f"{label}: listed spare {name} is not in the DEF")
        for name, component in design["components"].items():
            if PLAIN_FLOP.match(component["master"]):
                problems.append(f"{label}: {name} is a plain flop ({component['master']})")
            elif SCAN_FLOP.match(component["master"]) and name in patched:
                if name not in enabled:
                    problems.append(f"{label}: listed spare flop {name} has SCE off {scan_enable}")
            elif SCAN_FLOP.match(component["master"]) and name.startswith(settings["spare_prefix"] + "_"):
                if name in enabled:
                    unnamed = "no patch list is given" if listed is None else "the patch list does not name it"
                    problems.append(f"{label}: spare flop {name} has SCE on {scan_enable}, but {unnamed}")
            elif SCAN_FLOP.match(component["master"]):
                scan_flops += 1
                if name not in enabled:
                    problems.append(f"{label}: scan flop {name} has SCE off {scan_enable}")
        if scan_flops == 0:
            problems.append(f"{label}: no scan flop")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="flow settings (flow/settings.tcl)")
    parser.add_argument("floorplan", help="DEF of the floorplan stage")
    parser.add_argument("placed", nargs="?", help="DEF of the placement stage")
    parser.add_argument("--patch-list", help="patch list of a metal-only fix, whose spare flops are scan flops in the last DEF given")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        listed = None
        if args.patch_list:
            listed = set(patch_list.read(args.patch_list, settings["spare_prefix"], settings["spare_islands"].split())["spares"])
        sizes, lef_pins, outputs = read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef"]])
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed) if args.placed else None
        problems = check(settings, floorplan, placed, sizes, lef_pins, outputs, listed)
    except (OSError, Failure, patch_list.PatchListError, KeyError, ValueError, AttributeError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2
    shown = {}
    for problem in problems:
        rule = re.sub(r"\S*[\d\[\]]\S*", "#", problem)
        shown[rule] = shown.get(rule, 0) + 1
        if shown[rule] <= REPORTED_PER_RULE:
            print(problem)
    for rule, count in shown.items():
        if count > REPORTED_PER_RULE:
            print(f"... {count - REPORTED_PER_RULE} more like: {rule}")
    checked = "floorplan and placement" if placed else "floorplan"
    if problems:
        print(f"FLOORPLAN CHECK FAIL: {len(problems)} violations in the {checked}")
        return 1
    print(f"FLOORPLAN CHECK PASS: {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
