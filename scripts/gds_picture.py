"""Layout picture of a level's GDS, drawn by KLayout without a display.

Usage: $PYTHON_EXE scripts/gds_picture.py GDS TOPCELL OUT.png [WIDTH]
"""
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

METAL_COLOURS = {
    "M1": 0x2c4670, "M2": 0x7a2e2e, "M3": 0x3fbf5f, "M4": 0xe0b030, "M5": 0x3fc7d9,
    "M6": 0xc75fd9, "M7": 0xf08a30, "M8": 0x9aa0ff, "M9": 0xd0d0d0,
}
DIE_COLOUR = 0xffffff
MACRO_COLOUR = 0x8a8f99
MACRO_FRAME_COLOUR = 0xe8ecf2
MACRO_LAYER = "MACRO_OUTLINE"

# Stipple indices of the KLayout default palette
SOLID = 0
HOLLOW = 1
HATCH = 9
CROSS_HATCH = 13

OVERSAMPLING = 2


def kit_folder():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sys.exit("gds_picture: neither PLATFORM_DIR nor FLOW_HOME is set")


# The kit's .lyp gives every layer a pastel within a few percent of white, so
# the metals would not be told apart. Only the layer numbers are taken from
# the kit, from the LEF/DEF layer map of its .lyt, and the colours are ours.
def layer_map(platform):
    text = open(os.path.join(platform, "KLayout", "asap7.lyt")).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        sys.exit("gds_picture: no LEF/DEF layer map in the kit's asap7.lyt")
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    missing = [name for name in list(METAL_COLOURS) + ["DIEAREA"] if name not in layers]
    if missing:
        sys.exit("gds_picture: layer map lacks " + " ".join(missing))
    return layers


def macro_sizes(platform, names):
    sizes = {}
    folder = os.path.join(platform, "lef")
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".lef"):
            continue
        text = open(os.path.join(folder, file_name)).read()
        for name in names:
            found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.M | re.S)
            if not found:
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(1))
            origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", found.group(1))
            x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
            sizes[name] = db.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))
    return sizes


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: gds_picture.py GDS TOPCELL OUT.png [WIDTH]")
    gds, top_name, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1200
    start = time.time()

    platform = kit_folder()
    layers = layer_map(platform)

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("gds_picture: no cell %s in %s" % (top_name, gds))

    # Die outline
    die_layer = layout.find_layer(*layers["DIEAREA"])
    outline = [shape.dbbox() for shape in top.shapes(die_layer).each()] if die_layer is not None else []
    die = outline[0] if outline else top.dbbox()
    print("top cell %s, die %.3f x %.3f um" % (top_name, die.width(), die.height()))

    # The flow streams the SRAMs without GDS, so their instances are empty
    # cells. We draw each as its LEF outline on a layer of our own.
    used = set(top.called_cells())
    empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
    sizes = macro_sizes(platform, empty)
    macro_layer = layout.layer(db.LayerInfo(MACRO_LAYER))
    for name, box in sizes.items():
        layout.cell(name).shapes(macro_layer).insert(box)
    unknown = sorted(set(empty) - set(sizes))
    if unknown:
        print("gds_picture: no LEF outline for empty cells " + " ".join(unknown))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "4")
    index = view.show_layout(layout, False)
    view.cellview(index).cell = top
    view.max_hier_levels = 99
    view.clear_layers()

    # Layers in drawing order, the last on top
    entries = [(MACRO_LAYER, MACRO_COLOUR, SOLID, 0)]
    for metal in METAL_COLOURS:
        number = int(metal[1:])
        colour = METAL_COLOURS[metal]
        # Chip power on the top two layers would cover everything if solid
        stipple = HATCH if number >= 8 else SOLID
        via = "V%d" % (number - 1)
        if number >= 2 and via in layers:
            entries.append((layers[via], colour, SOLID, 0))
        entries.append((layers[metal], colour, stipple, 0))
    # Routing crosses the SRAMs, so their outlines are drawn again on top
    entries.append((MACRO_LAYER, MACRO_FRAME_COLOUR, CROSS_HATCH, 2))
    entries.append((layers["DIEAREA"], DIE_COLOUR, HOLLOW, 2))

    for source, colour, stipple, line_width in entries:
        node = lay.LayerProperties()
        if isinstance(source, str):
            node.source = "%s@%d" % (source, index + 1)
        else:
            node.source = "%d/%d@%d" % (source[0], source[1], index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    frame = die.enlarged(die.width() * 0.01, die.width() * 0.01)
    height = max(1, int(round(width * frame.height() / frame.width())))
    if os.path.exists(png):
        os.remove(png)
    view.save_image_with_options(png, width, height, 0, OVERSAMPLING, 0, frame, False)
    if not os.path.isfile(png):
        sys.exit("gds_picture: KLayout wrote no %s" % png)
    print("wrote %s (%d x %d) in %.1f s" % (png, width, height, time.time() - start))


if __name__ == "__main__":
    main()
