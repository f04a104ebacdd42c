#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# GRID
GCELL_UM = 6.9
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")
IGNORED = ("li1",)
# Tracks per open 6.9 um gcell, as the router's resource table of the derivative counts them once
# its layer adjustments and the straps are taken off.
TRACKS = {"met1": 14.0, "met2": 13.0, "met3": 10.0, "met4": 10.0}

# MACROS
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_UM = (683.1, 416.54)
TURNED = ("E", "W", "FE", "FW")
UPRIGHT = ("N", "S", "FN", "FS")

# IMAGE
MAP_PIXELS = 800
MARGIN = 10
LEGEND_HEIGHT = 44
MARKER_PIXELS = 11
LEVELS = 100
BLACK = 0
WHITE = LEVELS + 1
GREY = LEVELS + 2
MAGENTA = LEVELS + 3
DARK = LEVELS + 4

# LEGEND FONT
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "5": ("111", "100", "111", "001", "111"),
    "8": ("111", "101", "111", "101", "111"),
    "%": ("101", "001", "010", "100", "101"),
    ">": ("100", "010", "001", "010", "100"),
    "a": ("000", "011", "101", "101", "011"),
    "c": ("000", "011", "100", "100", "011"),
    "e": ("000", "010", "111", "100", "011"),
    "f": ("011", "100", "110", "100", "100"),
    "l": ("110", "010", "010", "010", "111"),
    "m": ("000", "110", "111", "101", "101"),
    "o": ("000", "010", "101", "101", "010"),
    "r": ("000", "101", "110", "100", "100"),
    "v": ("000", "101", "101", "101", "010"),
    "w": ("000", "101", "101", "111", "101"),
}
FONT_SCALE = 2


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    scale = int(units.group(1))
    area = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not area:
        raise InputError(f"{path}: no DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not start or end < 0:
        raise InputError(f"{path}: no COMPONENTS section")
    macros = []
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[2] != SRAM_MASTER:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise InputError(f"{path}: macro {words[1]} has no placement")
        x, y, orient = int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)
        if orient in TURNED:
            width, height = SRAM_UM[1], SRAM_UM[0]
        elif orient in UPRIGHT:
            width, height = SRAM_UM
        else:
            raise InputError(f"{path}: macro {words[1]} has orientation {orient}")
        macros.append((words[1], x, y, x + width, y + height))
    if not macros:
        raise InputError(f"{path}: no component of master {SRAM_MASTER}")
    return scale, die, macros


# GUIDES
def net_gcells(rects, columns):
    # A net counts once per gcell and layer, however many of its guides overlap there. A guide of a
    # single gcell that only joins the net's guides on other layers is a via stack and uses no track.
    spans = {}
    singles = {}
    for layer, column0, column1, row0, row1 in rects:
        cells = {row * columns + column for row in range(row0, row1 + 1) for column in range(column0, column1 + 1)}
        (singles if len(cells) == 1 else spans).setdefault(layer, set()).update(cells)
    reached = {layer: spans.get(layer, set()) | singles.get(layer, set()) for layer in set(spans) | set(singles)}
    used = {}
    stacks = 0
    for layer in set(reached) - set(IGNORED):
        elsewhere = set().union(*(cells for other, cells in reached.items() if other != layer))
        alone = singles.get(layer, set()) - spans.get(layer, set())
        used[layer] = spans.get(layer, set()) | (alone - elsewhere)
        stacks += len(alone & elsewhere)
    return used, stacks


def read_guides(path, gcell, die, columns, rows):
    cells = {"horizontal": [], "vertical": []}
    origin_x, origin_y, limit_x, limit_y = die
    layers = HORIZONTAL + VERTICAL + IGNORED
    nets = 0
    stacks = 0
    net = None
    rects = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if rects is None:
                if net is None and len(words) == 1 and words[0] not in ("(", ")"):
                    net = words[0]
                elif net is not None and words == ["("]:
                    rects = []
                else:
                    raise InputError(f"{path}:{number}: unexpected line: {line.strip()}")
                continue
            if words == [")"]:
                used, dropped = net_gcells(rects, columns)
                for layer, gcells in used.items():
                    cells["horizontal" if layer in HORIZONTAL else "vertical"].extend(gcells)
                stacks += dropped
                nets += 1
                net = None
                rects = None
                continue
            if len(words) != 5 or words[4] not in layers:
                raise InputError(f"{path}:{number}: unexpected line in net {net}: {line.strip()}")
            try:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
            except ValueError:
                raise InputError(f"{path}:{number}: unexpected line in net {net}: {line.strip()}")
            if not (origin_x <= x0 < x1 <= limit_x and origin_y <= y0 < y1 <= limit_y):
                raise InputError(f"{path}:{number}: guide outside the die or empty: {line.strip()}")
            # The last gcell of a row or column takes the remainder of the die.
            rects.append((words[4],
                          min((x0 - origin_x) // gcell, columns - 1), min((x1 - 1 - origin_x) // gcell, columns - 1),
                          min((y0 - origin_y) // gcell, rows - 1), min((y1 - 1 - origin_y) // gcell, rows - 1)))
    if rects is not None or net is not None:
        raise InputError(f"{path}: net {net} is not closed")
    if nets == 0:
        raise InputError(f"{path}: no net")
    usage = {direction: np.bincount(np.array(flat, dtype=np.int64), minlength=rows * columns).reshape(rows, columns)
             for direction, flat in cells.items()}
    return usage, nets, stacks


# CONGESTION REPORT
def read_report(path):
    overflows = []
    entry = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            if entry is not None:
                raise InputError(f"{path}:{number}: entry of line {entry} has no bbox")
            entry = number
        elif text.startswith(("srcs:", "comment:")):
            if entry is None:
                raise InputError(f"{path}:{number}: line outside an entry: {text}")
        elif text.startswith("bbox ="):
            box = re.match(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)", text)
            if entry is None or not box:
                raise InputError(f"{path}:{number}: unexpected bbox line: {text}")
            overflows.append(tuple(float(value) for value in box.groups()))
            entry = None
        else:
            raise InputError(f"{path}:{number}: unexpected line: {text}")
    if entry is not None:
        raise InputError(f"{path}: entry of line {entry} has no bbox")
    return overflows


# CAPACITY
def gcell_edges(low, high, gcell):
    edges = low + gcell * np.arange(max(1, (high - low) // gcell) + 1)
    edges[-1] = high
    return edges


def capacities(x_edges, y_edges, gcell, scale, macros):
    widths = np.diff(x_edges) / gcell
    heights = np.diff(y_edges) / gcell
    horizontal = np.outer(heights, np.ones_like(widths)) * sum(TRACKS[layer] for layer in HORIZONTAL)
    vertical = np.outer(np.ones_like(heights), widths) * sum(TRACKS[layer] for layer in VERTICAL)
    # A gcell whose centre lies on a macro has no tracks at all.
    centre_x = (x_edges[:-1] + x_edges[1:]) / 2 / scale
    centre_y = (y_edges[:-1] + y_edges[1:]) / 2 / scale
    covered = np.zeros((len(centre_y), len(centre_x)), dtype=bool)
    for name, x0, y0, x1, y1 in macros:
        covered |= np.outer((centre_y > y0) & (centre_y < y1), (centre_x > x0) & (centre_x < x1))
    horizontal[covered] = 0.0
    vertical[covered] = 0.0
    return horizontal, vertical, covered


def use_ratio(usage, capacity):
    ratio = np.zeros(usage.shape)
    open_cells = capacity > 0
    ratio[open_cells] = usage[open_cells] / capacity[open_cells]
    ratio[~open_cells & (usage > 0)] = 1.0
    return ratio


# PNG
def palette():
    colours = [(0, 0, 0)]
    stops = ((0.0, (0, 0, 255)), (1 / 3, (0, 200, 0)), (2 / 3, (255, 255, 0)), (1.0, (255, 0, 0)))
    for level in range(1, LEVELS + 1):
        value = level / LEVELS
        for (low, start), (high, stop) in zip(stops, stops[1:]):
            if value <= high:
                share = (value - low) / (high - low)
                colours.append(tuple(int(round(a + (b - a) * share)) for a, b in zip(start, stop)))
                break
    colours += [(255, 255, 255), (150, 150, 150), (255, 0, 255), (60, 60, 60)]
    return colours


def write_png(path, pixels, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = pixels.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), pixels.astype(np.uint8)])
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", bytes(value for colour in colours for value in colour))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


# DRAWING
def draw_frame(image, left, top, right, bottom, colour, thickness):
    height, width = image.shape
    left, right = max(left, 0), min(right, width - 1)
    top, bottom = max(top, 0), min(bottom, height - 1)
    image[top:top + thickness, left:right + 1] = colour
    image[bottom - thickness + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + thickness] = colour
    image[top:bottom + 1, right - thickness + 1:right + 1] = colour


def draw_text(image, text, left, top, colour):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * FONT_SCALE
                    x = left + column * FONT_SCALE
                    image[y:y + FONT_SCALE, x:x + FONT_SCALE] = colour
        left += 4 * FONT_SCALE


def text_width(text):
    return len(text) * 4 * FONT_SCALE - FONT_SCALE


def draw_legend(image, top):
    left = MARGIN
    bar = 400
    for x in range(bar):
        image[top:top + 14, left + x] = 1 + min(LEVELS - 1, x * LEVELS // bar)
    image[top:top + 14, left + bar + 20:left + bar + 48] = WHITE
    for share in (0, 50, 80, 100):
        x = left + min(bar - 1, share * bar // 100)
        image[top + 14:top + 19, x] = GREY
        label = f"{share}%"
        draw_text(image, label, max(left, min(x - text_width(label) // 2, left + bar - text_width(label))), top + 22, GREY)
    draw_text(image, ">100%", left + bar + 34 - text_width(">100%") // 2, top + 22, GREY)
    marker = left + bar + 90
    draw_frame(image, marker, top + 1, marker + MARKER_PIXELS, top + 1 + MARKER_PIXELS, MAGENTA, 2)
    draw_text(image, "overflow", marker + MARKER_PIXELS + 8, top + 3, GREY)
    outline = marker + MARKER_PIXELS + 8 + text_width("overflow") + 24
    draw_frame(image, outline, top + 1, outline + 20, top + 13, GREY, 2)
    draw_text(image, "macro", outline + 28, top + 3, GREY)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide_file")
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("png_file")
    args = parser.parse_args()

    try:
        scale, die_units, macros = read_def(args.def_file)
        gcell = int(round(GCELL_UM * scale))
        x_units = gcell_edges(die_units[0], die_units[2], gcell)
        y_units = gcell_edges(die_units[1], die_units[3], gcell)
        columns, rows = len(x_units) - 1, len(y_units) - 1
        usage, nets, stacks = read_guides(args.guide_file, gcell, die_units, columns, rows)
        die = [value / scale for value in die_units]
        x_edges, y_edges = x_units / scale, y_units / scale
        overflows = read_report(args.congestion_report)
        for box in overflows:
            if not (die[0] <= box[0] < box[2] <= die[2] and die[1] <= box[1] < box[3] <= die[3]):
                raise InputError(f"{args.congestion_report}: bbox {box} lies outside the die")
    except InputError as error:
        print(f"picture_congestion: {error}", file=sys.stderr)
        return 1

    # USE PER GCELL
    horizontal, vertical, covered = capacities(x_units, y_units, gcell, scale, macros)
    use = np.maximum(use_ratio(usage["horizontal"], horizontal), use_ratio(usage["vertical"], vertical))
    worst_row, worst_column = np.unravel_index(np.argmax(use), use.shape)
    worst_x = (x_edges[worst_column] + x_edges[worst_column + 1]) / 2
    worst_y = (y_edges[worst_row] + y_edges[worst_row + 1]) / 2
    levels = np.where(use > 1.0, WHITE, np.clip(np.ceil(use * LEVELS), 0, LEVELS)).astype(np.uint8)

    # MAP
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    um_per_pixel = die_width / MAP_PIXELS
    map_height = int(round(die_height / um_per_pixel))
    pixel_x = die[0] + (np.arange(MAP_PIXELS) + 0.5) * um_per_pixel
    pixel_y = die[3] - (np.arange(map_height) + 0.5) * um_per_pixel
    pixel_columns = np.clip(np.searchsorted(x_edges, pixel_x, side="right") - 1, 0, columns - 1)
    pixel_rows = np.clip(np.searchsorted(y_edges, pixel_y, side="right") - 1, 0, rows - 1)
    image = np.full((map_height + 2 * MARGIN + LEGEND_HEIGHT, MAP_PIXELS + 2 * MARGIN), BLACK, dtype=np.uint8)
    image[MARGIN:MARGIN + map_height, MARGIN:MARGIN + MAP_PIXELS] = levels[np.ix_(pixel_rows, pixel_columns)]

    def to_pixel(x, y):
        return (MARGIN + int(round((x - die[0]) / um_per_pixel)), MARGIN + int(round((die[3] - y) / um_per_pixel)))

    left, top = to_pixel(die[0], die[3])
    right, bottom = to_pixel(die[2], die[1])
    draw_frame(image, left - 2, top - 2, right + 1, bottom + 1, DARK, 1)
    for name, x0, y0, x1, y1 in macros:
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        draw_frame(image, left, top, right - 1, bottom - 1, GREY, 2)
    for x0, y0, x1, y1 in overflows:
        centre_x, centre_y = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
        half = MARKER_PIXELS // 2
        draw_frame(image, centre_x - half, centre_y - half, centre_x + half, centre_y + half, MAGENTA, 2)
    draw_legend(image, MARGIN + map_height + 12)

    try:
        size = write_png(args.png_file, image, palette())
    except OSError as error:
        print(f"picture_congestion: cannot write {args.png_file}: {error}", file=sys.stderr)
        return 1

    # SUMMARY
    total = use.size
    open_cells = total - int(np.count_nonzero(covered))
    shares = []
    for limit in (0.8, 1.0):
        count = int(np.count_nonzero(use > limit))
        open_count = int(np.count_nonzero((use > limit) & ~covered))
        shares.append(f"above {limit * 100:.0f}%: {count} ({count / total * 100:.2f}% of all, "
                      f"{open_count / open_cells * 100:.2f}% of the {open_cells} off the macros)")
    print(f"Congestion map: {total} gcells, worst use {use.max() * 100:.0f}% at ({worst_x:.1f}, {worst_y:.1f}) um, "
          f"{len(overflows)} overflow edges from the report")
    print(f"Gcells {shares[0]}, {shares[1]}")
    print(f"Picture: {args.png_file}, {image.shape[1]} x {image.shape[0]} pixels, {size / 1024:.0f} KB; "
          f"{nets} nets, {stacks} via-stack gcells left out, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
