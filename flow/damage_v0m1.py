import sys

import klayout.db as db

# A copy of the GDS with a vertical M1 wire in the top cell, laid across the A1 contact of the
# first AOI22xp5 found below it, as the router drew one over spare_g42_aoi22 in run R25.
source, damaged, top_name = sys.argv[1:4]
master = "AOI22xp5_ASAP7_75t_R"
contact = db.DBox(0.072, 0.126, 0.090, 0.144)

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
cell = layout.cell(master)
if top is None or cell is None:
    sys.exit(f"damage_v0m1: no cell {top_name} or {master} in {source}")
v0 = layout.layer(18, 0)
m1 = layout.layer(19, 0)

box = None
shapes = top.begin_shapes_rec(v0)
while not shapes.at_end():
    if shapes.cell_index() == cell.cell_index() and shapes.shape().dbbox() == contact:
        box = shapes.dtrans() * contact
        break
    shapes.next()
if box is None:
    sys.exit(f"damage_v0m1: no {master} with a V0 at {contact} below {top_name}")

wire = db.DBox(box.left, box.bottom - 0.018, box.right, box.top + 0.018)
top.shapes(m1).insert(wire)
layout.write(damaged)
print(f"damage_v0m1: M1 {wire} across the A1 contact at ({box.center().x:.2f}, {box.center().y:.2f})")
