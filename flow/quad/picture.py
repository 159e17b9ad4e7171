import glob
import os
import re
import sys

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lef_files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [os.environ["BLOCK_LEF"]]
def_file = os.environ["DEF"]
picture = os.environ["PICTURE"]

# kind of a tile cell, by its name, and the colour it is drawn in
kinds = [
    ("clock trees", r"^(core|fab)_clk_", 0xc62828),
    ("port buffers", r"^(input|output)\d+", 0x1565c0),
    ("hold cells", r"^hold\d+", 0x2e7d32),
    ("repair buffers", r".", 0xef6c00),
]
copy_colour = 0xb0bec5

sizes = {}
for name in lef_files:
    macro = None
    for line in open(name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components)
missing = sorted({master for _, master, _, _, _ in placed if master not in sizes})
if missing:
    print("picture: no LEF view for " + " ".join(missing))
    sys.exit(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fluorite_mpe_quad")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


die_layer = layer_for("die")
top.shapes(die_layer).insert(pya.DBox(*die))
counts = {}
for instance, master, x, y, orientation in placed:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    left = float(x) / scale
    bottom = float(y) / scale
    if master == "fluorite_mpe":
        key = "copies"
    else:
        key = next(kind for kind, pattern, _ in kinds if re.search(pattern, instance))
    counts[key] = counts.get(key, 0) + 1
    # cells are drawn larger than they are, so that single buffers show on the whole die
    grow = 0.0 if key == "copies" else float(os.environ.get("GROW", "0.6"))
    top.shapes(layer_for(key)).insert(pya.DBox(left - grow, bottom - grow, left + width + grow, bottom + height + grow))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("fluorite_mpe_quad").cell_index(), index)
colours = {kind: colour for kind, _, colour in kinds}
colours["copies"] = copy_colour
for key, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    if key == "die":
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    else:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# a window such as one channel, "x1 y1 x2 y2" in um, or the whole die
window = [float(value) for value in os.environ.get("WINDOW", "").split()] or [die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2]
width = 1600
height = max(200, int(width * (window[3] - window[1]) / (window[2] - window[0])))
view.zoom_box(pya.DBox(*window))
view.save_image(picture, width, height)
print("picture: " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
