# ============================================================================
# layout_picture.py
# Placement picture of a DEF, coloured by unit
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

for path in [arguments.def_file] + arguments.lef:
    if not os.path.isfile(path):
        sys.exit(f"missing input: {path}")

# ----------------------------------------------------------------------------
# Master sizes
# ----------------------------------------------------------------------------
sizes = {}
for path in arguments.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# ----------------------------------------------------------------------------
# Components and die
# ----------------------------------------------------------------------------
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
if not placed:
    sys.exit("no placed components in the DEF")

# unit colours: first level of the instance path
colours = {
    "u_keystream": 0xd62728, "u_ghash": 0xff7f0e, "u_pkt_proc": 0x2ca02c, "u_decomp": 0x98df8a,
    "u_encoder": 0x17becf, "u_staging": 0x1f77b4, "u_mask_store": 0x9467bd, "u_scrubber": 0x8c564b,
    "u_status": 0xe377c2, "u_row_writer": 0xbcbd22,
}
other_colour = 0xb0b0b0
macro_colour = 0x303030

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


top.shapes(layer_for("die")).insert(db.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if master.startswith("fake"):
        key = "macro"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        prefix = re.sub(r"_\d+$", "", re.split(r"[./]", name.lstrip("\\"))[0])
        key = prefix if prefix in colours else "other"
    top.shapes(layer_for(key)).insert(box)

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell("placement")
view.clear_layers()
for name, layer_index in layers.items():
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    if name == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        colour = macro_colour if name == "macro" else colours.get(name, other_colour)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))

height = int(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(arguments.out, arguments.width, height)
print(f"wrote {arguments.out} ({arguments.width} x {height}), {len(placed)} components")
