#!/usr/bin/env python3
"""Usage: power_sources.py DEF [CONFIG]

Prints the drop check's feed points at the chip's M8 crossings over the M7 straps, or
replaces the sources lists in CONFIG.
"""
import re
import sys

STRAP_LAYER = "M7"
RAIL_PITCH_UM = 20.0
RAIL_OFFSET_UM = 10.0
RAILS = ("VDD", "VSS")


def read_straps(def_path):
    units = 1000.0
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
                    if x1 == x2:
                        straps[net].append((x1, min(y1, y2), max(y1, y2)))
    return straps


def crossings(straps):
    # Spread the crossings of both rails evenly over the straps' common span, so that
    # the overhang at either end is the same.
    bottom = max(low for rail in RAILS for _, low, _ in straps[rail])
    top = min(high for rail in RAILS for _, _, high in straps[rail])
    count = int((top - bottom) // RAIL_OFFSET_UM) + 1
    first = bottom + (top - bottom - RAIL_OFFSET_UM * (count - 1)) / 2
    rows = [round(first + RAIL_OFFSET_UM * index, 3) for index in range(count)]
    return {RAILS[0]: rows[0::2], RAILS[1]: rows[1::2]}


def toml_lines(straps, rows):
    lines = []
    for rail in RAILS:
        points = [(x, y) for x, _, _ in sorted(straps[rail]) for y in rows[rail]]
        lines.append("sources.%s = [" % rail)
        lines.extend('    ["%s", %.3f, %.3f],' % (STRAP_LAYER, x, y) for x, y in points)
        lines.append("]")
    return lines


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    straps = read_straps(sys.argv[1])
    for rail in RAILS:
        if not straps[rail]:
            sys.exit("no %s straps on %s for %s" % (STRAP_LAYER, rail, sys.argv[1]))
    rows = crossings(straps)
    lines = toml_lines(straps, rows)
    for rail in RAILS:
        print("%s: %d straps, crossings at y = %s um" % (rail, len(straps[rail]), ", ".join("%.2f" % y for y in rows[rail])),
              file=sys.stderr)
    if len(sys.argv) == 2:
        print("\n".join(lines))
        return

    # replace the old lists, from the first sources line to the last closing bracket
    with open(sys.argv[2]) as handle:
        text = handle.read().splitlines()
    starts = [index for index, line in enumerate(text) if line.startswith("sources.")]
    if not starts:
        sys.exit("%s has no sources lists to replace" % sys.argv[2])
    end = starts[-1]
    while text[end] != "]":
        end += 1
    text[starts[0]:end + 1] = lines
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
