import glob
import os
import re


def unescape(name):
    return name.replace("\\", "")


def macro_sizes(paths=None):
    if paths is None:
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        paths = sorted(glob.glob(f"{lef}/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{lef}/fakeram_256x64.lef"]
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    """Placed cells and pins of a DEF, in microns, each cell by the centre of its outline."""

    def __init__(self, path, sizes):
        self.cells = {}
        self.pins = {}
        section = None
        units = 1000.0
        record = ""
        for line in open(path):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif re.match(r"^(COMPONENTS|PINS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section:
                record += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = record.split()
                record = ""
                if words[:1] != ["-"]:
                    continue
                name = unescape(words[1])
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not placed:
                    continue
                x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
                if section == "COMPONENTS":
                    master = words[2]
                    width, height = sizes.get(master, (0.0, 0.0))
                    if placed.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    self.cells[name] = (master, x + width / 2, y + height / 2)
                else:
                    self.pins[name] = (x, y)

    def where(self, name):
        if name in self.cells:
            return self.cells[name][1:]
        return self.pins.get(name)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def wire_figures(path=None):
    """The largest resistance (kOhm/um) and capacitance (fF/um) of M2 to M4 in the kit's setRC.tcl."""
    if path is None:
        path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "setRC.tcl")
    layers = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    chosen = [layers[layer] for layer in ("M2", "M3", "M4") if layer in layers]
    if len(chosen) != 3:
        raise ValueError(f"{path} gives no R and C for each of M2 to M4")
    return max(figure[0] for figure in chosen), max(figure[1] for figure in chosen)
