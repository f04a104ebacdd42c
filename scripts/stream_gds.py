"""Stream a routed DEF to GDS with KLayout: the kit's cell and SRAM layouts replace the LEF views,
and pin shapes are copied from the pin datatype to the drawing datatype.

Run as: klayout -zz -r scripts/stream_gds.py -rd def_file=F -rd tech_file=T -rd lef_files="A B"
        -rd gds_files="C D" -rd top=NAME -rd out_file=OUT
"""

import sys

import pya

# Metal layers of sky130 by GDS number, each with its pin (16) and drawing (20) datatype.
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


def main():
    names = ["def_file", "tech_file", "lef_files", "gds_files", "top", "out_file"]
    settings = {name: globals().get(name) for name in names}
    missing = [name for name, value in settings.items() if not value]
    if missing:
        fail(f"missing settings: {', '.join(missing)}")

    # DEF
    # The LEF files are named with full paths, because the technology's own list counts from the
    # DEF's folder and a missed via LEF only warns.
    technology = pya.Technology()
    technology.load(settings["tech_file"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = settings["lef_files"].split()
    config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(settings["def_file"], options)
    top = layout.cell(settings["top"])
    if top is None:
        fail(f"no cell {settings['top']} in {settings['def_file']}")

    # CELL LAYOUTS
    # Every cell placed in the top is replaced by the kit's layout of the same name.
    sources = {}
    for path in settings["gds_files"].split():
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            sources.setdefault(cell.name, (library, cell))
    used = {layout.cell(index).name for index in top.called_cells()}
    replaced = 0
    for name in sorted(used):
        cell = layout.cell(name)
        if name in sources:
            library, source = sources[name]
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif not name.startswith("VIA_") and cell.child_cells() == 0 and not cell.is_empty():
            # Vias come from the DEF itself. Any other cell without a kit layout stays a LEF view,
            # which sign-off would not accept.
            fail(f"no layout for cell {name}")

    # PINS
    # The DEF reader puts the top's pins on the pin datatype alone, so they are drawn as metal too.
    copied = 0
    for number in METAL_LAYERS.values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1

    layout.write(settings["out_file"])
    print(f"GDS: {settings['out_file']} with {replaced} cell layouts and {copied} pin shapes drawn")


main()
