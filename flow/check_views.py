import hashlib
import os
import re
import subprocess
import sys

views, flow = sys.argv[1:3]
design = "fluorite_mpe"
modes = ("func", "shift")
corners = ("ss", "ff")
here = os.path.dirname(os.path.abspath(__file__))
constraints = os.path.join(here, os.pardir, "constraints")

# Ports that a mode leaves without a timing arc. cmd_data[27:24] are header bits that the
# design never reads, and the func mode holds scan_en low by case analysis.
header_bits = {f"cmd_data[{bit}]" for bit in range(24, 28)}
untimed = {"func": header_bits | {"scan_en"}, "shift": header_bits}

# ports on the fabric clock, and ports that may be timed against either clock
fabric_ports = re.compile(r"(cmd|res)_")
either_clock = re.compile(r"scan_(in|out)\[|(core|fab)_rst_n$")
scan_ports = re.compile(r"scan_(in|out)\[")
stems = {"func": design, "shift": f"{design}_shift"}

problems, figures = [], []


def path(name):
    return os.path.join(views, name)


def digest(name):
    sha = hashlib.sha256()
    with open(name, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def compare(what, found, expected):
    missing, extra = sorted(set(expected) - set(found)), sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    for label, names in (("missing", missing), ("extra", extra), ("with another direction", wrong)):
        if names:
            problems.append(f"{what}: {len(names)} ports {label}, such as {', '.join(names[:3])}")


def mode_settings(text):
    clocks = {name: float(period) for name, period in
              re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text, re.M)}
    cases = dict((port, value) for value, port in
                 re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s{}\]]+)\}?\]", text, re.M))
    return clocks, cases


def check():
    files = [f"{design}.{kind}" for kind in ("gds", "lef", "v")]
    files += [f"{stems[mode]}.sdc" for mode in modes]
    files += [f"{design}_{corner}.spef" for corner in corners]
    files += [f"{stems[mode]}_{corner}.lib" for mode in modes for corner in corners]
    files.append(f"{design}_pins.txt")
    absent = [name for name in files if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
    if absent:
        raise SystemExit(f"views: FAIL, missing or empty: {', '.join(absent)}")

    # copies of the final layout and netlist
    for kind in ("gds", "v"):
        if digest(path(f"{design}.{kind}")) != digest(os.path.join(flow, f"final.{kind}")):
            problems.append(f"{design}.{kind} differs from the final {kind}")

    # netlist ports, declared as listed in the module header
    verilog = open(path(f"{design}.v")).read()
    header = re.search(rf"^module\s+{re.escape(design)}\s*\(([^;]*)\)\s*;", verilog, re.M)
    if not header:
        raise SystemExit(f"views: FAIL, no module {design} in the netlist")
    listed = {name.strip() for name in header.group(1).split(",")}
    netlist, declared = {}, set()
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  verilog, re.M):
        for name in (word.strip() for word in names.split(",")):
            declared.add(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist[f"{name}[{bit}]"] = direction
            else:
                netlist[name] = direction
    if not netlist:
        raise SystemExit("views: FAIL, no ports in the netlist")
    if listed != declared:
        problems.append(f"netlist header lists {len(listed)} ports and declares {len(declared)}, "
                        f"differing in {', '.join(sorted(listed ^ declared)[:3])}")
    scans = sorted(port for port in netlist if scan_ports.match(port))
    if "scan_en" not in netlist or not scans:
        problems.append("netlist has no scan_en or no scan ports")
    figures.append(f"{len(netlist)} ports")

    # LEF pins, with the supplies apart
    lef = open(path(f"{design}.lef")).read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", lef, re.M | re.S)
    if not macro:
        raise SystemExit(f"views: FAIL, no macro {design} in the LEF")
    lef_pins, lef_layers, supplies = {}, {}, {}
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.M | re.S)
    if len(blocks) != len(re.findall(r"^  PIN ", macro.group(1), re.M)):
        problems.append("LEF has PIN groups that do not parse")
    for name, body in blocks:
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not direction:
            problems.append(f"LEF pin {name} has no direction")
            continue
        use = re.search(r"USE (\w+) ;", body)
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), layers)
        else:
            lef_pins[name] = direction.group(1).lower()
            lef_layers[name] = layers
    compare("LEF", lef_pins, netlist)
    if supplies != {"VDD": ("POWER", {"M7"}), "VSS": ("GROUND", {"M7"})}:
        problems.append(f"LEF supplies are {supplies}, not VDD and VSS on M7")
    if "OBS" not in macro.group(1):
        problems.append("LEF has no obstructions")

    # pin order against the netlist and the LEF
    lines = open(path(f"{design}_pins.txt")).read().splitlines()
    if not lines or lines[0].split() != ["port", "edge", "layer", "x_um", "y_um"]:
        problems.append("pin list has no header line")
    seen = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("west", "east", "north", "south"):
            problems.append(f"pin list line {number} does not parse: {line.strip()}")
            continue
        port, edge, layer = fields[:3]
        seen[port] = seen.get(port, 0) + 1
        if port in lef_layers and lef_layers[port] != {layer}:
            problems.append(f"pin list puts {port} on {layer}, the LEF on {' '.join(sorted(lef_layers[port]))}")
    twice = sorted(port for port, count in seen.items() if count > 1)
    if twice:
        problems.append(f"pin list names {len(twice)} ports more than once, such as {', '.join(twice[:3])}")
    compare("pin list", {port: netlist.get(port) for port in seen}, netlist)

    # written constraints against the mode's own clocks and constants
    for mode in modes:
        source = mode_settings(open(os.path.join(constraints, f"{design}_{mode}.sdc")).read())
        written = mode_settings(open(path(f"{stems[mode]}.sdc")).read())
        if not source[0] or "scan_en" not in source[1]:
            problems.append(f"the {mode} constraints set no clock or no scan_en constant")
        elif written != source:
            problems.append(f"{stems[mode]}.sdc has clocks {written[0]} and constants {written[1]}, "
                            f"not {source[0]} and {source[1]}")

    for mode in modes:
        clock_to_output = {}
        for corner in corners:
            delay = check_liberty(mode, corner, netlist, scans)
            if delay is not None:
                clock_to_output[corner] = delay

        # The slowest clock-to-output must differ between the corners, which it does not
        # when both views come from one session with both corners loaded.
        if len(clock_to_output) == 2 and not clock_to_output["ff"] < clock_to_output["ss"]:
            problems.append(f"the {mode} FF model is not faster than the {mode} SS model")


def check_liberty(mode, corner, netlist, scans):
    label = f"{mode} {corner.upper()} Liberty"
    liberty = path(f"{stems[mode]}_{corner}.lib")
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
    compare(label, ports, netlist)

    clocks = {name for name, arcs in related.items() if {(name, "width"), (name, "period")} <= arcs}
    if clocks != {"core_clk", "fab_clk"}:
        problems.append(f"{label} has clocks {sorted(clocks)}, not core_clk and fab_clk")
    bare = []
    for port in sorted(set(ports) - clocks - untimed[mode]):
        reached = {other for other, role in related.get(port, ()) if other in clocks}
        if either_clock.match(port):
            expected = reached & clocks
        else:
            expected = reached & {"fab_clk" if fabric_ports.match(port) else "core_clk"}
        if not expected:
            bare.append(port)
    if bare:
        problems.append(f"{label}: {len(bare)} ports without an arc to or from their clock, "
                        f"such as {', '.join(bare[:3])}")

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


try:
    check()
except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
    problems.append(f"{type(error).__name__}: {error}")

verdict = f"FAIL, {'; '.join(problems)}" if problems else "pass"
print(f"views: {verdict}; {', '.join(figures)}")
sys.exit(1 if problems else 0)
