# Picture of a layout's spare islands: klayout -zz -r scripts/spare_picture.py -rd def=DEF -rd png=PNG [-rd used=LIST]
import re

import pya

LEF_SIZES = {}


def read_sizes(paths):
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                LEF_SIZES[match.group(1)] = (float(size.group(1)), float(size.group(2)))


def main():
    def_file, png_file = DEF_FILE, PNG_FILE
    import glob
    import os
    read_sizes(sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef"))))
    text = open(def_file).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "spare", "tie", "revision", "used"], 1)}
    used = set()
    if USED_FILE:
        used = {line.split()[1] for line in open(USED_FILE) if line.strip() and not line.startswith("#")}
    top.shapes(layers["die"]).insert(pya.DBox(*die))

    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        name, master = match.group(1), match.group(2)
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in LEF_SIZES:
            continue
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        width, height = LEF_SIZES[master]
        if name in used:
            layer = "used"
        elif name.startswith("spare_"):
            layer = "tie" if "_tie_" in name else "spare"
        elif "g_metal_revision" in name:
            layer = "revision"
        elif master.startswith("fake"):
            layer = "macro"
        else:
            layer = "cell"
        top.shapes(layers[layer]).insert(pya.DBox(x, y, x + width, y + height))

    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colors = {"die": 0x808080, "macro": 0x6070a0, "cell": 0xc8c8c8, "spare": 0xe02020, "tie": 0x20a020, "revision": 0x2040ff, "used": 0x000000}
    for name, layer in layers.items():
        info = layout.get_info(layer)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1000)


DEF_FILE = globals()["def"]
PNG_FILE = globals()["png"]
USED_FILE = globals().get("used")
main()
