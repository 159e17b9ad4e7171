import glob
import os
import re
import sys

def_path = sys.argv[1]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"

sizes = {}
for name in sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))):
    macro = None
    for line in open(name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = float(words[1]) * float(words[3])

text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
row_area = sum(int(count) * int(step) / scale * 0.27 for _, _, count, step in rows)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = re.findall(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM)", components)
own = [(name, master) for name, master in cells if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
taps = [master for _, master in cells if master.startswith("TAPCELL")]
cell_area = sum(sizes[master] for _, master in own)
tap_area = sum(sizes[master] for master in taps)
print(f"rows {len(rows)}, {row_area:.1f} um2; tile cells {len(own)}, {cell_area:.1f} um2; taps {len(taps)}, {tap_area:.1f} um2; "
      f"utilization of the rows {100 * (cell_area + tap_area) / row_area:.1f}% with taps, {100 * cell_area / row_area:.1f}% without")
