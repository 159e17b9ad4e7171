import re
import sys
from pathlib import Path

block_path, session_path, tile_path, sdc_path, report_path, verdict_path = map(Path, sys.argv[1:7])

COPIES = range(4)
CHAINS_PER_COPY = 16
PS_PER_NS = 1000.0

# block ports of each class, their direction, and the copies whose ports reach the tile's pins
CLASSES = {
    "adc_in": (r"adc_valid|adc_data\[\d+\]", "input", COPIES),
    "ifm_in": (r"ifm_valid|ifm_position\[\d+\]|ifm_increment\[\d+\]", "input", COPIES),
    "ifm_ready": (r"ifm_ready", "output", COPIES),
    "trace_in": (r"trace_in\[\d+\]", "input", [0]),
    "trace_out": (r"trace_out\[\d+\]", "output", [3]),
    "scan_in": (r"scan_in\[\d+\]", "input", COPIES),
    "scan_out": (r"scan_out\[\d+\]", "output", COPIES),
    "packet_in": (r"cmd_valid|cmd_data\[\d+\]|res_ready", "input", COPIES),
    "packet_out": (r"cmd_ready|res_valid|res_data\[\d+\]", "output", COPIES),
}
TILE_KINDS = {"session", "netlist", "tile_spef", "annotation", "unannotated_net", "reference", "figure", "port"}
LISTED = 3


def finish(line, passed):
    print(line)
    verdict_path.parent.mkdir(parents=True, exist_ok=True)
    verdict_path.write_text(line + "\n")
    sys.exit(0 if passed else 1)


def fail(message):
    finish(f"port-penalty: FAIL, {message}", False)


def read_lines(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text().splitlines()


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: slack not a number: {line}")


def tile_port(block_port, copy):
    found = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", block_port)
    if found:
        return f"{found.group(1)}[{CHAINS_PER_COPY * copy + int(found.group(2))}]"
    if block_port.startswith(("trace_in", "trace_out")):
        return block_port
    found = re.fullmatch(r"(adc|ifm|cmd|res)_(.+)", block_port)
    if not found:
        fail(f"block port {block_port} has no tile port")
    return f"{found.group(1)}{copy}_{found.group(2)}"


# the penalties that the block's constraints hold, in ps
constrained = None
for line in read_lines(sdc_path):
    found = re.match(r"\s*set tile_penalty \[dict create (.*)\]\s*$", line)
    if found:
        words = found.group(1).split()
        if len(words) % 2:
            fail(f"{sdc_path}: tile_penalty not understood: {line}")
        constrained = {name: number(value, sdc_path, line) for name, value in zip(words[::2], words[1::2])}
if constrained is None:
    fail(f"{sdc_path}: no tile_penalty")
for name in constrained:
    if name not in CLASSES:
        fail(f"{sdc_path}: tile_penalty names an unknown class {name}")

# block: every port, and the worst setup slack of the paths that the sign-off report lists
# from or to each, in ps
block_ports, port_clocks = {}, {}
block_inputs, block_outputs = {}, {}
lines = read_lines(block_path)
if not lines or lines[-1].split("\t")[0] != "end":
    fail(f"{block_path}: no end line, the table is incomplete")
for line in lines:
    fields = line.split("\t")
    if fields[0] == "port":
        if len(fields) < 3 or fields[2] not in ("input", "output"):
            fail(f"{block_path}: line not understood: {line}")
        block_ports[fields[1]] = fields[2]
        continue
    if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
        clocks = [field[7:] for field in fields if field.startswith("clocks:")]
        targets = [field[6:] for field in fields if field.startswith("ports:")]
        if len(clocks) != 1 or len(targets) != 1:
            fail(f"{block_path}: line not understood: {line}")
        port_clocks[targets[0]] = clocks[0]
        continue
    if fields[0] != "slack":
        continue
    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in (
            "setup", "hold", "output setup", "output hold"):
        fail(f"{block_path}: line not understood: {line}")
    if fields[1] != "max":
        continue
    slack = number(fields[4], block_path, line) * PS_PER_NS
    if fields[2] == "output setup":
        port, table = fields[5], block_outputs
    else:
        port, table = fields[6], block_inputs
    table[port] = min(slack, table.get(port, slack))

# block: the same timer as the tile's flat run, on sign-off's netlist and extraction with sign-off's
# reference registers, gives every port's worst setup slack, in ps. The flat run's timer counts an
# output's reference register at its early arrival and sign-off's at its late one, so outputs are
# set beside the flat run by this session, and sign-off's figures are kept to show the difference.
session_slacks = {}
lines = read_lines(session_path)
if not lines or lines[-1] != "end":
    fail(f"{session_path}: no end line, the run is incomplete")
for line in lines[:-1]:
    fields = line.split("\t")
    if fields[0] == "port" and len(fields) == 3:
        session_slacks[fields[1]] = None if fields[2] == "none" else number(fields[2], session_path, line)
    elif fields[0] not in ("session", "reference"):
        fail(f"{session_path}: line not understood: {line}")
for port, kind in block_ports.items():
    if port not in session_slacks:
        fail(f"{session_path}: no line for block port {port}")
agreement = {}
for direction, table in (("input", block_inputs), ("output", block_outputs)):
    differences = [session_slacks[port] - slack for port, slack in table.items()
                   if session_slacks.get(port) is not None]
    if not differences:
        fail(f"{session_path}: no {direction} figure beside sign-off's")
    agreement[direction] = (len(differences), min(differences), max(differences))
signoff_inputs, signoff_outputs = block_inputs, block_outputs
block_inputs = {port: slack for port, slack in session_slacks.items()
                if slack is not None and block_ports.get(port) == "input"}
block_outputs = {port: slack for port, slack in session_slacks.items()
                 if slack is not None and block_ports.get(port) == "output"}

# tile: the flat run's worst setup slack at every port, in ps
tile_slacks = {}
session = None
lines = read_lines(tile_path)
if not lines or lines[-1] != "end":
    fail(f"{tile_path}: no end line, the run is incomplete")
for line in lines[:-1]:
    fields = line.split("\t")
    if fields[0] not in TILE_KINDS:
        fail(f"{tile_path}: line not understood: {line}")
    if fields[0] == "session":
        session = fields[1:]
    elif fields[0] == "port":
        if len(fields) != 4:
            fail(f"{tile_path}: line not understood: {line}")
        tile_slacks[fields[1]] = None if fields[2] == "none" else number(fields[2], tile_path, line)
if session != ["flat", "func", "ss"]:
    fail(f"{tile_path}: session {session}, not flat func ss")
if not tile_slacks:
    fail(f"{tile_path}: no port lines")

# The block's slack is measured against budget plus the constrained penalty, so a port whose
# tile slack is below the block's own takes more than the constraints allow, by the difference.
summary, worst_lines, verdict, problems, gaps, untimed = [], [], [], [], [], []
# Scan chains of fabric flops take no penalty in the block's constraints, so their ports form
# classes of their own, reported beside the others.
groups = []
for name, (pattern, direction, copies) in CLASSES.items():
    ports = sorted(port for port, kind in block_ports.items() if kind == direction and re.fullmatch(pattern, port))
    if not ports:
        fail(f"class {name} has no block port in {block_path}")
    for port in ports:
        if port not in port_clocks and port in (block_outputs if direction == "output" else block_inputs):
            fail(f"class {name}: {block_path} gives no clock for port {port}")
    if name.startswith("scan"):
        fabric = [port for port in ports if port_clocks.get(port) == "fab_clk"]
        ports = [port for port in ports if port not in fabric]
        if fabric:
            groups.append((f"{name}_fab", fabric, direction, copies))
    groups.insert(len(groups) - (1 if name.startswith("scan") and fabric else 0), (name, ports, direction, copies))

for name, ports, direction, copies in groups:
    table = block_outputs if direction == "output" else block_inputs
    measured = []
    for copy in copies:
        for port in ports:
            outside = tile_port(port, copy)
            if outside not in tile_slacks:
                fail(f"class {name}: no tile port {outside} of u_mpe{copy} in {tile_path}")
            tile_slack = tile_slacks[outside]
            if tile_slack is None and port not in table:
                untimed.append(outside)
                continue
            if tile_slack is None:
                fail(f"class {name}: tile port {outside} is not timed in {tile_path}, its block port is")
            if port not in table:
                gaps.append(f"{outside} ({port})")
                continue
            measured.append((table[port] - tile_slack, outside, f"u_mpe{copy}", table[port], tile_slack))
    if not measured:
        fail(f"class {name}: no port with both a block and a tile figure")
    measured.sort(reverse=True)
    excess, worst_port, worst_copy, block_slack, tile_slack = measured[0]
    held = constrained.get(name)
    penalty = excess + (held or 0.0)
    tile_worst = min(entry[4] for entry in measured)
    held_text = "none" if held is None else f"{held:.0f}"
    summary.append(f"{name:<11} {len(measured):>6}  {tile_worst:+10.1f}  {held_text:>11}  {penalty:9.1f}  "
                   f"{worst_port} ({worst_copy})")
    for excess, outside, copy, block_slack, tile_slack in measured[:LISTED]:
        worst_lines.append(f"{name:<11} {copy:<7} {outside:<20} {tile_slack:+9.1f}  {block_slack:+9.1f}  "
                           f"{excess + (held or 0.0):9.1f}")
    verdict.append(f"{name} {penalty:.1f}" + ("" if held is None else f"/{held:.0f}"))
    if held is not None and round(penalty, 1) > held:
        problems.append(f"{name} {penalty:.1f} ps at {worst_port} ({worst_copy}) over the constrained {held:.0f} ps")

report = [
    f"block {session_path}, beside sign-off's {block_path}",
    f"tile {tile_path}",
    f"constraints {sdc_path}",
    "",
    "block session less sign-off, ps: " + ", ".join(
        f"{count} {direction}s {low:+.1f} to {high:+.1f}" for direction, (count, low, high) in agreement.items()),
    "",
    "setup at SS in func, ps; penalty = block slack at the port + constrained penalty - flat slack at the tile port",
    f"{'class':<11} {'ports':>6}  {'tile worst':>10}  {'constrained':>11}  {'measured':>9}  worst port",
    *summary,
    "",
    f"the {LISTED} ports of each class with the largest penalty",
    f"{'class':<11} {'copy':<7} {'tile port':<20} {'tile':>9}  {'block':>9}  {'penalty':>9}",
    *worst_lines,
]
if gaps:
    report += ["", f"no block figure at {len(gaps)} tile ports: " + ", ".join(gaps)]
if untimed:
    report += ["", f"untimed at both levels, {len(untimed)} tile ports: " + ", ".join(untimed)]
report_path.parent.mkdir(parents=True, exist_ok=True)
report_path.write_text("\n".join(report) + "\n")
print("\n".join(report))

note = f", {len(gaps)} tile ports without a block figure" if gaps else ""
if problems:
    finish(f"port-penalty: FAIL, {'; '.join(problems)}{note}", False)
finish(f"port-penalty: pass, measured/constrained penalty at SS by class (ps) {', '.join(verdict)}{note}", True)
