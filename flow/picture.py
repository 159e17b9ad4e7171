import glob
import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "fakeram_256x64.lef")]
def_file = os.environ["DEF"]
picture = os.environ["PICTURE"]

# unit of an instance, by its name, and the colour it is drawn in
units = [
    ("lanes", r"^gen_lane", 0x2e7d32),
    ("fitter", r"^u_fitter", 0xc62828),
    ("fit sequencer", r"^u_fitseq", 0xef6c00),
    ("accumulator", r"^u_binacc", 0x1565c0),
    ("front end, bins", r"^u_(frontend|binmap|interp)", 0x6a1b9a),
    ("profile", r"^u_profile", 0x00838f),
    ("queues", r"^u_(cmd_fifo|res_fifo)", 0x827717),
    ("packet path", r"^u_(cmd|res)\.", 0xad1457),
    ("trace", r"^u_trace", 0xfdd835),
    ("spares", r"^spare_g", 0x000000),
]
other_colour = 0x9e9e9e
macro_colour = 0x90a4ae
taken_colour = 0xff1744

# spares that an ECO took, from a spare list with a state column
taken = set()
if os.environ.get("TAKEN"):
    for line in open(os.environ["TAKEN"]).readlines()[1:]:
        words = line.split()
        if words and words[-1] == "taken":
            taken.add(words[0])
    if not taken:
        print("picture: no taken spare in " + os.environ["TAKEN"])
        sys.exit(1)

# cell sizes from the LEF views
sizes = {}
for name in lef_files:
    macro = None
    for line in open(name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# placed instances and the die from the DEF
text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)

# A master without a LEF view would leave a hole in the picture, so it stops the run.
missing = sorted({master for _, master, _, _, _ in placed if master not in sizes})
if missing:
    print("picture: no LEF view for " + " ".join(missing))
    sys.exit(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fluorite_mpe")
layers = {}


def layer_for(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


groups = {}
die_layer = layer_for("die")
top.shapes(die_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for instance, master, x, y, orientation in placed:
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / scale
    bottom = float(y) / scale
    if master.startswith("fakeram"):
        key = "macro"
    elif instance.replace("\\", "") in taken:
        key = "taken spares"
    else:
        key = "other"
        for unit, pattern, colour in units:
            if re.search(pattern, instance.replace("\\", "")):
                key = unit
                break
    top.shapes(layer_for(key)).insert(pya.DBox(left, bottom, left + width, bottom + height))
    if key == "spares":
        group = instance.split("_")[1]
        box = groups.get(group, pya.DBox(left, bottom, left + width, bottom + height))
        groups[group] = box + pya.DBox(left, bottom, left + width, bottom + height)

# each spare group framed, a micron wider than its cells, so that it shows at this scale
for box in groups.values():
    top.shapes(layer_for("spare groups")).insert(box.enlarged(1.0, 1.0))

# taken spares drawn three microns wider, so that single cells show
if taken:
    for shape in top.shapes(layer_for("taken spares")).each():
        top.shapes(layer_for("taken frames")).insert(shape.dbox.enlarged(1.5, 1.5))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("fluorite_mpe").cell_index(), index)
colours = {unit: colour for unit, pattern, colour in units}
colours["other"] = other_colour
colours["macro"] = macro_colour
colours["taken spares"] = taken_colour
for key, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    if key == "die":
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    elif key == "taken frames":
        node.frame_color = taken_colour
        node.fill_color = taken_colour
        node.dither_pattern = 0
    elif key == "spare groups":
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        node.dither_pattern = 1
        node.width = 2
    else:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    node.name = key
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(picture, 1200, 620)
print("picture: " + ", ".join(sorted(layers)))
