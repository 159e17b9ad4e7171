import gzip
import itertools
import math
import os
import re
import sys
from pathlib import Path

from netlist import Netlist

FLAVORS = ("LVT", "SLVT", "RVT")
CLASSES = {"flop": "flip-flops", "clock": "clock tree", "logic": "other logic"}
CORNERS = ("ss", "tt", "ff")
LAYOUTS = ("start", "final")

# Release 1.0 met the sensor head's leakage budget with the specification's Vt mix, and the
# grade is held to its figure at SS. Release 1.4 is the last of the 1.1 GHz grade.
RELEASE_1_0_UW = 686.0
RELEASE_1_4_UW = 329.5
WINDOW = 50.0

# the SS libraries that the timing sessions read
LIBERTY_GROUPS = {"AO": "211120.lib.gz", "OA": "211120.lib.gz", "SIMPLE": "211120.lib.gz", "INVBUF": "220122.lib.gz",
                  "SEQ": "220123.lib"}
TAGS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class SessionError(Exception):
    pass


def read_spares(path):
    if not path.is_file():
        raise SessionError(f"no spare list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["group", "instance", "master"]:
        raise SessionError(f"{path} has no header line")
    masters = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or not re.fullmatch(r"\w+_ASAP7_75t_(L|SL|R)", fields[2]):
            raise SessionError(f"line {number} of {path} not understood: {line[:80]}")
        masters[fields[1]] = fields[2]
    return masters


# a Liberty function or condition at the given pin levels
def boolean(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            value = not factor()
        elif token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise SessionError(f"cannot evaluate {expression!r} at {token!r}")
        while peek() == "'":
            position += 1
            value = not value
        return value

    def exclusive():
        nonlocal position
        value = factor()
        while peek() == "^":
            position += 1
            value = value != factor()
        return value

    def both():
        nonlocal position
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                position += 1
            value = exclusive() and value
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ("+", "|"):
            position += 1
            value = both() or value
        return value

    return either()


def liberty_cell(masters_wanted, corner="SS"):
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    cells = {}
    flavors = {TAGS[master.rsplit("_", 1)[1]] for master in masters_wanted}
    for flavor in sorted(flavors):
        for group, suffix in LIBERTY_GROUPS.items():
            path = folder / f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_{suffix}"
            if not path.is_file():
                raise SessionError(f"no Liberty {path}")
            text = (gzip.open if path.suffix == ".gz" else open)(path, "rt").read()
            if not re.search(r'leakage_power_unit : "1pW"', text):
                raise SessionError(f"{path} gives leakage in another unit than pW")
            for master in masters_wanted:
                start = text.find(f"cell ({master})")
                if start >= 0:
                    cells[master] = text[start:text.find("\n  cell (", start + 1)]
    missing = sorted(set(masters_wanted) - set(cells))
    if missing:
        raise SessionError(f"no {corner} Liberty model of {', '.join(missing)}")
    return cells


def liberty_pins(master, text):
    pins = {}
    for found in re.finditer(r"\n    pin \((\w+)\)\s*\{(.*?)(?=\n    pin \(|\Z)", text, re.S):
        direction = re.search(r"direction : (\w+);", found.group(2))
        function = re.search(r'\n      function : "([^"]*)";', found.group(2))
        pins[found.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
    if not pins:
        raise SessionError(f"no pins for {master} in the Liberty")
    return pins


# Leakage of a spare with its inputs at their tie levels and each output from its function. A
# flop's stored state is unknown, so both states are averaged.
def spare_leakage(master, text, levels):
    pins = liberty_pins(master, text)
    groups = re.findall(r"leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : \"([^\"]*)\";"
                        r"\s*related_pg_pin : (\w+);", text)
    if not groups:
        raise SessionError(f"no state leakage for {master} in the Liberty")
    inputs = {pin: levels[pin] for pin, (direction, _) in pins.items() if direction == "input"}
    stored = sorted(pin for pin, (direction, function) in pins.items() if direction == "output"
                    and not (function and set(re.findall(r"[A-Za-z_]\w*", function)) <= set(inputs)))
    states = []
    for guess in itertools.product((False, True), repeat=len(stored)):
        values = dict(inputs)
        values.update(zip(stored, guess))
        for pin, (direction, function) in pins.items():
            if direction == "output" and pin not in values:
                values[pin] = boolean(function, inputs)
        states.append(sum(float(value) for value, when, supply in groups
                          if supply == "VDD" and boolean(when, values)))
    return 1e-12 * sum(states) / len(states)


# The spare list and netlist are those written beside the final layout.
def spares_figures(layout):
    masters = read_spares(Path(layout).with_name("spares.txt"))
    netlist_path = Path(layout).with_name("final.v")
    if not netlist_path.is_file():
        raise SessionError(f"no netlist {netlist_path}")
    instances = Netlist(str(netlist_path)).instances
    ties = {}
    for cell, pins in instances.values():
        if cell.startswith(("TIEHI", "TIELO")):
            for pin, net in pins.items():
                ties[net] = cell.startswith("TIEHI")
    cells = liberty_cell(set(masters.values()))
    total, figures = 0.0, {}
    for name, master in masters.items():
        if instances.get(name, ("",))[0] != master:
            raise SessionError(f"{name} is not a {master} in {netlist_path}")
        levels = {}
        for pin, (direction, _) in liberty_pins(master, cells[master]).items():
            if direction == "input":
                net = instances[name][1].get(pin)
                if net not in ties:
                    raise SessionError(f"spare {name} has input {pin} on {net or 'nothing'}, not on a tie net")
                levels[pin] = ties[net]
        key = (master, tuple(sorted(levels.items())))
        if key not in figures:
            figures[key] = spare_leakage(master, cells[master], levels)
        total += figures[key]
    return len(masters), total


def read_session(folder, name):
    path = Path(folder) / f"{name}.txt"
    if not path.is_file():
        raise SessionError(f"no results from session {name}, log in {path.with_suffix('.log')}")
    session = {"leakage": {}, "unjudged": [], "endpoints": {}, "physical": None, "loop": None}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("layout", "corner", "sdc"):
                session[fields[0]] = fields[1]
            elif fields[0] == "leakage":
                session["leakage"][(fields[1], fields[2])] = (int(fields[3]), float(fields[4]))
            elif fields[0] == "physical":
                session["physical"] = int(fields[1])
            elif fields[0] == "loop":
                session["loop"] = (float(fields[1]), int(fields[2]))
            elif fields[0] == "unjudged":
                session["unjudged"].append(fields[1])
            elif fields[0] == "endpoint":
                session["endpoints"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields == ["end"]:
                complete = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise SessionError(f"line {number} of {path} not understood: {line[:80]}")
    if not complete or session["physical"] is None or session["loop"] is None or not session["endpoints"]:
        raise SessionError(f"{path} is incomplete")
    return session


def worst(values):
    finite = [value for value in values if math.isfinite(value)]
    if not finite:
        raise SessionError("no constrained endpoint")
    return min(finite)


def setup_figures(session):
    slacks = [setup for setup, hold in session["endpoints"].values()]
    return worst(slacks), sum(1 for slack in slacks if slack < WINDOW)


def standard_cells(session):
    return {key: figures for key, figures in session["leakage"].items() if key[0] != "SRAM"}


def uw(watts):
    return f"{watts * 1e6:9.1f}"


def table(sessions, layouts, spares):
    lines = ["Standard-cell leakage in uW, func mode, each corner in its own session", ""]
    lines += [f"{layout:6} {layouts[layout]}" for layout in LAYOUTS] + [""]
    lines.append(f"{'':24}" + "".join(f"{layout:^37}" for layout in LAYOUTS))
    lines.append(f"{'flavour':8}{'class':16}"
                 + (f"{'cells':>10}" + "".join(f"{corner.upper():>9}" for corner in CORNERS)) * len(LAYOUTS))
    for flavor in FLAVORS:
        for kind, label in CLASSES.items():
            row = f"{flavor:8}{label:16}"
            for layout in LAYOUTS:
                row += f"{sessions[layout, 'ss', 'func']['leakage'].get((flavor, kind), (0, 0.0))[0]:10d}"
                for corner in CORNERS:
                    row += uw(sessions[layout, corner, "func"]["leakage"].get((flavor, kind), (0, 0.0))[1])
            lines.append(row)
    lines.append("")

    totals = {}
    row = f"{'total':24}"
    for layout in LAYOUTS:
        row += f"{sum(count for count, watts in standard_cells(sessions[layout, 'ss', 'func']).values()):10d}"
        for corner in CORNERS:
            cells = standard_cells(sessions[layout, corner, "func"])
            totals[layout, corner] = sum(watts for count, watts in cells.values())
            row += uw(totals[layout, corner])
    lines.append(row)
    lines.append(f"{'final of start':24}{'':47}" + "".join(
        f"{100.0 * totals['final', corner] / totals['start', corner]:8.1f}%" for corner in CORNERS))
    row = f"{'SRAM (typical view)':24}"
    for layout in LAYOUTS:
        row += f"{sessions[layout, 'ss', 'func']['leakage'].get(('SRAM', 'macro'), (0, 0.0))[0]:10d}"
        for corner in CORNERS:
            row += uw(sessions[layout, corner, "func"]["leakage"].get(("SRAM", "macro"), (0, 0.0))[1])
    lines.append(row)
    lines.append(f"{'fill, decap and tap':24}" + "".join(
        f"{sessions[layout, 'ss', 'func']['physical']:10d}{'none':>27}" for layout in LAYOUTS))
    lines.append(f"{'spares, in the total':24}{'':37}{spares[0]:10d}{uw(spares[1])}")
    lines += ["", "Fill, decap and tap cells have no Liberty model and carry no leakage. The spares' figure is",
              "their SS state leakage at the tie levels, and the timer's total above already counts them.", ""]

    lines.append(f"Setup at SS, worst slack in ps and endpoints within {WINDOW:.0f} ps of failing")
    lines.append(f"{'':24}" + "".join(f"{layout:>20}" for layout in LAYOUTS))
    lines.append(f"{'mode':24}" + f"{'worst':>12}{'within':>8}" * len(LAYOUTS))
    for mode in ("func", "shift"):
        row = f"{mode:24}"
        for layout in LAYOUTS:
            slack, count = setup_figures(sessions[layout, "ss", mode])
            row += f"{slack:+12.1f}{count:8d}"
        lines.append(row)
    lines.append("")

    lines.append("Interpolator loop, worst setup slack in ps in the func mode")
    lines.append(f"{'corner':24}" + "".join(f"{layout:>20}" for layout in LAYOUTS))
    for corner in CORNERS:
        lines.append(f"{corner.upper():24}" + "".join(
            f"{sessions[layout, corner, 'func']['loop'][0]:+20.1f}" for layout in LAYOUTS))
    return "\n".join(lines) + "\n", totals


def judge(folder, report_path, limit):
    Path(report_path).unlink(missing_ok=True)
    runs = [(corner, "func") for corner in CORNERS] + [("ss", "shift")]
    sessions = {}
    for layout in LAYOUTS:
        for corner, mode in runs:
            sessions[layout, corner, mode] = read_session(folder, f"{layout}_{corner}_{mode}")
    layouts = {layout: sessions[layout, "ss", "func"]["layout"] for layout in LAYOUTS}

    problems = []
    for layout in LAYOUTS:
        unjudged = sorted(set().union(*(sessions[layout, corner, "func"]["unjudged"] for corner in CORNERS)))
        if unjudged:
            problems.append(f"{len(unjudged)} cells of the {layout} layout cannot be judged, such as {unjudged[0]}")
        counts = {corner: {key: count for key, (count, watts) in sessions[layout, corner, "func"]["leakage"].items()}
                  for corner in CORNERS}
        if counts["tt"] != counts["ss"] or counts["ff"] != counts["ss"]:
            problems.append(f"the {layout} layout's cell counts differ between corners")
    if problems:
        return f"leakage: FAIL, {', '.join(problems)}"

    spares = spares_figures(layouts["final"])
    text, totals = table(sessions, layouts, spares)
    Path(report_path).write_text(text)
    if totals["start", "ss"] <= 0.0:
        return "leakage: FAIL, the start layout shows no standard-cell leakage"
    share = {corner: 100.0 * totals["final", corner] / totals["start", corner] for corner in CORNERS}
    rvt = sum(count for (flavor, kind), (count, watts) in standard_cells(sessions["final", "ss", "func"]).items()
              if flavor == "RVT")
    cells = sum(count for count, watts in standard_cells(sessions["final", "ss", "func"]).values())
    setup = {mode: setup_figures(sessions["final", "ss", mode]) for mode in ("func", "shift")}
    figure = (f"SS standard-cell leakage {totals['final', 'ss'] * 1e6:.1f} uW (limit {limit:g} uW), beside "
              f"{RELEASE_1_0_UW} uW of release 1.0 and {RELEASE_1_4_UW} uW of release 1.4, {share['ss']:.1f}% of the "
              f"start layout's {totals['start', 'ss'] * 1e6:.1f} uW, TT {share['tt']:.1f}%, FF {share['ff']:.1f}%, "
              f"RVT {100.0 * rvt / cells:.1f}% of {cells} cells, "
              f"{spares[0]} of them spares with {spares[1] * 1e6:.2f} uW at SS, "
              f"func SS setup {setup['func'][0]:+.1f} ps ({setup['func'][1]} within {WINDOW:.0f} ps), "
              f"shift SS setup {setup['shift'][0]:+.1f} ps ({setup['shift'][1]} within {WINDOW:.0f} ps)")
    if totals["final", "ss"] * 1e6 > limit:
        return f"leakage: FAIL, {figure}: above {limit:g} uW"
    return f"leakage: pass, {figure}"


def main():
    folder, report_path, verdict_path = sys.argv[1:4]
    limit = float(sys.argv[4]) if len(sys.argv) > 4 else RELEASE_1_0_UW
    try:
        line = judge(folder, report_path, limit)
    except SessionError as error:
        line = f"leakage: FAIL, {error}"
    print(line)
    Path(verdict_path).write_text(line + "\n")
    sys.exit(0 if line.startswith("leakage: pass") else 1)


if __name__ == "__main__":
    main()
