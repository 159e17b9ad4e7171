import os

import pya

# a copy of the layout with one box added on the gate layer (7/0) of the top cell
source = os.environ["GDS"]
damaged = os.environ["DAMAGED"]
layout = pya.Layout()
layout.read(source)
top = layout.cell(os.environ.get("TOP", "fluorite_mpe"))
if top is None:
    raise SystemExit(f"{source} has no top cell")
box = top.bbox()
centre = box.center()
top.shapes(layout.layer(7, 0)).insert(pya.Box(centre.x, centre.y, centre.x + 80, centre.y + 400))
layout.write(damaged)
print(f"wrote {damaged} with one gate box at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um")
