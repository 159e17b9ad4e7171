import csv
import re
import sys
from collections import defaultdict

config_path, ir_dir, out_path = sys.argv[1:4]

# the drop check's feed points, as the block's configuration lists them
text = open(config_path).read()
points = {}
for rail in ("VDD", "VSS"):
    found = re.search(r"sources\.%s = \[(.*?)\n\]" % rail, text, re.S)
    if not found:
        sys.exit(f"no sources for {rail} in {config_path}")
    points[rail] = [(float(x), float(y)) for x, y in re.findall(r'\["M7", ([\d.]+), ([\d.]+)\]', found.group(1))]

# A feed point is a box on the M7 strap, 0.544 um wide and about 0.6 um tall, and the current
# that it delivers is what leaves the box's nodes through the wires that cross its edge.
half_width = 0.272
half_height = 0.32

lines = []
for rail, feeds in points.items():
    current = defaultdict(float)
    by_strap = defaultdict(list)
    for x, y in feeds:
        by_strap[x].append(y)
    rows = csv.reader(open(f"{ir_dir}/{rail}.current.csv"))
    header = next(rows)
    if header[:3] != ["Node0 Layer", "Node0 X location", "Node0 Y location"]:
        sys.exit(f"unexpected header in {rail}.current.csv: {header}")

    def feed_of(layer, x, y):
        if layer != "M7":
            return None
        for strap_x, heights in by_strap.items():
            if abs(x - strap_x) <= half_width:
                for height in heights:
                    if abs(y - height) <= half_height:
                        return (strap_x, height)
        return None

    count = 0
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        count += 1
        first = feed_of(layer0, float(x0), float(y0))
        second = feed_of(layer1, float(x1), float(y1))
        if first == second:
            continue
        if first:
            current[first] += abs(float(amps))
        if second:
            current[second] += abs(float(amps))
    if not count:
        sys.exit(f"{rail}.current.csv has no segments")

    total = sum(current.values())
    lines.append(f"{rail} total {total * 1e3:.2f} mA over {len(feeds)} feed points, {len(current)} carrying current")
    heights = sorted({y for _, y in feeds})
    for height in heights:
        values = [current.get((x, height), 0.0) for x in sorted(by_strap)]
        lines.append(f"{rail} y {height:.2f} strap {sum(values) * 1e3:.2f} mA, largest point {max(values) * 1e3:.3f} mA, "
                     f"mean {sum(values) / len(values) * 1e3:.3f} mA, points " +
                     " ".join(f"{value * 1e3:.3f}" for value in values))

open(out_path, "w").write("\n".join(lines) + "\n")
print("\n".join(line[:140] for line in lines))
