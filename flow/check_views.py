import csv
import hashlib
import os
import re
import subprocess
import sys
import tomllib

import klayout.db

from netlist import Netlist
from pin_order import pin_rows, read_pins
from spare_reach import Failed, centre, flavor_of, outline, read_def, read_lef, spare_group
from spare_use import is_free

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.join(here, os.pardir)

# Every view is held against the final layout and netlist of the run. The tile's views are
# checked with the block's views beside them, whose two models the tile's sign-off leans on.
tile = sys.argv[1:2] == ["--tile"]
if tile:
    views, layout_dir, flow, block_views, config, record, verdict_path = sys.argv[2:9]
    name = "quad-views"
    design = "fluorite_mpe_quad"
    constraints = os.path.join(root, "constraints", "quad")
    copies = ("0", "1", "2", "3")
    supply_layer = "M8"
    final_netlists = [os.path.join(layout_dir, "final.v"), os.path.join(flow, "final.v")]
else:
    views, flow, config, record, verdict_path = sys.argv[1:6]
    layout_dir = flow
    name = "views"
    design = "fluorite_mpe"
    constraints = os.path.join(root, "constraints")
    copies = ("",)
    supply_layer = "M7"
    final_netlists = [os.path.join(flow, "final.v")]
block = "fluorite_mpe"
level = os.path.splitext(os.path.basename(config))[0]
final_def = os.path.join(layout_dir, "final.def")
final_gds = os.path.join(layout_dir, "final.gds")
modes = ("func", "shift")
corners = ("ss", "tt", "ff")
chains = 16

# Ports that a mode leaves without a timing arc. cmd_data[27:24] are header bits that the
# design never reads, and the func mode holds scan_en low by case analysis.
header_bits = {f"cmd{copy}_data[{bit}]" for copy in copies for bit in range(24, 28)}

# The block's shift constraints hold scan_en high and its shift models are written without
# that constant, while the tile's shift constraints leave it free.
held_in_shift = not tile

# ports on the fabric clock, and ports that may be timed against either clock
fabric_ports = re.compile(r"(cmd|res)\d?_")
either_clock = re.compile(r"scan_(in|out)\[|(core|fab)_rst_n$")
scan_ports = re.compile(r"scan_(in|out)\[")
stems = {"func": design, "shift": f"{design}_shift"}

# Shared arcs of the block's func and shift models may differ by this much, in ps. The tile's
# sign-off times both modes with the func models. The two are written in sessions of their own,
# whose table breakpoints differ, and interpolating between them moved a few SS arcs by 0.43 ps.
model_tolerance = 0.5

problems, figures = [], []


class Skip(Exception):
    pass


def path(file_name):
    return os.path.join(views, file_name)


def need(label, file_name):
    if not os.path.isfile(path(file_name)) or os.path.getsize(path(file_name)) == 0:
        raise Skip(f"{label}: {file_name} missing or empty")
    return path(file_name)


def digest(names):
    sha = hashlib.sha256()
    for file_name in names:
        with open(file_name, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                sha.update(chunk)
    return sha.hexdigest()


def compare(what, found, expected):
    missing, extra = sorted(set(expected) - set(found)), sorted(set(found) - set(expected))
    wrong = sorted(port for port in set(found) & set(expected) if found[port] != expected[port])
    for label, names in (("missing", missing), ("extra", extra), ("with another direction", wrong)):
        if names:
            problems.append(f"{what}: {len(names)} ports {label}, such as {', '.join(names[:3])}")


# The source constraints take their periods from variables that the periods file sets.
def resolved(text):
    periods = open(os.path.join(root, "constraints", "fluorite_mpe_periods.sdc")).read()
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", periods + "\n" + text, re.M))
    return re.sub(r"\$(\w+)", lambda found: values.get(found.group(1), found.group(0)), text)


def mode_settings(text):
    text = resolved(text)
    clocks = {clock: float(period) for clock, period in
              re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text, re.M)}
    cases = dict((port, value) for value, port in
                 re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s{}\]]+)\}?\]", text, re.M))
    return clocks, cases


def module_text(verilog, module):
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", verilog, re.M | re.S)
    if not found:
        raise Skip(f"no module {module} in the netlist")
    return found.group(0)


def module_ports(text):
    header = re.match(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
    listed = {port.strip() for port in header.group(1).split(",")}
    ports, declared = {}, set()
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  text, re.M):
        for port in (word.strip() for word in names.split(",")):
            declared.add(port)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    return listed, declared, ports


def instances(text):
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [(cell, instance.lstrip("\\")) for cell, instance in found
            if cell not in ("module", "input", "output", "inout", "wire", "assign")]


# the run's final layout and netlist, which every view is held against
class Final:
    def __init__(self):
        self.scale, self.die, self.pins = read_pins(final_def)
        self.ports = {port: pin["direction"] for port, pin in self.pins.items()
                      if pin["use"] not in ("POWER", "GROUND")}
        self.supplies = {port: pin for port, pin in self.pins.items() if pin["use"] in ("POWER", "GROUND")}
        self.verilog = "".join(open(file_name).read() for file_name in final_netlists)
        self.top_text = module_text(self.verilog, design)
        listed, declared, netlist_ports = module_ports(self.top_text)
        if listed != declared or not netlist_ports:
            raise Skip(f"the final netlist declares {len(declared)} ports and lists {len(listed)}")
        compare("final netlist against the final DEF", netlist_ports, self.ports)
        self.scans = sorted(port for port in self.ports if scan_ports.match(port))
        self.die_um = [value / self.scale for value in self.die]


# the final GDS by digest, its top cell and its extent against the DEF's die
def check_gds(final):
    gds = need("GDS", f"{design}.gds")
    if digest([gds]) != digest([final_gds]):
        problems.append("GDS: not the final GDS by digest")
    layout = klayout.db.Layout()
    layout.read(gds)
    tops = [cell for cell in layout.top_cells() if cell.child_instances() > 0]
    if [cell.name for cell in tops] != [design]:
        problems.append(f"GDS: top cell {', '.join(cell.name for cell in tops) or 'none'}, not {design}")
    if len(tops) == 1:
        box = tops[0].dbbox()
        found = [box.left, box.bottom, box.right, box.top]
        if max(abs(value - expected) for value, expected in zip(found, final.die_um)) > 0.0005:
            problems.append(f"GDS: top cell spans ({', '.join(f'{value:.3f}' for value in found)}) um, the DEF's die "
                            f"({', '.join(f'{value:.3f}' for value in final.die_um)})")
        figures.append(f"GDS top cell {tops[0].name} {box.width():.3f} x {box.height():.3f} um")


# the view is the final netlist, with the DEF's ports
def check_netlist(final):
    view = need("netlist", f"{design}.v")
    if digest([view]) != digest(final_netlists):
        problems.append("netlist: differs from the final netlist")
    verilog = open(view).read()
    modules = re.findall(r"^module\s+(\S+)", verilog, re.M)
    expected = [design, block] if tile else [design]
    if modules != expected:
        problems.append(f"netlist: modules {', '.join(modules)}, not {', '.join(expected)}")
    listed, declared, ports = module_ports(module_text(verilog, design))
    if listed != declared:
        problems.append(f"netlist: header lists {len(listed)} ports and declares {len(declared)}, "
                        f"differing in {', '.join(sorted(listed ^ declared)[:3])}")
    compare("netlist", ports, final.ports)
    scans = sorted(port for port in ports if scan_ports.match(port))
    if "scan_en" not in ports or len(scans) != 2 * chains * len(copies):
        problems.append(f"netlist: {len(scans)} scan ports, not {2 * chains * len(copies)}, or no scan_en")
    figures.append(f"netlist {len(ports)} ports")


# the tile's own cells and every cell of each copy, by instance path
def check_flat(final):
    flat = open(need("flat netlist", f"{design}_flat.v")).read()
    modules = re.findall(r"^module\s+(\S+)", flat, re.M)
    if modules != [design]:
        problems.append(f"flat netlist holds the modules {', '.join(modules[:3])}, not {design} alone")
        return
    listed, declared, flat_ports = module_ports(module_text(flat, design))
    if listed != declared:
        problems.append(f"flat netlist header lists {len(listed)} ports and declares {len(declared)}")
    compare("flat netlist", flat_ports, final.ports)

    block_cells = instances(module_text(final.verilog, block))
    expected = {}
    copy_names = []
    for cell, instance in instances(final.top_text):
        if cell == block:
            copy_names.append(instance)
        else:
            expected[instance] = cell
    if len(copy_names) != len(copies):
        problems.append(f"flat netlist: the final netlist holds {len(copy_names)} copies of {block}, not {len(copies)}")
    for copy in copy_names:
        for cell, instance in block_cells:
            expected[f"{copy}/{instance}"] = cell
    found = {instance: cell for cell, instance in instances(flat)}
    if found != expected:
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        other = sorted(instance for instance in set(found) & set(expected) if found[instance] != expected[instance])
        problems.append(f"flat netlist has {len(found)} cells against {len(expected)} expected: "
                        f"{len(missing)} missing, {len(extra)} extra, {len(other)} of another cell, "
                        f"such as {', '.join((missing + extra + other)[:3])}")
    figures.append(f"flat netlist {len(found)} cells")


def inside(rect, box):
    return rect[0] >= box[0] - 1e-6 and rect[1] >= box[1] - 1e-6 and rect[2] <= box[2] + 1e-6 \
        and rect[3] <= box[3] + 1e-6


# LEF pins, size and supplies against the DEF, with the netlist's ports
def check_lef(final):
    lef = open(need("LEF", f"{design}.lef")).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", lef, re.M | re.S)
    if not macro:
        raise Skip(f"LEF: no macro {design}")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    die = (final.die_um[2] - final.die_um[0], final.die_um[3] - final.die_um[1])
    if not size or max(abs(float(value) - expected) for value, expected in zip(size.groups(), die)) > 0.0005:
        problems.append(f"LEF: size {' x '.join(size.groups()) if size else 'missing'} um, "
                        f"not the DEF's {die[0]:.3f} x {die[1]:.3f}")
    lef_pins, lef_layers, supplies, supply_rects = {}, {}, {}, {}
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.M | re.S)
    if len(blocks) != len(re.findall(r"^  PIN ", macro.group(1), re.M)):
        problems.append("LEF: PIN groups that do not parse")
    for pin, body in blocks:
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not direction:
            problems.append(f"LEF: pin {pin} has no direction")
            continue
        use = re.search(r"USE (\w+) ;", body)
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[pin] = (use.group(1), layers)
            rects = []
            for layer_block in re.split(r"LAYER ", body)[1:]:
                layer = layer_block.split()[0]
                rects += [(layer, tuple(float(value) for value in rect))
                          for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer_block)]
            supply_rects[pin] = rects
        else:
            lef_pins[pin] = direction.group(1).lower()
            lef_layers[pin] = layers
    compare("LEF", lef_pins, final.ports)

    # supplies as the DEF's, on the top supply layer, each shape on a DEF shape of its net
    expected = {port: (pin["use"], {supply_layer}) for port, pin in final.supplies.items()}
    if set(expected) != {"VDD", "VSS"}:
        problems.append(f"LEF: the final DEF has the supply pins {', '.join(sorted(expected))}, not VDD and VSS")
    if supplies != expected:
        problems.append(f"LEF: supplies {supplies}, not the DEF's {expected}")
    for port in sorted(set(supplies) & set(final.supplies)):
        boxes = [(layer, tuple(value / final.scale for value in box)) for layer, box in final.supplies[port]["shapes"]]
        off = [rect for layer, rect in supply_rects[port]
               if not any(layer == box_layer and inside(rect, box) for box_layer, box in boxes)]
        if off:
            problems.append(f"LEF: {len(off)} {port} shapes off the DEF's {port} pins, such as "
                            f"{' '.join(f'{value:.3f}' for value in off[0])}")
    signal_supplies = sorted(set(supplies) & set(module_ports(final.top_text)[2]))
    if signal_supplies:
        problems.append(f"LEF: the supplies {', '.join(signal_supplies)} are signal ports of the netlist")

    # every metal up to the supplies' obstructed, and nothing above
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", macro.group(1), re.M | re.S)
    if not obstruction:
        problems.append("LEF: no obstructions")
    else:
        routing = {layer for layer in re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if re.fullmatch(r"[MV]\d+", layer)}
        expected_layers = {f"M{level}" for level in range(1, int(supply_layer[1:]) + 1)}
        if routing != expected_layers:
            problems.append(f"LEF: obstructs {' '.join(sorted(routing))}, not M1 to {supply_layer}")
    figures.append(f"LEF {len(lef_pins)} pins, {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
                   f"{sum(len(rects) for rects in supply_rects.values())} supply shapes")
    return lef_layers


# pin order as the DEF gives it, row by row
def check_pins(final, lef_layers):
    lines = open(need("pin list", f"{design}_pins.txt")).read().splitlines()
    if not lines or lines[0].split() != ["port", "edge", "layer", "x_um", "y_um"]:
        problems.append("pin list: no header line")
    rows, seen = [], {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            if len(fields) != 5 or fields[1] not in ("west", "east", "north", "south"):
                raise ValueError
            rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
        except ValueError:
            problems.append(f"pin list: line {number} does not parse: {line.strip()}")
            continue
        seen[fields[0]] = seen.get(fields[0], 0) + 1
        if fields[0] in lef_layers and lef_layers[fields[0]] != {fields[2]}:
            problems.append(f"pin list: {fields[0]} on {fields[2]}, the LEF on {' '.join(sorted(lef_layers[fields[0]]))}")
    twice = sorted(port for port, count in seen.items() if count > 1)
    if twice:
        problems.append(f"pin list: {len(twice)} ports named more than once, such as {', '.join(twice[:3])}")
    compare("pin list", {port: final.ports.get(port) for port in seen}, final.ports)

    expected = pin_rows(final_def)
    places = {row[0]: row[1:] for row in expected}
    moved = [port for port, *place in rows if port in places and
             (place[:2] != list(places[port][:2]) or max(abs(place[2] - places[port][2]),
                                                         abs(place[3] - places[port][3])) > 0.0006)]
    if moved:
        problems.append(f"pin list: {len(moved)} ports placed otherwise than in the DEF, such as {', '.join(moved[:3])}")
    elif [row[0] for row in rows] != [row[0] for row in expected] and set(seen) == set(places):
        first = next(index for index, (row, other) in enumerate(zip(rows, expected)) if row[0] != other[0])
        problems.append(f"pin list: order differs from the DEF's from line {first + 2}")
    figures.append(f"pin list {len(rows)} pins")


# parasitics of every corner, named for the design and holding every connected net
def spef_nets(spef):
    text = open(spef).read()
    found = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
    header = text.split("*D_NET", 1)[0]
    names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
    nets = set()
    for net in re.findall(r"^\*D_NET (\S+) ", text, re.M):
        net = names.get(net[1:], net) if net.startswith("*") else net
        nets.add(net.replace("\\", ""))
    return found.group(1) if found else None, nets


def check_spef(final):
    netlist = Netlist(final_netlists[0])
    connections = {}
    for _, (_, pins) in netlist.instances.items():
        for net in pins.values():
            connections[net] = connections.get(net, 0) + 1
    for port in netlist.ports:
        connections[port] = connections.get(port, 0) + 1
    connected = {net for net, count in connections.items() if count > 1 and not re.match(r"\d+'", net)}
    corner_nets = {}
    for corner in corners:
        label = f"SPEF {corner.upper()}"
        if not os.path.isfile(path(f"{design}_{corner}.spef")):
            problems.append(f"SPEF: no parasitics for the {corner.upper()} corner")
            continue
        found, nets = spef_nets(path(f"{design}_{corner}.spef"))
        if found != design:
            problems.append(f"{label}: design {found}, not {design}")
        missing, extra = sorted(connected - nets), sorted(nets - set(connections))
        if missing:
            problems.append(f"{label}: {len(missing)} connected nets of the netlist missing, such as {', '.join(missing[:3])}")
        if extra:
            problems.append(f"{label}: {len(extra)} nets not in the netlist, such as {', '.join(extra[:3])}")
        corner_nets[corner] = nets
    if len({frozenset(nets) for nets in corner_nets.values()}) > 1:
        problems.append(f"SPEF: the corners {', '.join(corner.upper() for corner in corner_nets)} hold different nets")
    figures.append(f"SPEF {', '.join(corner.upper() for corner in corner_nets)} {len(connected)} connected nets")


# SDC commands with their continuation lines joined
def sdc_commands(text):
    return [line for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]


def port_names(command):
    return {name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", command) for name in group.split()} \
        | set(re.findall(r"\[get_ports ([^\s{}\[\]]+)\]", command))


# periods from the locked limits, ps as the timer writes them
def limit_periods(mode):
    settings = tomllib.load(open(config, "rb"))
    limits = tomllib.load(open(os.path.join(root, settings["include"]), "rb"))
    return {clock: entry["period_ns"] * 1000 for entry in limits["timing"]["clock"] if mode in entry["modes"]
            for clock in entry["name"]}


# written constraints against the mode's own clocks, constants and limits, with every port constrained
def check_sdc(final):
    constrained = {}
    for mode in modes:
        label = f"SDC {mode}"
        written_text = open(need(label, f"{stems[mode]}.sdc")).read()
        source = mode_settings(open(os.path.join(constraints, f"{design}_{mode}.sdc")).read())
        written = mode_settings(written_text)
        held = mode == "func" or held_in_shift
        if not source[0] or ("scan_en" in source[1]) != held:
            state = "no scan_en constant" if held else "a scan_en constant"
            problems.append(f"{label}: the source constraints set no clock or {state}")
        elif written != source:
            problems.append(f"{label}: clocks {written[0]} and constants {written[1]}, not {source[0]} and {source[1]}")
        limits = limit_periods(mode)
        if not limits or {clock: round(period, 3) for clock, period in written[0].items()} != \
                {clock: round(period, 3) for clock, period in limits.items()}:
            problems.append(f"{label}: periods {written[0]} ps, not the limits' {limits}")

        inputs, outputs, held_ports = set(), set(), set(written[1])
        for command in sdc_commands(written_text):
            words = command.split()
            if words[0] in ("set_input_delay", "create_clock"):
                inputs |= port_names(command)
            elif words[0] == "set_output_delay":
                outputs |= port_names(command)
            elif words[0] == "set_max_delay" and "-from" in words:
                inputs |= port_names(command.split("-to")[0])
        expected_in = {port for port, direction in final.ports.items() if direction == "input"}
        expected_out = {port for port, direction in final.ports.items() if direction == "output"}
        loose = sorted((expected_in - inputs - held_ports) | (expected_out - outputs))
        if loose:
            problems.append(f"{label}: {len(loose)} ports unconstrained, such as {', '.join(loose[:3])}")
        constrained[mode] = ((inputs & expected_in) | (outputs & expected_out)) - held_ports
        figures.append(f"SDC {mode} periods {', '.join(f'{clock} {period:g}' for clock, period in sorted(written[0].items()))} ps")
    return constrained


# the run table names this run: its commit, the final DEF and the level's recorded sign-off
def check_table():
    label = "run table"
    with open(need(label, f"{design}_run.csv"), newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["name", "figure", "value"] or any(len(row) != 3 for row in rows):
        raise Skip(f"{label}: not a table of name, figure and value")
    table = {}
    for row_name, figure, value in rows[1:]:
        if row_name != level:
            problems.append(f"{label}: a row for {row_name}, not {level}")
        table[figure] = value
    commit = table.pop("commit", "")
    found = re.fullmatch(r"([0-9a-f]{40})(\+changes)?", commit)
    if not found:
        problems.append(f"{label}: no commit")
    elif subprocess.run(["git", "-C", root, "cat-file", "-e", f"{found.group(1)}^{{commit}}"],
                        capture_output=True).returncode != 0:
        problems.append(f"{label}: commit {found.group(1)} is not in the repository")
    if table.pop("final_def_sha256", "") != digest([final_def]):
        problems.append(f"{label}: the DEF digest is not the final DEF's")
    with open(record, newline="") as stream:
        recorded = {row["figure"]: row["value"] for row in csv.DictReader(stream) if row.get("name") == level}
    if not recorded:
        problems.append(f"{label}: the sign-off record has no row for {level}")
    if not table:
        problems.append(f"{label}: no sign-off figures")
    elif table != recorded:
        differing = sorted(set(table) ^ set(recorded) | {key for key in set(table) & set(recorded)
                                                         if table[key] != recorded[key]})
        problems.append(f"{label}: {len(differing)} sign-off figures differ from the record, "
                        f"such as {', '.join(differing[:3])}")
    figures.append(f"run table {commit[:12] or 'no commit'}{'+changes' if commit.endswith('+changes') else ''}, "
                   f"{len(table)} sign-off figures")


def check():
    final = Final()
    steps = [("GDS", lambda: check_gds(final)), ("netlist", lambda: check_netlist(final))]
    if tile:
        steps.append(("flat netlist", lambda: check_flat(final)))
    else:
        steps.append(("spare list", lambda: check_spares(final)))
    lef_layers = {}

    def lef():
        lef_layers.update(check_lef(final) or {})

    steps += [("LEF", lef), ("pin list", lambda: check_pins(final, lef_layers)), ("SPEF", lambda: check_spef(final))]
    constrained = {}
    steps.append(("SDC", lambda: constrained.update(check_sdc(final))))

    def models():
        for mode in modes:
            clock_to_output = {}
            for corner in corners:
                try:
                    delay = check_liberty(mode, corner, final, constrained.get(mode))
                except Skip as skip:
                    problems.append(str(skip))
                    delay = None
                if delay is not None:
                    clock_to_output[corner] = delay

            # The slowest clock-to-output must differ between the corners, which it does not
            # when the views come from one session with several corners loaded.
            if len(clock_to_output) == len(corners):
                if not clock_to_output["ff"] < clock_to_output["ss"]:
                    problems.append(f"the {mode} FF model is not faster than the {mode} SS model")
                elif not clock_to_output["ff"] < clock_to_output["tt"] < clock_to_output["ss"]:
                    problems.append(f"the {mode} TT model is not between the {mode} FF and SS models")

    steps.append(("Liberty", models))
    if tile:
        steps.append(("block models", lambda: [compare_block_models(corner) for corner in corners]))
    steps.append(("run table", check_table))

    for label, step in steps:
        try:
            step()
        except Skip as skip:
            problems.append(str(skip))
        except (Failed, OSError, ValueError, AttributeError, IndexError, KeyError, TypeError, SystemExit) as error:
            problems.append(f"{label}: {type(error).__name__}: {error}")


# every spare of the final netlist once, with the layout's cell and place, and after an ECO
# whether it is taken or free
def check_spares(final):
    top_text = final.top_text
    lines = open(need("spare list", f"{design}_spares.txt")).read().splitlines()
    header = ["instance", "cell", "vt", "x_um", "y_um", "group"]
    if not lines or lines[0].split() not in (header, header + ["state"]):
        problems.append("spare list has no header line")
        return
    columns = len(lines[0].split())
    listed = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            if len(fields) != columns or (columns == 7 and fields[6] not in ("free", "taken")):
                raise ValueError
            listed.setdefault(fields[0], []).append((fields[1], fields[2], float(fields[3]), float(fields[4]),
                                                     int(fields[5]), fields[6] if columns == 7 else "free"))
        except ValueError:
            problems.append(f"spare list line {number} does not parse: {line.strip()}")
    twice = sorted(name for name, entries in listed.items() if len(entries) > 1)
    if twice:
        problems.append(f"spare list names {len(twice)} spares more than once, such as {', '.join(twice[:3])}")

    # A taken spare flop carries its new register's name, which the list then gives.
    spares = {instance: cell for cell, instance in instances(top_text) if spare_group(instance) is not None}
    if not spares:
        problems.append("the final netlist has no spares")
        return
    renamed = {name for name, entries in listed.items() if spare_group(name) is None and entries[0][5] == "taken"}
    missing, extra = sorted(set(spares) - set(listed)), sorted(set(listed) - set(spares) - renamed)
    for label, names in (("missing", missing), ("not in the final netlist", extra)):
        if names:
            problems.append(f"spare list: {len(names)} spares {label}, such as {', '.join(names[:3])}")

    layout = read_def(final_def)
    macros = read_lef()
    wrong = []
    cells = dict(spares)
    if renamed:
        cells.update({instance: cell for cell, instance in instances(top_text) if instance in renamed})
    for name in sorted((set(spares) | renamed) & set(listed)):
        cell, vt, x, y, group, _ = listed[name][0]
        try:
            place = centre(outline(layout, macros, name)) if name in layout["components"] else None
        except Failed:
            place = None
        if place is None or cell != cells.get(name) or cell != layout["components"][name][0] or vt != flavor_of(cell) \
                or (name not in renamed and group != spare_group(name)) \
                or max(abs(x - place[0]), abs(y - place[1])) > 0.0006:
            wrong.append(name)
    if wrong:
        problems.append(f"spare list: {len(wrong)} spares with another cell, Vt, group or place than the layout's, "
                        f"such as {', '.join(wrong[:3])}")

    # free exactly while wired as released: inputs on the group's low tie nets, outputs open
    if columns == 7:
        pins = Netlist(final_netlists[0]).instances
        marked = []
        for name in sorted(set(spares) & set(listed)):
            cell, _, _, _, group, state = listed[name][0]
            if cell in macros and (state == "free") != is_free(name, group, cell, pins[name][1], macros):
                marked.append(f"{name} {state}")
        if marked:
            problems.append(f"spare list: {len(marked)} spares marked otherwise than wired, such as {', '.join(marked[:3])}")
        taken = sum(1 for entries in listed.values() if entries[0][5] == "taken")
        figures.append(f"spare list {len(listed)} spares in {len({entries[0][4] for entries in listed.values()})} groups, "
                       f"{taken} taken and {len(listed) - taken} free")
    else:
        figures.append(f"spare list {len(listed)} spares in {len({spare_group(name) for name in listed})} groups")



def check_liberty(mode, corner, final, constrained):
    label = f"{mode} {corner.upper()} Liberty"
    liberty = need(label, f"{stems[mode]}_{corner}.lib")
    if constrained is None:
        raise Skip(f"{label}: not checked, since the {mode} constraints did not read")
    scans = final.scans
    arcs_path = os.path.join(views, "logs", f"check_{mode}_{corner}.arcs")
    os.makedirs(os.path.dirname(arcs_path), exist_ok=True)
    if os.path.exists(arcs_path):
        os.remove(arcs_path)
    run = subprocess.run(["timeout", "300", "openroad", "-no_splash", "-no_init", "-exit",
                          os.path.join(here, "liberty_arcs.tcl")],
                         env=dict(os.environ, LIBERTY=liberty, CELL=design, ARCS=arcs_path),
                         capture_output=True, text=True)
    lines = open(arcs_path).read().splitlines() if os.path.exists(arcs_path) else []
    if run.returncode != 0 or not lines or lines[-1] != "end":
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        problems.append(f"{label} did not read (exit {run.returncode}): {' / '.join(tail)}")
        return None

    library, ports, related, roles = None, {}, {}, {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "library":
            library = fields[1]
        elif len(fields) == 3 and fields[0] == "port":
            if fields[2] not in ("power", "ground"):
                ports[fields[1]] = fields[2]
        elif len(fields) == 4 and fields[0] == "arc":
            related.setdefault(fields[2], set()).add((fields[1], fields[3]))
            roles.setdefault(fields[2], set()).add((fields[1], fields[3]))
            if fields[1] != "-":
                related.setdefault(fields[1], set()).add((fields[2], fields[3]))
        else:
            problems.append(f"{label}: arc list line does not parse: {line}")
            return None
    if library != f"{stems[mode]}_{corner}":
        problems.append(f"{label} holds the library {library}, not {stems[mode]}_{corner}")
    compare(label, ports, final.ports)

    clocks = {port for port, arcs in related.items() if {(port, "width"), (port, "period")} <= arcs}
    if clocks != {"core_clk", "fab_clk"}:
        problems.append(f"{label} has clocks {sorted(clocks)}, not core_clk and fab_clk")
    bare = []
    for port in sorted(constrained - clocks - header_bits):
        reached = {other for other, role in related.get(port, ()) if other in clocks}
        if either_clock.match(port):
            expected = reached & clocks
        else:
            expected = reached & {"fab_clk" if fabric_ports.match(port) else "core_clk"}
        if not expected:
            bare.append(port)
    if bare:
        problems.append(f"{label}: {len(bare)} constrained ports without an arc to or from their clock, "
                        f"such as {', '.join(bare[:3])}")
    if tile:
        check_periods(label, mode, corner, liberty)
    timed_header = sorted(port for port in header_bits if related.get(port))
    if timed_header:
        problems.append(f"{label}: the unread header bits {', '.join(timed_header[:3])} have arcs")

    # scan enable and chains in the shift model
    if mode == "shift":
        enable = roles.get("scan_en", set())
        if not {("core_clk", "setup"), ("core_clk", "hold")} <= enable:
            problems.append(f"{label}: scan_en has no setup and hold arcs against core_clk")
        unchecked = []
        for port in scans:
            found = {role for clock, role in roles.get(port, ()) if clock in clocks}
            needed = {"setup", "hold"} if port.startswith("scan_in") else {"Reg_Clk_to_Q"}
            if not needed <= found:
                unchecked.append(port)
        if unchecked:
            problems.append(f"{label}: {len(unchecked)} scan ports without their checks or clock-to-output, "
                            f"such as {', '.join(unchecked[:3])}")
        enable_clocks = sorted({clock for clock, role in enable if role in ("setup", "hold")})
        figures.append(f"{mode} {corner.upper()} scan_en checked against {' and '.join(enable_clocks) or 'no clock'}, "
                       f"{len(scans) - len(unchecked)} of {len(scans)} scan ports with arcs")

    text = open(liberty).read()
    delays = []
    for group in re.findall(r"timing_type : rising_edge;(.*?)\n      \}", text, re.S):
        table = re.search(r"cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"", group)
        if table:
            delays.append(float(table.group(1).split(",")[0]))
    if not delays:
        problems.append(f"{label} has no clock-to-output tables")
        return None
    figures.append(f"{mode} {corner.upper()} {len(ports)} ports, slowest clock-to-output {max(delays):.0f} ps")
    return max(delays)


def minimum_periods(liberty):
    text = open(liberty).read()
    found = re.findall(r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*'
                       r'values\("([\d.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([\d.]+)"\);', text)
    return {clock: max(float(rise), float(fall)) for clock, rise, fall in found}


# no clock of the tile faster than the copies allow
def check_periods(label, mode, corner, liberty):
    copy_model = os.path.join(block_views, f"{block}{'_shift' if mode == 'shift' else ''}_{corner}.lib")
    own, needed = minimum_periods(liberty), minimum_periods(copy_model)
    if set(needed) != {"core_clk", "fab_clk"}:
        problems.append(f"{label}: the copies' model gives minimum periods for {sorted(needed)}")
    short = [f"{clock} {own.get(clock, 0.0):.1f} ps against {period:.1f} ps"
             for clock, period in sorted(needed.items()) if own.get(clock, 0.0) < period]
    if short:
        problems.append(f"{label}: minimum period below the copies', {', '.join(short)}")


# groups as (name, arguments, attributes, children)
def liberty_tree(liberty):
    text = re.sub(r"/\*.*?\*/", " ", open(liberty).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{liberty} ends inside a group")
        position += 1
        return tokens[position - 1]

    def group_body():
        attributes, children = [], []
        while True:
            word = take()
            if word == "}":
                return attributes, children
            mark = take()
            if mark == ":":
                value = []
                while (token := take()) != ";":
                    value.append(token.strip('"'))
                attributes.append((word, " ".join(value)))
            elif mark == "(":
                arguments = []
                while (token := take()) != ")":
                    if token != ",":
                        arguments.append(token.strip('"'))
                after = take()
                if after == "{":
                    children.append((word, arguments, *group_body()))
                elif after == ";":
                    attributes.append((word, arguments))
                else:
                    raise ValueError(f"{liberty}: {word}(...) followed by {after}")
            else:
                raise ValueError(f"{liberty}: {word} followed by {mark}")

    if take() != "library" or take() != "(":
        raise ValueError(f"{liberty} does not start with a library group")
    library_name = take().strip('"')
    if take() != ")" or take() != "{":
        raise ValueError(f"{liberty}: library group does not open")
    return ("library", [library_name], *group_body())


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",")]


# timing groups by pin, related pin, type, sense and condition
def model_arcs(liberty):
    library = liberty_tree(liberty)
    templates = {}
    for group, arguments, attributes, _ in library[3]:
        if group == "lu_table_template":
            templates[arguments[0]] = {key: numbers(value) for key, value in attributes if key.startswith("index_")}
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [block]]
    if len(cells) != 1:
        raise ValueError(f"{liberty} holds {len(cells)} cells {block}")
    pins = []
    for group, arguments, _, children in cells[0][3]:
        if group == "pin":
            pins.append((arguments[0], children))
        elif group == "bus":
            pins += [(bit_arguments[0], bit_children) for bit_group, bit_arguments, _, bit_children in children
                     if bit_group == "pin"]
    arcs = {}
    for pin, children in pins:
        for group, _, attributes, tables in children:
            if group != "timing":
                continue
            settings = dict(attributes)
            key = (pin, settings.get("related_pin", "-"), settings.get("timing_type", "combinational"),
                   settings.get("timing_sense", ""), settings.get("sdf_cond", ""), settings.get("when", ""))
            values = {}
            for table, table_arguments, table_attributes, _ in tables:
                fields = dict(table_attributes)
                indices = dict(templates.get(table_arguments[0] if table_arguments else "", {}))
                indices.update({key_name: numbers(value) for key_name, value in table_attributes
                                if key_name.startswith("index_")})
                if "values" not in fields:
                    raise ValueError(f"{liberty}: {pin} {table} has no values")
                values[table] = (tuple(sorted((axis, tuple(points)) for axis, points in indices.items())),
                                 numbers(fields["values"]))
            number = 0
            while key + (number,) in arcs:
                number += 1
            arcs[key + (number,)] = values
    return arcs


# bilinear, extended linearly past the edges
def table_value(axes, values, point):
    weights = []
    for (_, points), coordinate in zip(axes, point):
        if len(points) == 1:
            weights.append([(0, 1.0)])
            continue
        upper = next((index for index, value in enumerate(points) if value >= coordinate), len(points) - 1)
        upper = min(max(upper, 1), len(points) - 1)
        share = (coordinate - points[upper - 1]) / (points[upper] - points[upper - 1])
        weights.append([(upper - 1, 1.0 - share), (upper, share)])
    if not axes:
        return values[0]
    width = len(axes[1][1]) if len(axes) > 1 else 1
    if len(weights) == 1:
        weights.append([(0, 1.0)])
    return sum(row_weight * column_weight * values[row * width + column]
               for row, row_weight in weights[0] for column, column_weight in weights[1])


# Two tables are compared at every breakpoint of either, which bounds their difference
# anywhere, and at the breakpoints of both. Models written in separate sessions can pick
# different breakpoints, so the first can exceed the second.
def table_gap(table, other):
    (axes, values), (other_axes, other_values) = table, other
    if [axis for axis, _ in axes] != [axis for axis, _ in other_axes]:
        return float("inf"), float("inf")
    for table_axes, table_values in ((axes, values), (other_axes, other_values)):
        size = 1
        for _, points in table_axes:
            size *= len(points)
        if size != len(table_values):
            raise ValueError(f"a table of {len(table_values)} values on axes of {size} points")
    grids = [sorted(set(points) | set(other_points)) for (_, points), (_, other_points) in zip(axes, other_axes)]
    points = [()]
    for grid in grids:
        points = [point + (value,) for point in points for value in grid]
    every, shared = 0.0, 0.0
    for point in points:
        gap = abs(table_value(axes, values, point) - table_value(other_axes, other_values, point))
        every = max(every, gap)
        if all(any(abs(coordinate - value) < 1e-3 for value in own_points) and
               any(abs(coordinate - value) < 1e-3 for value in other_points)
               for coordinate, (_, own_points), (_, other_points) in zip(point, axes, other_axes)):
            shared = max(shared, gap)
    return every, shared


# The tile's sign-off times both modes with the block's shift models. That is exact only when
# the shift model has every arc of the func model unchanged, the same least periods, and adds
# only the arcs of scan_en.
def compare_block_models(corner):
    label = f"block {corner.upper()} models"
    func = model_arcs(os.path.join(block_views, f"{block}_{corner}.lib"))
    shift = model_arcs(os.path.join(block_views, f"{block}_shift_{corner}.lib"))
    missing = sorted(set(func) - set(shift))
    added = sorted(arc for arc in set(shift) - set(func) if "scan_en" not in arc[:2])
    differing = []
    worst, worst_common = 0.0, 0.0
    for arc in sorted(set(func) & set(shift)):
        if arc[2] == "minimum_period":
            if func[arc] != shift[arc]:
                differing.append((arc, float("inf")))
            continue
        if set(func[arc]) != set(shift[arc]):
            differing.append((arc, float("inf")))
            continue
        gaps = [table_gap(func[arc][table], shift[arc][table]) for table in func[arc]]
        gap = max([0.0] + [every for every, _ in gaps])
        worst, worst_common = max(worst, gap), max([worst_common] + [shared for _, shared in gaps])
        if gap > model_tolerance + 1e-9:
            differing.append((arc, gap))

    def named(arc):
        return f"{arc[0]}/{arc[1]} {arc[2]}{' ' + arc[4] if arc[4] else ''}"

    if missing:
        problems.append(f"{label}: the shift model lacks {len(missing)} func arcs, such as "
                        f"{', '.join(named(arc) for arc in missing[:3])}")
    if added:
        problems.append(f"{label}: the shift model adds {len(added)} arcs other than scan_en's, such as "
                        f"{', '.join(named(arc) for arc in added[:3])}")
    if differing:
        differing.sort(key=lambda item: -item[1])
        problems.append(f"{label} differ on {len(differing)} shared arcs, such as "
                        f"{', '.join(f'{named(arc)} ({gap:.2f} ps)' for arc, gap in differing[:3])}")
    scan_enable = len(set(shift) - set(func)) - len(added)
    figures.append(f"block {corner.upper()} models share {len(set(func) & set(shift))} arcs within {worst:.2f} ps "
                   f"({worst_common:.2f} ps at breakpoints of both), shift adds {scan_enable} of scan_en")



try:
    check()
except Skip as skip:
    problems.append(str(skip))
except (Failed, OSError, ValueError, AttributeError, IndexError, KeyError, TypeError, SystemExit) as error:
    problems.append(f"{type(error).__name__}: {error}")

verdict = f"FAIL, {'; '.join(problems)}; " if problems else "pass, "
line = f"{name}: {verdict}{', '.join(figures)}"
print(line)
with open(verdict_path, "w") as out:
    out.write(line + "\n")
sys.exit(1 if problems else 0)
