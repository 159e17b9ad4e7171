import argparse
import glob
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_path", type=Path)
parser.add_argument("--beside", type=Path, action="append", default=[],
                    help="another tile DEF whose cells are given in a column beside")
parser.add_argument("--label", action="append", default=[], help="column titles, the judged DEF first")
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--cells", type=Path, help="every own cell with its kind and port, tab-separated")
parser.add_argument("--verdict", type=Path, required=True)
arguments = parser.parse_args()

NAME = "quad-own-cells"
BLOCK = "fluorite_mpe"

# kinds by the names that the flow's commands give their cells
KINDS = [
    ("port buffers", r"(input|output)\d+", ("BUF",), "PLACED"),
    ("clock tree buffers", r"(core|fab)_clk_(root|branch|leaf)\d+_buffer", ("BUF",), "FIXED"),
    ("hold cells", r"hold\d+", ("BUF", "HB"), "PLACED"),
    ("other repair buffers", r"(load_slew|wire|rebuffer|split|max_cap|max_length)\d+", ("BUF", "INV"), "PLACED"),
    ("taps", r"TAP_TAPCELL_row(_\d+)+", ("TAPCELL",), "FIXED"),
    ("fillers and decaps", r"FILLER(_\d+)+", ("FILLER", "DECAP"), "PLACED"),
]
APART = {"taps", "fillers and decaps"}

# The flow's design repair buffers every long or heavily loaded tree alike, so its buffers are
# told apart by the port whose tree they sit in.
TREE_KINDS = {"resets": "reset tree buffers", "scan_en": "scan enable tree buffers"}

PORT_CLASSES = [
    ("adc", r"adc\d_(valid|data\[\d+\])"),
    ("ifm inputs", r"ifm\d_(valid|position\[\d+\]|increment\[\d+\])"),
    ("ifm_ready", r"ifm\d_ready"),
    ("packet in", r"cmd\d_(valid|data\[\d+\])|res\d_ready"),
    ("packet out", r"cmd\d_ready|res\d_(valid|data\[\d+\])"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("trace_in", r"trace_in\[\d+\]"),
    ("trace_out", r"trace_out\[\d+\]"),
    ("scan_en", r"scan_en"),
    ("resets", r"(core|fab)_rst_n"),
    ("clocks", r"(core|fab)_clk"),
]
BETWEEN = "between copies"
UNUSED = "no port"


def finish(line, passed):
    print(line)
    arguments.verdict.parent.mkdir(parents=True, exist_ok=True)
    arguments.verdict.write_text(line + "\n")
    sys.exit(0 if passed else 1)


def fail(message):
    finish(f"{NAME}: FAIL, {message}", False)


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def read_sizes():
    lef_dir = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lef"
    names = sorted(glob.glob(str(lef_dir / "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not names:
        fail(f"no cell LEF in {lef_dir}")
    sizes = {}
    for name in names:
        macro = None
        for line in open(name):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def section(text, keyword, path):
    found = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}", text, re.M | re.S)
    if not found:
        fail(f"{path}: no {keyword} section")
    return found.group(1)


def port_class(port):
    for label, pattern in PORT_CLASSES:
        if re.fullmatch(pattern, port):
            return label
    return None


def read_layout(path):
    text = read_text(path)

    # instances
    instances = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component: {statement.strip()[:80]}")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        instances[words[1].replace("\\", "")] = (words[2], status)

    # nets, without their wires
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        head = statement.split(" + ")[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: unparsed net: {statement.strip()[:80]}")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[words[1].replace("\\", "")] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in pins]
    return instances, nets


def sort_layout(path, sizes):
    instances, nets = read_layout(path)

    # kinds by name, master and placement
    kinds = {}
    unsorted = []
    for name, (master, status) in instances.items():
        if master == BLOCK:
            continue
        for kind, pattern, families, placement in KINDS:
            if re.fullmatch(pattern, name):
                if master not in sizes or not master.startswith(families) or status != placement:
                    unsorted.append(f"{name} ({master}, {status})")
                else:
                    kinds[name] = kind
                break
        else:
            unsorted.append(f"{name} ({master}, {status})")
    if unsorted:
        fail(f"{path}: instances of no known kind: {len(unsorted)}, such as {', '.join(unsorted[:3])}")

    # Every cell of the tile that is not a tap or filler is a buffer, so the nets that its pins
    # join form one tree with the port or copy pin that drives it.
    parent = {net: net for net in nets}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    pins_of = {}
    for net, pins in nets.items():
        for owner, _ in pins:
            if owner in kinds:
                pins_of.setdefault(owner, []).append(net)
    for name, joined in pins_of.items():
        for net in joined[1:]:
            parent[root(net)] = root(joined[0])

    tree_ports = {}
    tree_copies = {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                tree_ports.setdefault(root(net), []).append(pin)
            elif instances.get(owner, ("", ""))[0] == BLOCK:
                tree_copies.setdefault(root(net), set()).add(owner)

    classes = {}
    port_of = {}
    for tree, ports in tree_ports.items():
        if len(ports) > 1:
            fail(f"{path}: ports {', '.join(ports[:3])} share one tree")
        label = port_class(ports[0])
        if label is None:
            fail(f"{path}: port {ports[0]} of no known class")
        classes[tree] = label
        port_of[tree] = ports[0]
    for tree, copies in tree_copies.items():
        if tree not in classes and len(copies) == 2:
            classes[tree] = BETWEEN

    cells = {}
    for name, kind in kinds.items():
        if kind in APART:
            cells[name] = (kind, None, None)
            continue
        joined = pins_of.get(name)
        if not joined:
            fail(f"{path}: {name} ({instances[name][0]}) is connected to nothing")
        tree = root(joined[0])
        label = classes.get(tree, UNUSED)
        if kind == "other repair buffers" and label in TREE_KINDS:
            kind = TREE_KINDS[label]
        cells[name] = (kind, label, port_of.get(tree))
    return cells, instances


sizes = read_sizes()

paths = [arguments.def_path] + arguments.beside
labels = arguments.label + [path.parent.name for path in paths[len(arguments.label):]]
layouts = [sort_layout(path, sizes) for path in paths]

kind_order = [kind for kind, *_ in KINDS if kind not in APART]
kind_order[3:3] = [TREE_KINDS["resets"], TREE_KINDS["scan_en"]]
class_order = [label for label, _ in PORT_CLASSES] + [BETWEEN, UNUSED]


def tally(cells, instances, kind):
    chosen = [name for name, (cell_kind, *_) in cells.items() if cell_kind == kind]
    return len(chosen), sum(sizes[instances[name][0]] for name in chosen)


lines = []
width = max(len(kind) for kind in kind_order + list(APART)) + 2
header = "kind".ljust(width) + "".join(f"{label:>22}" for label in labels)
lines += ["cells and area by kind, um2", header]
totals = []
for kind in kind_order + ["own cells"] + sorted(APART):
    row = kind.ljust(width)
    for cells, instances in layouts:
        if kind == "own cells":
            count = sum(tally(cells, instances, each)[0] for each in kind_order)
            area = sum(tally(cells, instances, each)[1] for each in kind_order)
            totals.append((count, area))
        else:
            count, area = tally(cells, instances, kind)
        row += f"{count:>12,} {area:>9.1f}"
    lines.append(row)

lines += ["", "own cells by port class"]
for index, (cells, _) in enumerate(layouts):
    lines += ["", labels[index], "class".ljust(16) + "".join(f"{kind:>{len(kind) + 2}}" for kind in kind_order)]
    for label in class_order:
        counts = [sum(1 for cell_kind, cell_class, _ in cells.values() if cell_kind == kind and cell_class == label)
                  for kind in kind_order]
        if any(counts):
            cells_text = "".join(f"{count:>{len(kind) + 2},}" for kind, count in zip(kind_order, counts))
            lines.append(label.ljust(16) + cells_text)

arguments.report.parent.mkdir(parents=True, exist_ok=True)
arguments.report.write_text("\n".join(lines) + "\n")

if arguments.cells:
    cells, instances = layouts[0]
    with open(arguments.cells, "w") as table:
        table.write("cell\tmaster\tkind\tclass\tport\n")
        for name, (kind, label, port) in sorted(cells.items()):
            if kind not in APART:
                table.write(f"{name}\t{instances[name][0]}\t{kind}\t{label}\t{port or '-'}\n")

count, area = totals[0]
cells, instances = layouts[0]
apart = ", ".join(f"{tally(cells, instances, kind)[0]:,} {kind}" for kind in sorted(APART))
summary = f"{count:,} own cells of {area:.1f} um2 in {arguments.def_path}, {apart} apart"
finish(f"{NAME}: pass, {summary}", True)
