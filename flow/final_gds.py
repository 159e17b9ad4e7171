import glob
import os
import sys

import pya

platform = os.environ["PLATFORM"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, so they are given here in full,
# or the vias of the routes are lost with only a warning.
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(lef_dir, "fakeram_256x64.lef")]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# The SRAM has no layout and stays an empty cell, a black box for the checks.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_path)
print(f"wrote {gds_path}, top cell {top.name}")
