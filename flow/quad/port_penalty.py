import re
import sys
from pathlib import Path

block_path, tile_path, paths_path, report_path, verdict_path = map(Path, sys.argv[1:6])

COPIES = range(4)
CHAINS_PER_COPY = 16
PS_PER_NS = 1000.0

# block ports of each class, and the tile figures that hold the same ports
CLASSES = {
    "adc_in": (r"adc_valid|adc_data\[\d+\]", "input", [(copy, f"adc{copy}_in") for copy in COPIES]),
    "ifm_in": (r"ifm_valid|ifm_position\[\d+\]|ifm_increment\[\d+\]", "input",
               [(copy, f"ifm{copy}_in") for copy in COPIES]),
    "ifm_ready": (r"ifm_ready", "output", [(copy, f"ifm{copy}_ready") for copy in COPIES]),
    "trace_in": (r"trace_in\[\d+\]", "input", [(0, "trace_in")]),
    "trace_out": (r"trace_out\[\d+\]", "output", [(3, "trace_out")]),
    "scan_in": (r"scan_in\[\d+\]", "input", [(copy, f"scan{copy}_in") for copy in COPIES]),
    "scan_out": (r"scan_out\[\d+\]", "output", [(copy, f"scan{copy}_out") for copy in COPIES]),
    "packet_in": (r"cmd_valid|cmd_data\[\d+\]|res_ready", "input", [(copy, f"packet{copy}_in") for copy in COPIES]),
    "packet_out": (r"cmd_ready|res_valid|res_data\[\d+\]", "output",
                   [(copy, f"packet{copy}_out") for copy in COPIES]),
}
TILE_KINDS = {"session", "netlist", "tile_spef", "annotation", "unannotated_net", "reference", "figure"}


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


def block_port(tile_port, copy):
    found = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", tile_port)
    if found:
        bit = int(found.group(2))
        if bit // CHAINS_PER_COPY != copy:
            return None
        return f"{found.group(1)}[{bit % CHAINS_PER_COPY}]"
    if tile_port.startswith(("trace_in", "trace_out")):
        return tile_port
    found = re.fullmatch(r"(adc|ifm|cmd|res)(\d)_(.+)", tile_port)
    if not found or int(found.group(2)) != copy:
        return None
    return f"{found.group(1)}_{found.group(3)}"


# block: the worst setup slack at each port, in ps
block_inputs, block_outputs = {}, {}
lines = read_lines(block_path)
if not lines or lines[-1].split("\t")[0] != "end":
    fail(f"{block_path}: no end line, the table is incomplete")
for line in lines:
    fields = line.split("\t")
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

# tile: one figure for each class and copy, in ps
figures = {}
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
    elif fields[0] == "figure":
        if len(fields) != 6:
            fail(f"{tile_path}: line not understood: {line}")
        setup = None if fields[2] == "none" else number(fields[2], tile_path, line)
        figures[fields[1]] = (setup, fields[4])
if session != ["flat", "func", "ss"]:
    fail(f"{tile_path}: session {session}, not flat func ss")

# tile: start, end and slack of every setup path in the path report, which names the
# input port that each input figure starts from
tile_paths = []
start = end = kind = None
for line in read_lines(paths_path):
    if line.startswith("Startpoint: "):
        start, end, kind = line.split()[1], None, None
    elif line.startswith("Endpoint: "):
        end = line.split()[1]
    elif line.startswith("Path Type: "):
        kind = line.split()[2]
    elif re.fullmatch(r"\s*-?[\d.]+\s+slack \((MET|VIOLATED)\)", line):
        if start is None or end is None or kind is None:
            fail(f"{paths_path}: a slack line without its path's start, end and type")
        if kind == "max":
            tile_paths.append((start, end, float(line.split()[0])))
        start = end = kind = None


def tile_port(kind, setup, endpoint):
    if kind == "output":
        return endpoint
    register = endpoint.rsplit("/", 1)[0]
    starts = {start for start, end, slack in tile_paths if end == register and f"{slack:.1f}" == f"{setup:.1f}"}
    return starts.pop() if len(starts) == 1 else None


summary, detail, verdict, gaps = [], [], [], []
for name, (pattern, kind, tile_figures) in CLASSES.items():
    ports = block_outputs if kind == "output" else block_inputs
    block_slacks = [slack for port, slack in ports.items() if re.fullmatch(pattern, port)]
    if not block_slacks:
        fail(f"class {name} has no block figure in {block_path}")
    block_worst = min(block_slacks)

    tile_worst = None
    port_penalty = None
    for copy, figure in tile_figures:
        if figure not in figures or figures[figure][0] is None:
            fail(f"class {name} has no tile figure {figure} of copy {copy} in {tile_path}")
        setup, endpoint = figures[figure]
        tile_worst = setup if tile_worst is None else min(tile_worst, setup)
        port = tile_port(kind, setup, endpoint)
        if port is None:
            fail(f"class {name}: the path report {paths_path} holds no single path for figure {figure}")
        mapped = block_port(port, copy)
        if mapped is None or not re.fullmatch(pattern, mapped):
            fail(f"class {name}: tile port {port} of copy {copy} matches no block port of the class")
        block_there = ports.get(mapped)
        if block_there is None:
            gaps.append(f"{port} ({mapped})")
            detail.append(f"{name:<11} u_mpe{copy}  {port:<20} {setup:+9.1f}  {'none':>9}  {'none':>9}")
            continue
        difference = block_there - setup
        port_penalty = difference if port_penalty is None else max(port_penalty, difference)
        detail.append(f"{name:<11} u_mpe{copy}  {port:<20} {setup:+9.1f}  {block_there:+9.1f}  {difference:9.1f}")

    penalty = block_worst - tile_worst
    at_ports = "none" if port_penalty is None else f"{port_penalty:.1f}"
    summary.append(f"{name:<11} {block_worst:+11.1f}  {tile_worst:+10.1f}  {penalty:9.1f}  {at_ports:>14}")
    verdict.append(f"{name} {penalty:.1f}")

report = [
    f"block {block_path}",
    f"tile {tile_path}",
    "",
    "setup at SS in func, ps",
    f"{'class':<11} {'block worst':>11}  {'tile worst':>10}  {'penalty':>9}  {'at tile ports':>14}",
    *summary,
    "",
    "worst path of each copy in the tile, and the block's slack at the same port",
    f"{'class':<11} {'copy':<6} {'tile port':<20} {'tile':>9}  {'block':>9}  {'penalty':>9}",
    *detail,
]
if gaps:
    report += ["", "no block figure at: " + ", ".join(gaps)]
report_path.parent.mkdir(parents=True, exist_ok=True)
report_path.write_text("\n".join(report) + "\n")
print("\n".join(report))

note = f", {len(gaps)} tile ports without a block figure" if gaps else ""
finish(f"port-penalty: pass, penalty at SS by class (ps) {', '.join(verdict)}{note}", True)
