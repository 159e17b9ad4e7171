import re
import sys

def_path, out_path = sys.argv[1:3]
text = open(def_path).read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

# signal pins only, each with one shape at the die edge
rows = []
for entry in re.split(r"\n\s*- ", section)[1:]:
    port = entry.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    layer, x0, y0, x1, y1 = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
    x, y, orient = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry).groups()
    if orient != "N":
        raise SystemExit(f"{port}: pin orientation {orient} is not handled")
    left, bottom = int(x) + int(x0), int(y) + int(y0)
    right, top = int(x) + int(x1), int(y) + int(y1)
    edges = [name for name, touches in (("west", left <= die[0]), ("east", right >= die[2]),
                                        ("south", bottom <= die[1]), ("north", top >= die[3])) if touches]
    if len(edges) != 1:
        raise SystemExit(f"{port}: shape does not lie on exactly one edge")
    rows.append((edges[0], (left + right) / 2 / scale, (bottom + top) / 2 / scale, port, layer))

# west and east from south to north, north and south from west to east
order = {"west": 0, "north": 1, "east": 2, "south": 3}
rows.sort(key=lambda row: (order[row[0]], row[2] if row[0] in ("west", "east") else row[1]))
with open(out_path, "w") as out:
    out.write(f"{'port':<20} {'edge':<6} {'layer':<6} {'x_um':>9} {'y_um':>9}\n")
    for edge, x, y, port, layer in rows:
        out.write(f"{port:<20} {edge:<6} {layer:<6} {x:9.3f} {y:9.3f}\n")
print(f"{len(rows)} signal pins: " + ", ".join(f"{edge} {sum(row[0] == edge for row in rows)}" for edge in order))
