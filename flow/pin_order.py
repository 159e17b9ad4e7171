import re
import sys


# die box and every pin with its shapes placed, in DEF units
def read_pins(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"{def_path}: no units, die area or pins")
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(2))[1:]:
        port = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for block in re.split(r"\+ PORT\b", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if not place:
                raise SystemExit(f"{def_path}: pin {port} has a shape without a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise SystemExit(f"{port}: pin orientation {orient} is not handled")
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
        if not shapes:
            raise SystemExit(f"{def_path}: pin {port} has no shape")
        pins[port] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1).lower() if direction else None, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"{def_path}: {len(pins)} pins under a count of {section.group(1)}")
    return float(units.group(1)), [int(value) for value in die.groups()], pins


# signal pins only, each with one shape at the die edge
def pin_rows(def_path):
    scale, die, pins = read_pins(def_path)
    rows = []
    for port, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise SystemExit(f"{port}: {len(pin['shapes'])} shapes, not one")
        layer, (left, bottom, right, top) = pin["shapes"][0]
        edges = [name for name, touches in (("west", left <= die[0]), ("east", right >= die[2]),
                                            ("south", bottom <= die[1]), ("north", top >= die[3])) if touches]
        if len(edges) != 1:
            raise SystemExit(f"{port}: shape does not lie on exactly one edge")
        rows.append((edges[0], (left + right) / 2 / scale, (bottom + top) / 2 / scale, port, layer))

    # west and east from south to north, north and south from west to east
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[2] if row[0] in ("west", "east") else row[1]))
    return [(port, edge, layer, x, y) for edge, x, y, port, layer in rows]


def main():
    def_path, out_path = sys.argv[1:3]
    rows = pin_rows(def_path)
    with open(out_path, "w") as out:
        out.write(f"{'port':<20} {'edge':<6} {'layer':<6} {'x_um':>9} {'y_um':>9}\n")
        for port, edge, layer, x, y in rows:
            out.write(f"{port:<20} {edge:<6} {layer:<6} {x:9.3f} {y:9.3f}\n")
    print(f"{len(rows)} signal pins: " + ", ".join(f"{edge} {sum(row[1] == edge for row in rows)}"
                                                  for edge in ("west", "north", "east", "south")))


if __name__ == "__main__":
    main()
