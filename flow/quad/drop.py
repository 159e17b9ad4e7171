"""The tile's static drop on its M8 straps, from the copies' measured currents.

Each copy's block-level drop run gives the current at every point where the chip's M8 straps
cross its M7 supply pins. Here those currents are drawn from the tile's M8 straps through the
V7 arrays at the same points, with the tile's own cells at their places, and the straps are fed
at the tile's feed points. Each strap is solved as a line of resistors.
"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

import numpy

M8_SHEET_OHMS = 0.401
V7_CUT_OHMS = 8.2
SUPPLY_MV = 700.0


def fail(message):
    sys.exit(f"quad-drop: {message}")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {name: (float(x) / units, float(y) / units) for name, x, y in
              re.findall(r"- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", components)}
    vias = dict(re.findall(r"- (\S+) \+ VIARULE M8_M7 .*?\+ ROWCOL (\d+ \d+)", text))
    cuts = {name: int(rows) * int(cols) for name, (rows, cols) in ((n, v.split()) for n, v in vias.items())}
    straps = {"VDD": [], "VSS": []}
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for net, body in re.findall(r"\n\s+- (VDD|VSS) (.*?);", special, re.S):
        for width, x1, y1, x2, y2 in re.findall(r"M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
            if y1 == y2:
                straps[net].append((int(y1) / units, int(width) / units, int(x1) / units, int(x2) / units))
        strap_cuts = [cuts[name] for name in re.findall(r"M8 0 \+ SHAPE STRIPE \( \S+ \S+ \) (\S+)", body) if name in cuts]
        if not strap_cuts:
            strap_cuts = [cuts[name] for name in re.findall(r"\) (via7_8\S+)", body) if name in cuts]
        straps[net + "_cuts"] = max(strap_cuts) if strap_cuts else 0
    return die, places, straps


def read_sources(config_path):
    text = open(config_path).read()
    sources = {}
    for rail in ("VDD", "VSS"):
        found = re.search(r"sources\.%s = \[(.*?)\n\]" % rail, text, re.S)
        if not found:
            fail(f"no sources for {rail} in {config_path}")
        sources[rail] = [(layer, float(x), float(y)) for layer, x, y in
                         re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', found.group(1))]
    return sources


def block_feeds(block_config, ir_dir):
    """{rail: [(x, y, amps)]} in the block's coordinates, from its drop run."""
    points = read_sources(block_config)
    feeds = {}
    for rail in ("VDD", "VSS"):
        by_strap = defaultdict(list)
        for _, x, y in points[rail]:
            by_strap[x].append(y)
        current = defaultdict(float)
        rows = csv.reader(open(f"{ir_dir}/{rail}.current.csv"))
        if next(rows)[:3] != ["Node0 Layer", "Node0 X location", "Node0 Y location"]:
            fail(f"unexpected header in {ir_dir}/{rail}.current.csv")

        # a feed point is a box on the M7 strap, 0.544 um wide and about 0.6 um tall
        def feed_of(layer, x, y):
            if layer != "M7":
                return None
            for strap_x, heights in by_strap.items():
                if abs(x - strap_x) <= 0.272:
                    for height in heights:
                        if abs(y - height) <= 0.32:
                            return (strap_x, height)
            return None

        for layer0, x0, y0, layer1, x1, y1, amps in rows:
            first = feed_of(layer0, float(x0), float(y0))
            second = feed_of(layer1, float(x1), float(y1))
            if first != second:
                for point in (first, second):
                    if point:
                        current[point] += abs(float(amps))
        if len(current) != len(points[rail]):
            fail(f"{len(current)} of the block's {len(points[rail])} {rail} feed points carry current")
        feeds[rail] = [(x, y, amps) for (x, y), amps in current.items()]
    return feeds


def solve_strap(length_span, feeds, loads, width):
    """Worst drop in volts on one strap: feeds at fixed 0 V drop, loads as (x, amps, ohms)."""
    left, right = length_span
    nodes = sorted({left, right} | set(feeds) | {x for x, _, _ in loads})
    index = {x: number for number, x in enumerate(nodes)}
    size = len(nodes)
    matrix = numpy.zeros((size, size))
    rhs = numpy.zeros(size)
    for number in range(size - 1):
        conductance = width / (M8_SHEET_OHMS * max(nodes[number + 1] - nodes[number], 1e-6))
        for a, b in ((number, number + 1), (number + 1, number)):
            matrix[a][a] += conductance
            matrix[a][b] -= conductance
    for x, amps, _ in loads:
        rhs[index[x]] += amps
    for x in feeds:
        row = index[x]
        matrix[row] = 0.0
        matrix[row][row] = 1.0
        rhs[row] = 0.0
    drop = numpy.linalg.solve(matrix, rhs)
    return max((drop[index[x]] + amps * ohms for x, amps, ohms in loads), default=0.0)


def tile_drop(die, places, straps, sources, feeds, tile_power, copies, copy_origin, block_ohms):
    results = {}
    for rail in ("VDD", "VSS"):
        lines = straps[rail]
        if not lines:
            fail(f"no M8 straps of {rail} in the DEF")
        worst = (0.0, None)
        for y, width, x1, x2 in lines:
            feed_x = [x for layer, x, feed_y in sources[rail] if layer == "M8" and abs(feed_y - y) < 1e-3]
            if not feed_x:
                fail(f"{rail} strap at y = {y:.3f} um has no feed point")
            loads = []
            for copy in copies:
                origin_x, origin_y = copy_origin[copy]
                for x, block_y, amps in feeds[rail]:
                    if abs(origin_y + block_y - y) < 0.5:
                        loads.append((round(origin_x + x, 3), amps, block_ohms))
            for name, watts in tile_power.get(rail, {}).items():
                place = places.get(name)
                if place and min(lines, key=lambda line: abs(line[0] - place[1]))[0] == y:
                    loads.append((round(place[0], 3), watts / (SUPPLY_MV / 1000.0), 0.0))
            drop = solve_strap((x1, x2), feed_x, loads, width)
            if drop > worst[0]:
                worst = (drop, y)
        results[rail] = worst
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("config")
    parser.add_argument("block_config")
    parser.add_argument("block_ir")
    parser.add_argument("block_report")
    parser.add_argument("tile_power")
    parser.add_argument("report")
    parser.add_argument("verdict")
    parser.add_argument("--limit", type=float, default=0.6)
    parser.add_argument("--total", type=float, default=2.0)
    parser.add_argument("--width_scale", type=float, default=1.0)
    parser.add_argument("--derive", action="store_true",
                        help="tabulate the drop for other strap widths and feed pitches, and judge nothing")
    arguments = parser.parse_args()

    def finish(line, passed):
        print(line)
        open(arguments.verdict, "w").write(line + "\n")
        sys.exit(0 if passed else 1)

    try:
        die, places, straps = read_def(arguments.def_path)
        sources = read_sources(arguments.config)
        feeds = block_feeds(arguments.block_config, arguments.block_ir)
        block = json.load(open(arguments.block_report))
        block_pct = block["figures"]["ir_drop_pct"]
        if block.get("verdict") != "PASS":
            fail(f"the block's run in {arguments.block_report} did not pass")
    except (OSError, KeyError, ValueError, AttributeError) as error:
        finish(f"quad-drop: FAIL, {error}", False)

    copies = sorted(name for name in places if re.fullmatch(r"u_mpe\d", name))
    if len(copies) != 4:
        finish(f"quad-drop: FAIL, {len(copies)} copies placed, not 4", False)
    copy_origin = {name: places[name] for name in copies}
    for rail in ("VDD", "VSS"):
        straps[rail] = [(y, width * arguments.width_scale, x1, x2) for y, width, x1, x2 in straps[rail]]

    # the tile's own cells, at their places, from the tile's power on the workload
    tile_power = {"VDD": {}, "VSS": {}}
    total_tile_w = 0.0
    for row in csv.DictReader(open(arguments.tile_power), delimiter="\t"):
        if row["instance"] in copy_origin:
            continue
        watts = float(row["total_w"])
        total_tile_w += watts
        for rail in tile_power:
            tile_power[rail][row["instance"]] = watts
    cuts = min(straps["VDD_cuts"], straps["VSS_cuts"])
    if not cuts:
        finish("quad-drop: FAIL, no V7 arrays between the M8 straps and the copies' M7 pins", False)
    block_ohms = V7_CUT_OHMS / cuts

    if arguments.derive:
        lines = []
        for width in (1.2, 1.6, 2.0):
            for pitch in (10.0, 15.0, 20.0, 30.0):
                trial = {rail: [(y, width, x1, x2) for y, _, x1, x2 in straps[rail]] for rail in ("VDD", "VSS")}
                feeds_at = {rail: [] for rail in ("VDD", "VSS")}
                for rail, first in (("VDD", pitch / 4), ("VSS", 3 * pitch / 4)):
                    for y, _, x1, x2 in trial[rail]:
                        x = first
                        while x <= x2:
                            feeds_at[rail].append(("M8", x, y))
                            x += pitch
                cuts_at = max(1, int(0.544 / 0.1)) * max(1, int(width / 0.1))
                result = tile_drop(die, places, trial, feeds_at, feeds, tile_power, copies, copy_origin,
                                   V7_CUT_OHMS / cuts_at)
                worst = max(drop for drop, _ in result.values())
                lines.append(f"width {width:.1f} um, feed pitch {pitch:.0f} um: VDD {result['VDD'][0] * 1e3:.2f} mV, "
                             f"VSS {result['VSS'][0] * 1e3:.2f} mV, worst {worst * 1e3 / SUPPLY_MV * 100:.3f}%")
        open(arguments.report, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return

    results = tile_drop(die, places, straps, sources, feeds, tile_power, copies, copy_origin, block_ohms)
    lines = [f"copies' feed currents from {arguments.block_ir}, V7 arrays of {cuts} cuts ({block_ohms * 1e3:.1f} mohm)",
             f"tile cells {total_tile_w * 1e3:.2f} mW, feed points VDD {len(sources['VDD'])} and VSS {len(sources['VSS'])}",
             f"block drop {block_pct:.3f}%"]
    problems = []
    for rail, (drop, y) in results.items():
        pct = drop * 1e3 / SUPPLY_MV * 100
        lines.append(f"{rail} worst drop {drop * 1e3:.2f} mV ({pct:.3f}%) on the strap at y = {y:.3f} um, "
                     f"with the block {pct + block_pct:.3f}%")
        if pct > arguments.limit:
            problems.append(f"{rail} {pct:.3f}% over {arguments.limit}%")
        if pct + block_pct > arguments.total:
            problems.append(f"{rail} with the block {pct + block_pct:.3f}% over {arguments.total}%")
    open(arguments.report, "w").write("\n".join(lines) + "\n")
    worst = max(drop for drop, _ in results.values()) * 1e3 / SUPPLY_MV * 100
    if problems:
        finish(f"quad-drop: FAIL, {'; '.join(problems)}", False)
    finish(f"quad-drop: pass, worst {worst:.3f}% (limit {arguments.limit}%), "
           f"with the block's {block_pct:.3f}% {worst + block_pct:.3f}% (limit {arguments.total}%)", True)


if __name__ == "__main__":
    main()
