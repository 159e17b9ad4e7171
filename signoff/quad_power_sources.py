#!/usr/bin/env python3
"""Usage: quad_power_sources.py DEF [CONFIG]

Prints the tile's drop-check feed points, where the chip's M9 straps cross the tile's M8
straps, or replaces the sources lists in CONFIG.
"""
import re
import sys

STRAP_LAYER = "M8"
FEED_PITCH_UM = 15.0
FIRST_FEED_UM = {"VDD": 3.75, "VSS": 11.25}
RAILS = ("VDD", "VSS")


def read_straps(def_path):
    units = 1000.0
    die_width = None
    straps = {rail: [] for rail in RAILS}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die_width = int(words[6]) / units
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps:
                match = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % STRAP_LAYER, line)
                if match:
                    x1, y1, x2, y2 = (int(value) / units for value in match.groups()[1:])
                    if y1 == y2:
                        straps[net].append((y1, min(x1, x2), max(x1, x2)))
    if die_width is None or not all(straps.values()):
        sys.exit(f"no die or no {STRAP_LAYER} straps of both rails in {def_path}")
    return straps


def toml_lines(straps):
    lines = []
    for rail in RAILS:
        lines.append("sources.%s = [" % rail)
        for y, left, right in sorted(straps[rail]):
            x = FIRST_FEED_UM[rail]
            while x <= right:
                if x >= left:
                    lines.append('    ["%s", %.3f, %.3f],' % (STRAP_LAYER, x, y))
                x += FEED_PITCH_UM
        lines.append("]")
    return lines


def main():
    straps = read_straps(sys.argv[1])
    lines = toml_lines(straps)
    if len(sys.argv) < 3:
        print("\n".join(lines))
        return
    config_path = sys.argv[2]
    text = open(config_path).read()
    pattern = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)
    if not pattern.search(text):
        sys.exit(f"no sources lists in {config_path}")
    text = pattern.sub(lambda _: "\n".join(lines) + "\n", text)
    open(config_path, "w").write(text)


if __name__ == "__main__":
    main()
