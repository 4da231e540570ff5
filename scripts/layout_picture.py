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
spare_colour = 0xff00ff

# Synthesis keeps the unit in the names of registers, clock gates and ties
# only. Its logic cells (_069614_) and the buffers that the flow adds (place,
# input, output, clock tree and hold buffers) carry no unit and are grey.
legend = [
    ("u_keystream", "Keystream and cipher engine"), ("u_ghash", "GHASH"),
    ("u_pkt_proc", "Packet processor"), ("u_decomp", "Decompressor"), ("u_encoder", "Encoder"),
    ("u_staging", "Staging"), ("u_row_writer", "Row writers"), ("u_mask_store", "Mask store"),
    ("u_scrubber", "Scrubber"), ("u_status", "Status"), ("macro", "SRAM macros"),
    ("spare", "Spare cells"), ("other", "Logic and buffers without a unit"),
]
legend_note = "Colours mark the registers, clock gates and ties of each unit."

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
    elif name.startswith("spare_"):
        key = "spare"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        prefix = re.sub(r"_\d+$", "", re.split(r"[./]", name.lstrip("\\"))[0])
        key = prefix if prefix in colours else "other"
    top.shapes(layer_for(key)).insert(box)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
# The legend sits under the die in three columns. Its text is KLayout's
# bitmap font, which keeps its size in pixels, so the spacing is set in
# pixels and turned into microns at the picture's scale.
scale = arguments.width / (die[2] - die[0] + 4)
row_height = 18 / scale
swatch = 10 / scale
columns = 3
rows = -(-len(legend) // columns)
column_width = (die[2] - die[0]) / columns
legend_top = die[1] - 2 - 6 / scale
legend_bottom = legend_top - (rows + 1) * row_height

for number, (key, label) in enumerate(legend):
    left = die[0] + (number // rows) * column_width
    middle = legend_top - (number % rows + 0.5) * row_height
    top.shapes(layer_for(key)).insert(db.DBox(left, middle - swatch / 2, left + swatch, middle + swatch / 2))
    text = db.DText(label, db.DTrans(db.DVector(left + swatch + 6 / scale, middle)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer_for("legend")).insert(text)
note = db.DText(legend_note, db.DTrans(db.DVector(die[0], legend_bottom + row_height / 2)))
note.valign = db.VAlign.VAlignCenter
top.shapes(layer_for("legend")).insert(note)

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
    elif name == "legend":
        # At frame width 0 KLayout draws the text without a dot at its origin.
        properties.frame_color = 0x000000
        properties.width = 0
    else:
        colour = {"macro": macro_colour, "spare": spare_colour}.get(name, colours.get(name, other_colour))
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, legend_bottom - 4 / scale, die[2] + 2, die[3] + 2))

height = int(scale * (die[3] + 2 - legend_bottom + 4 / scale))
view.save_image(arguments.out, arguments.width, height)
print(f"wrote {arguments.out} ({arguments.width} x {height}), {len(placed)} components")
