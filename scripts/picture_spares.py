#!/usr/bin/env python3
"""Draw the spare-cell islands of a Vitebsk-CSM layout over its outline, macros and lane bands."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
OUTLINE = (1, 0)
MACRO = (2, 0)
BAND = (3, 0)
ISLAND = (4, 0)
LABEL = (5, 0)
COLOURS = {OUTLINE: 0xC0C0C0, MACRO: 0xE08080, BAND: 0x8080C0, ISLAND: 0x30D030, LABEL: 0xFFFFFF}

# An island is only about 30 um wide, so each is drawn as a square of this size.
MARK_UM = 40.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    # MACROS AND ISLANDS
    macros = []
    islands = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        x, y = int(x) / scale, int(y) / scale
        if "sram" in master:
            macros.append((name, x, y))
        match = re.match(rf"^{args.prefix}_(\w+?)_(\d+|tie)$", name)
        if match:
            islands.setdefault(match.group(1), []).append((x, y))
    if not islands:
        sys.exit(f"picture_spares: no cell named {args.prefix}_* in {args.def_file}")
    # The turned SRAM is 416.54 x 683.1 um. Regions give the lane bands.
    regions = re.findall(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text[text.find("\nREGIONS"):text.find("END REGIONS")], re.M)

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spares")
    layer = {key: layout.layer(*key) for key in COLOURS}
    corners = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
    top.shapes(layer[OUTLINE]).insert(db.DPath(corners, 6.0))
    for name, x, y in macros:
        top.shapes(layer[MACRO]).insert(db.DBox(x, y, x + 416.54, y + 683.1))
    for name, x0, y0, x1, y1 in regions:
        top.shapes(layer[BAND]).insert(db.DBox(int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    for island, places in sorted(islands.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        top.shapes(layer[ISLAND]).insert(db.DBox(x - MARK_UM / 2, y - MARK_UM / 2, x + MARK_UM / 2, y + MARK_UM / 2))
        top.shapes(layer[LABEL]).insert(db.DText(island, db.DTrans(x + MARK_UM / 2 + 5, y - 8)))

    # IMAGE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "30")
    view.set_config("text-color", "#ffffff")
    view.show_layout(layout, False)
    for key, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{key[0]}/{key[1]}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if key in (ISLAND, OUTLINE) else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png_file, args.width, height)
    print(f"Picture: {len(islands)} islands drawn in {args.png_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
