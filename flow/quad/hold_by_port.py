import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("cells", type=Path, help="own cells of the final layout, as own_cells.py --cells writes them")
parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                    help="a saved stage of the same run, earliest first; a hold cell counts at the first holding it")
parser.add_argument("--slack", type=Path, help="folder of the one-corner slack tables")
parser.add_argument("--settings", type=Path, default=Path("flow/quad/settings.tcl"))
parser.add_argument("--ports", type=Path, help="per-port table, tab-separated")
parser.add_argument("--label", default="")
arguments = parser.parse_args()

CLASSES = ["adc", "ifm inputs", "ifm_ready", "packet in", "packet out", "scan_in", "scan_out", "trace_in",
           "trace_out", "scan_en", "resets"]
LAST_STAGE = "routing"


def fail(message):
    print(f"hold-by-port: FAIL, {message}")
    sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def hold_names(path):
    if not path.is_file():
        fail(f"no file {path}")
    return set(re.findall(r"^\s+- (hold\d+) ", path.read_text(), re.M))


def setting(name, default=None):
    found = re.search(rf"^set {name} (\S+)", arguments.settings.read_text(), re.M)
    if found:
        return float(found.group(1))
    if default is None:
        fail(f"no {name} in {arguments.settings}")
    return default


# stage of every hold cell
cells = read_rows(arguments.cells)
stages = [(entry.split("=", 1)[0], hold_names(Path(entry.split("=", 1)[1]))) for entry in arguments.stage]
stage_order = [name for name, _ in stages] + [LAST_STAGE]
known = {cell["port"] for cell in cells}
ports = {}
for cell in cells:
    if cell["class"] not in CLASSES:
        continue
    port = ports.setdefault(cell["port"], {"class": cell["class"], "hold": {}})
    if cell["kind"] == "hold cells":
        stage = next((name for name, names in stages if cell["cell"] in names), LAST_STAGE)
        port["hold"][stage] = port["hold"].get(stage, 0) + 1

# one-corner hold slack of every port, the worse of the two modes
margins = {"ss": setting("hold_margin"), "ff": max(setting("hold_margin"), setting("fast_hold_margin", 0))}
scan_margin = setting("shift_hold_margin")
states = ["before", "placed", "final"]
if arguments.slack:
    # A flow that repairs scan_en together with the rest has no starting point of its own for it.
    scan_state = (arguments.slack / "scan_en_shift_ss.tsv").is_file()
    for state in states + (["scan_en"] if scan_state else []):
        for corner in ("ss", "ff"):
            for mode in ("func", "shift"):
                for row in read_rows(arguments.slack / f"{state}_{mode}_{corner}.tsv"):
                    if row["port"] not in known:
                        fail(f"{state}_{mode}_{corner}.tsv: port {row['port']} has no own cell to give its class")
                    port = ports.get(row["port"])
                    if port is None or row["hold_ps"] == "INF":
                        continue
                    try:
                        value = float(row["hold_ps"])
                    except ValueError:
                        fail(f"{state}_{mode}_{corner}.tsv: slack not a number: {row}")
                    key = (state, corner)
                    port[key] = min(port.get(key, value), value)
    # scan_en is repaired on its own after its tree is buffered, so its starting point is taken there
    for corner in ("ss", "ff"):
        if ("scan_en", corner) in ports["scan_en"]:
            ports["scan_en"][("before", corner)] = ports["scan_en"][("scan_en", corner)]


def margin(port, corner):
    return scan_margin if port["class"] == "scan_en" else margins[corner]


def bound_by(port):
    short = [corner.upper() for corner in ("ss", "ff")
             if port.get(("before", corner), float("inf")) < margin(port, corner)]
    return " and ".join(short) if short else "none"


def worst(chosen, key):
    values = [port[key] for port in chosen if key in port]
    return f"{min(values):+.1f}" if values else "-"


def join(counts):
    return ", ".join(f"{count} {label}" for label, count in counts if count)


lines = [f"hold cells by port class{' in ' + arguments.label if arguments.label else ''}"]
title = ["class", "ports", "hold cells", "by stage"]
if arguments.slack:
    title += ["before SS", "before FF", "placed SS", "placed FF", "final SS", "final FF", "ports with cells bound by"]
rows = [title]
over_cells = 0
over_ports = 0
late_cells = 0
for label in CLASSES:
    chosen = [port for port in ports.values() if port["class"] == label]
    total = sum(sum(port["hold"].values()) for port in chosen)
    by_stage = join([(stage, sum(port["hold"].get(stage, 0) for port in chosen)) for stage in stage_order])
    row = [label, str(len(chosen)), str(total), by_stage or "-"]
    if arguments.slack:
        with_cells = [port for port in chosen if port["hold"]]
        binding = {}
        for port in with_cells:
            binding[bound_by(port)] = binding.get(bound_by(port), 0) + 1
        for key in [(state, corner) for state in states for corner in ("ss", "ff")]:
            row.append(worst(chosen, key))
        row.append(join(sorted(binding.items())) or "-")
        for port in with_cells:
            if bound_by(port) == "none":
                over_ports += 1
                over_cells += sum(port["hold"].values())
            placed_met = all(port.get(("placed", corner), float("-inf")) >= margin(port, corner)
                             for corner in ("ss", "ff"))
            if placed_met:
                late_cells += port["hold"].get(LAST_STAGE, 0)
    rows.append(row)

widths = [max(len(row[index]) for row in rows) for index in range(len(title))]
for row in rows:
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
total = sum(sum(port["hold"].values()) for port in ports.values())
lines.append(f"hold cells on port paths: {total}")
if arguments.slack:
    lines.append(f"margins: SS {margins['ss']:g} ps, FF {margins['ff']:g} ps, scan_en {scan_margin:g} ps")
    lines.append("cells on ports whose hold before repair met the margin at both corners: "
                 f"{over_cells} on {over_ports} ports")
    lines.append(f"cells added in routing on ports that met the margin at both corners after placement: {late_cells}")
print("\n".join(lines))

if arguments.ports:
    with open(arguments.ports, "w") as table:
        keys = [(state, corner) for state in states for corner in ("ss", "ff")]
        table.write("class\tport\t" + "\t".join(stage_order) + "\t"
                    + "\t".join(f"{state}_{corner}" for state, corner in keys) + "\tbound_by\n")
        for name, port in sorted(ports.items(), key=lambda item: (CLASSES.index(item[1]["class"]), item[0])):
            values = [f"{port[key]:.1f}" if key in port else "-" for key in keys]
            counts = [str(port["hold"].get(stage, 0)) for stage in stage_order]
            binding = bound_by(port) if arguments.slack else "-"
            table.write(f"{port['class']}\t{name}\t" + "\t".join(counts + values) + f"\t{binding}\n")
