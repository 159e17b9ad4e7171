import glob
import os
import sys

import pya

platform = os.environ["PLATFORM"]
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]
block_lef = os.environ["BLOCK_LEF"]
block_gds = os.environ["BLOCK_GDS"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, so they are given here in full,
# or the vias of the routes are lost with only a warning.
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [block_lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts first, then the copies' own GDS, whose cells of the same names are skipped
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(block_gds, block_options)

# The SRAMs inside the copies have no layout and stay empty cells, black boxes for the checks.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)
copy = layout.cell("fluorite_mpe")
if copy is None or copy.child_instances() == 0:
    print("the copies' layout was not read from " + block_gds)
    sys.exit(1)

layout.write(gds_path)
print(f"wrote {gds_path}, top cell {top.name}")
