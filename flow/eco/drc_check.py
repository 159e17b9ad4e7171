import os
import re
import subprocess
import sys

import pya

# The platform deck run on clipped windows around the patch's new metal, in the patched layout and
# in the start layout, because the router's own check does not know every rule of the deck. A
# marker that the start layout does not have in the same window is charged to the changed nets
# whose wire reaches it.
gds_path = os.environ["GDS"]
base_path = os.environ["BASE_GDS"]
deck = os.environ["DECK"]
work = os.path.abspath(os.environ["WORK"])
os.makedirs(work, exist_ok=True)

METALS = {"M1": (19, 0.018), "M2": (20, 0.018), "M3": (30, 0.018), "M4": (40, 0.024),
          "M5": (50, 0.024), "M6": (60, 0.032), "M7": (70, 0.032)}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}
REACH = 0.3
BORDER = 0.2
HOLD = 0.1

layouts = {}
for name, path in (("eco", gds_path), ("base", base_path)):
    layout = pya.Layout()
    layout.read(path)
    layouts[name] = layout
eco, base = layouts["eco"], layouts["base"]
top_name = os.environ.get("TOP", "fluorite_mpe")
dbu = eco.dbu

# Windows are taken around new M1 and V1 alone, where the patch's wire meets the cells' own V0 and
# M1. The router checks the rules of the layers above, and the deck needs about a minute for every
# 50 um2 of window, so windows along whole wires would take most of an hour.
changed = pya.Region()
for number, recursive in ((METALS["M1"][0], False), (VIAS["V1"], True)):
    shapes = []
    for layout in (eco, base):
        top = layout.cell(top_name)
        index = layout.layer(number, 0)
        shapes.append(pya.Region(top.begin_shapes_rec(index) if recursive else top.shapes(index)))
    changed += shapes[0] ^ shapes[1]
boxes = [polygon.bbox() for polygon in changed.sized(int(round(REACH / dbu))).merged().each()]
covered = pya.Region()
for box in boxes:
    covered.insert(box)
inner = covered.merged().sized(-int(round(BORDER / dbu)))


def extent(value):
    for kind in ("polygon", "box", "edge_pair", "edge", "path"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)().bbox()
    return pya.DBox()


# The layers below LIG are dropped from the windows because metal alone cannot change them, and the
# deck spends most of its time on them.
def run_deck(name, layout):
    kept = {16, 17, 18} | {number for number, _ in METALS.values()} | set(VIAS.values())
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in kept:
            layout.delete_layer(index)
    top = layout.cell(top_name)
    clipped = layout.multi_clip(top.cell_index(), boxes)
    holder = layout.create_cell("eco_windows")
    for index in clipped:
        holder.insert(pya.CellInstArray(index, pya.Trans()))
    holder.flatten(True)
    options = pya.SaveLayoutOptions()
    options.add_cell(holder.cell_index())
    window = os.path.join(work, f"{name}.gds")
    report = os.path.join(work, f"{name}.lyrdb")
    layout.write(window, options)
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"in_gds={window}", "-rd", f"report_file={report}"],
                                 stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(report):
        print(f"eco-drc: the deck failed on the {name} windows, see {work}/{name}.log")
        sys.exit(2)
    database = pya.ReportDatabase("")
    database.load(report)
    markers = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            markers[(rule, str(value))] = extent(value)
    return markers


found = run_deck("eco", eco)
start = run_deck("base", base)

# segments of each changed net's wire, in database units of the DEF
segments = {}
for line in open(os.environ["WIRES"]):
    if not line.strip():
        continue
    name, ops = line.split(" ", 1)
    boxes_of_net = []
    for path in re.split(r"\{(?:path|junction) ", ops)[1:]:
        points = [(int(x), int(y)) for x, y in re.findall(r"\{point(?:_ext)? (-?\d+) (-?\d+)", path)]
        for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
            boxes_of_net.append(pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) * 0.001)
    segments[name.strip("{}")] = boxes_of_net

# nets of the start layout, whose old wire a whole new route would take off its layers
start_nets = set()
in_nets = False
for line in open(os.environ["BASE_DEF"]):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.lstrip().startswith("- "):
        start_nets.add(line.split()[1].replace("\\", ""))

# A marker between a new net and a net of the start layout is charged to the new net alone, so
# that the old net keeps its wire on the layers above.
new = []
for key, box in sorted(found.items()):
    if key in start or pya.Region(box.to_itype(dbu)).inside(inner).is_empty():
        continue
    near = box.enlarged(0.05, 0.05)
    nets = sorted(name for name, parts in segments.items() if any(part.overlaps(near) for part in parts))
    added = [name for name in nets if name.replace("\\", "") not in start_nets]
    new.append((key[0], box, added or nets))

# Every layer of the rule is held around the marker in the next route, except a spacing away from
# the start layout's own metal there, so that the access of the start layout stays open and an
# obstruction never abuts a pin.
holds = []
for rule, box, nets in new:
    layers = set()
    for token in rule.split("."):
        if token in METALS:
            layers.add(token)
        elif token in VIAS:
            layers.update([f"M{token[1:]}", f"M{int(token[1:]) + 1}"])
    for layer in sorted(layers):
        number, spacing = METALS[layer]
        area = box.enlarged(HOLD, HOLD).to_itype(dbu)
        metal = pya.Region(base.cell(top_name).begin_shapes_rec_touching(base.layer(number, 0), area))
        free = pya.Region(area) - metal.sized(int(round(spacing / dbu)))
        for part in free.decompose_trapezoids_to_region().each():
            held = part.bbox().to_dtype(dbu)
            holds.append(f"{layer} {held.left:.3f} {held.bottom:.3f} {held.right:.3f} {held.top:.3f}")

with open(os.environ["REPORT"], "w") as report:
    report.write(f"{len(boxes)} windows, {len(found)} markers, {len(start)} in the start layout, {len(new)} new\n")
    for rule, box, nets in new:
        report.write(f"{rule} ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}) {' '.join(nets) or '-'}\n")
open(os.environ["FAILED"], "w").write("\n".join(sorted({net for _, _, nets in new for net in nets})))
open(os.environ["FAILED_BOXES"], "w").write(
    "\n".join(" ".join(str(int(round(value * 1000))) for value in (box.left, box.bottom, box.right, box.top)) for _, box, _ in new))
open(os.environ["HOLDS"], "w").write("\n".join(sorted(set(holds))))
print(f"eco-drc: {len(boxes)} windows, {len(new)} new markers of the platform deck")
sys.exit(1 if new else 0)
