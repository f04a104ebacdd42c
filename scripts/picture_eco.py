#!/usr/bin/env python3
"""Draw the wires of a metal-only fix, its used spares and the nearby macros from a routed DEF."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import patch_list  # noqa: E402

# LAYERS
MACRO = (1, 0)
ISLAND = (2, 0)
USED = (3, 0)
WIRES = {"met1": (11, 0), "met2": (12, 0), "met3": (13, 0), "met4": (14, 0)}
COLOURS = {MACRO: 0x804040, ISLAND: 0x308030, USED: 0xF0F030,
           WIRES["met1"]: 0x4080FF, WIRES["met2"]: 0xFF6060, WIRES["met3"]: 0x60E060, WIRES["met4"]: 0xE060E0}
WIRE_UM = 2.0
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def segments(route, scale):
    """Straight pieces of one routed net, by layer, from its ROUTED and NEW statements."""
    pieces = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", route)[1:]:
        words = statement.split()
        if not words or words[0] not in WIRES:
            continue
        points = []
        for x, y in POINT.findall(statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
        for start, end in zip(points, points[1:]):
            pieces.append((words[0], start, end))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("patch_list")
    parser.add_argument("png_file")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        patch = patch_list.read(args.patch_list)
    except (OSError, patch_list.PatchListError) as error:
        sys.exit(f"picture_eco: {error}")
    used = set(patch["spares"])
    nets = {net for spare in patch["spares"].values() for net in spare["pins"].values()}
    nets |= {rewire["net"] for rewire in patch["rewires"].values()}

    text = open(args.def_file).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("eco")
    layer = {key: layout.layer(*key) for key in COLOURS}

    # CELLS
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        x, y = int(x) / scale, int(y) / scale
        if "sram" in master:
            top.shapes(layer[MACRO]).insert(db.DBox(x, y, x + 416.54, y + 683.1))
        elif name.startswith("spare_"):
            top.shapes(layer[USED if name in used else ISLAND]).insert(db.DBox(x, y, x + 5.0, y + 2.72))

    # WIRES
    drawn = set()
    nets_text = text[text.find("\nNETS "):text.find("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets_text, re.M | re.S):
        if match.group(1) not in nets:
            continue
        for metal, start, end in segments(match.group(2), scale):
            top.shapes(layer[WIRES[metal]]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_UM))
        drawn.add(match.group(1))
    missing = sorted(nets - drawn)
    if missing:
        sys.exit(f"picture_eco: {len(missing)} nets of the list have no wires in {args.def_file}, for example {missing[0]}")

    # IMAGE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for key, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key[0]}/{key[1]}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if key == MACRO else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.png_file, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
    print(f"Picture: {len(drawn)} nets and {len(used)} used spares drawn in {args.png_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
