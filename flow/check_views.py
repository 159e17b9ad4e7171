import hashlib
import os
import re
import subprocess
import sys

views, flow = sys.argv[1:3]
design = "fluorite_mpe"
corners = ("ss", "ff")
here = os.path.dirname(os.path.abspath(__file__))

# The func mode leaves these ports without a timing arc. scan_en is held low by case
# analysis, and cmd_data[27:24] are header bits that the design never reads.
untimed = {"scan_en", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"}

# ports on the fabric clock, and ports that may be timed against either clock
fabric_ports = re.compile(r"(cmd|res)_")
either_clock = re.compile(r"scan_(in|out)\[|(core|fab)_rst_n$")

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


# every file present
files = [f"{design}.{kind}" for kind in ("gds", "lef", "v", "sdc")]
files += [f"{design}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
files.append(f"{design}_pins.txt")
absent = [name for name in files if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
if absent:
    raise SystemExit(f"views: FAIL, missing or empty: {', '.join(absent)}")

# copies of the final layout and netlist
for kind in ("gds", "v"):
    if digest(path(f"{design}.{kind}")) != digest(os.path.join(flow, f"final.{kind}")):
        problems.append(f"{design}.{kind} differs from the final {kind}")

# netlist ports
netlist = {}
for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                              open(path(f"{design}.v")).read(), re.M):
    for name in (word.strip() for word in names.split(",")):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                netlist[f"{name}[{bit}]"] = direction
        else:
            netlist[name] = direction
if not netlist:
    raise SystemExit("views: FAIL, no ports in the netlist")
figures.append(f"{len(netlist)} ports")

# LEF pins, with the supplies apart
lef = open(path(f"{design}.lef")).read()
macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", lef, re.M | re.S)
if not macro:
    raise SystemExit(f"views: FAIL, no macro {design} in the LEF")
lef_pins, lef_layers, supplies = {}, {}, {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.M | re.S):
    direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
    use = re.search(r"USE (\w+) ;", body)
    layers = set(re.findall(r"LAYER (\S+) ;", body))
    if use and use.group(1) in ("POWER", "GROUND"):
        supplies[name] = (use.group(1), layers)
    else:
        lef_pins[name] = direction
        lef_layers[name] = layers
compare("LEF", lef_pins, netlist)
if supplies != {"VDD": ("POWER", {"M7"}), "VSS": ("GROUND", {"M7"})}:
    problems.append(f"LEF supplies are {supplies}, not VDD and VSS on M7")
if "OBS" not in macro.group(1):
    problems.append("LEF has no obstructions")

# pin order against the netlist and the LEF
rows = [line.split() for line in open(path(f"{design}_pins.txt")).read().splitlines()[1:]]
seen = {}
for port, edge, layer, x, y in rows:
    seen[port] = seen.get(port, 0) + 1
    if port in lef_layers and lef_layers[port] != {layer}:
        problems.append(f"pin list puts {port} on {layer}, the LEF on {' '.join(sorted(lef_layers[port]))}")
twice = sorted(port for port, count in seen.items() if count > 1)
if twice:
    problems.append(f"pin list names {len(twice)} ports more than once, such as {', '.join(twice[:3])}")
compare("pin list", {port: netlist.get(port) for port in seen}, netlist)

# each Liberty file as OpenSTA reads it
clock_to_output = {}
for corner in corners:
    liberty = path(f"{design}_{corner}.lib")
    arcs_path = os.path.join(views, "logs", f"check_{corner}.arcs")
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
        problems.append(f"{corner.upper()} Liberty did not read (exit {run.returncode}): {' / '.join(tail)}")
        continue
    ports, related = {}, {}
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "port" and fields[2] not in ("power", "ground"):
            ports[fields[1]] = fields[2]
        elif fields[0] == "arc":
            related.setdefault(fields[2], set()).add((fields[1], fields[3]))
            if fields[1] != "-":
                related.setdefault(fields[1], set()).add((fields[2], fields[3]))
    compare(f"{corner.upper()} Liberty", ports, netlist)
    clocks = {name for name, arcs in related.items() if {(name, "width"), (name, "period")} <= arcs}
    if clocks != {"core_clk", "fab_clk"}:
        problems.append(f"{corner.upper()} Liberty has clocks {sorted(clocks)}, not core_clk and fab_clk")
    bare = []
    for port in sorted(set(ports) - clocks - untimed):
        reached = {other for other, role in related.get(port, ()) if other in clocks}
        if either_clock.match(port):
            expected = reached & clocks
        else:
            expected = reached & {"fab_clk" if fabric_ports.match(port) else "core_clk"}
        if not expected:
            bare.append(port)
    if bare:
        problems.append(f"{corner.upper()} Liberty: {len(bare)} ports without an arc to or from their clock, "
                        f"such as {', '.join(bare[:3])}")

    # The slowest clock-to-output must differ between the corners, which it does not when
    # both views come from one session with both corners loaded.
    text = open(liberty).read()
    delays = []
    for group in re.findall(r"timing_type : rising_edge;(.*?)\n      \}", text, re.S):
        table = re.search(r"cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"", group)
        if table:
            delays.append(float(table.group(1).split(",")[0]))
    if not delays:
        problems.append(f"{corner.upper()} Liberty has no clock-to-output tables")
        continue
    clock_to_output[corner] = max(delays)
    figures.append(f"{corner.upper()} {len(ports)} ports, slowest clock-to-output {max(delays):.0f} ps")

if len(clock_to_output) == 2 and not clock_to_output["ff"] < clock_to_output["ss"]:
    problems.append("the FF view is not faster than the SS view")

verdict = f"FAIL, {'; '.join(problems)}" if problems else "pass"
print(f"views: {verdict}; {', '.join(figures)}")
sys.exit(1 if problems else 0)
