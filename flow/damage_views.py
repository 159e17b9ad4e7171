import csv
import os
import re
import shutil
import sys

import klayout.db

# The tile's damaged views take a damaged copy of the block's views along, in block/.
tile = sys.argv[1:2] == ["--tile"]
if tile:
    views, damaged, record, level, block_views = sys.argv[2:7]
    design = "fluorite_mpe_quad"
    copy = "0"
else:
    views, damaged, record, level = sys.argv[1:5]
    design = "fluorite_mpe"
    copy = ""
block = "fluorite_mpe"
lost_pin = "scan_out[37]" if tile else "scan_out[7]"
lost_port = f"ifm{copy}_valid"
loose_port = f"adc{copy}_valid"
bare_port = f"cmd{copy}_valid"
moved_pin = "trace_in[0]"
lost_spare = "spare_g1_nand0"
moved_input = "adc_valid"
changed = {"gds": f"{design}.gds", "netlist": f"{design}.v", "flat": f"{design}_flat.v", "lef": f"{design}.lef",
           "pins": f"{design}_pins.txt", "spef": f"{design}_ss.spef", "lost_spef": f"{design}_tt.spef",
           "sdc": f"{design}.sdc", "scan_model": f"{design}_shift_ss.lib", "model": f"{design}_ss.lib",
           "fast_model": f"{design}_ff.lib", "table": f"{design}_run.csv", "spares": f"{design}_spares.txt"}


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"unbalanced group at offset {start}")


def link_all(source, target, prefix, kept_out):
    for name in sorted(os.listdir(source)):
        if name.startswith(prefix) and os.path.isfile(os.path.join(source, name)) and name not in kept_out:
            os.symlink(os.path.relpath(os.path.join(source, name), target), os.path.join(target, name))


def read(name):
    return open(os.path.join(views, name)).read()


def write(name, text):
    open(os.path.join(damaged, name), "w").write(text)


def replace_once(name, text, pattern, replacement, flags=re.M):
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"{name}: no match for {pattern}")
    return text


def without_timing(name, text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        raise SystemExit(f"{name}: no pin {pin}")
    end = group_end(text, start)
    body = text[start:end]
    kept, removed, position = [], 0, 0
    for match in re.finditer(r"\n\s*timing\(\) \{", body):
        if match.start() < position:
            continue
        kept.append(body[position:match.start()])
        position = group_end(body, match.start())
        removed += 1
    kept.append(body[position:])
    if not removed:
        raise SystemExit(f"{name}: {pin} has no timing groups")
    return text[:start] + "".join(kept) + text[end:], removed


shutil.rmtree(damaged, ignore_errors=True)
os.makedirs(damaged)
kept_out = set(changed.values())
if tile:
    kept_out.discard(changed["spares"])
else:
    kept_out.discard(changed["flat"])
link_all(views, damaged, design, kept_out)
notes = []

# GDS with its top cell renamed and a square east of the die
layout = klayout.db.Layout()
layout.read(os.path.join(views, changed["gds"]))
top = [cell for cell in layout.top_cells() if cell.child_instances() > 0]
if len(top) != 1:
    raise SystemExit(f"{changed['gds']}: {len(top)} top cells with instances")
box = top[0].dbbox()
top[0].name = f"{design}_moved"
top[0].shapes(layout.layer(20, 0)).insert(klayout.db.DBox(box.right + 1, 1, box.right + 2, 2))
layout.write(os.path.join(damaged, changed["gds"]))
notes.append(f"top cell renamed {design}_moved with a square 1 um east of the die")

# netlist without one port
text = read(changed["netlist"])
header = re.search(rf"^module {design} \((.*?)\);", text, re.M | re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if lost_port not in ports:
    raise SystemExit(f"{changed['netlist']}: no port {lost_port}")
text = text[:header.start(1)] + ",\n    ".join(port for port in ports if port != lost_port) + text[header.end(1):]
write(changed["netlist"], replace_once(changed["netlist"], text, rf"^\s*input {re.escape(lost_port)};\n", ""))
notes.append(f"netlist without port {lost_port}")

# flat netlist without its first cell
if tile:
    text = read(changed["flat"])
    write(changed["flat"], replace_once(changed["flat"], text, r"^ [A-Za-z_]\w* (\\\S+|[A-Za-z_][\w$]*) \(.*?\);\n", "",
                                        re.M | re.S))
    notes.append("flat netlist without its first cell")

# LEF without one pin, wider, and with one VDD shape moved off its strap
text = read(changed["lef"])
text = replace_once(changed["lef"], text, rf"^  PIN {re.escape(lost_pin)}\n.*?^  END {re.escape(lost_pin)}\n", "",
                    re.M | re.S)
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
text = text[:size.start(1)] + f"{float(size.group(1)) + 1:g}" + text[size.end(1):]
supply = re.search(r"^  PIN VDD\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
moved = " ".join(f"{float(value) + 3:.3f}" for value in supply.groups())
text = text[:supply.start(1)] + moved + text[supply.end(4):]
write(changed["lef"], text)
notes.append(f"LEF without pin {lost_pin}, 1 um wider, one VDD shape 3 um off")

# pin list with one pin 1 um east
lines = read(changed["pins"]).splitlines(keepends=True)
for index, line in enumerate(lines):
    fields = line.split()
    if fields[0] == moved_pin:
        lines[index] = line.replace(fields[3], f"{float(fields[3]) + 1:.3f}", 1)
        break
else:
    raise SystemExit(f"{changed['pins']}: no pin {moved_pin}")
write(changed["pins"], "".join(lines))
notes.append(f"pin list with {moved_pin} 1 um east")

# SS parasitics under another design name and without their first net, and no TT parasitics
text = read(changed["spef"])
text = replace_once(changed["spef"], text, rf'^\*DESIGN "{design}"', f'*DESIGN "{design}_old"')
net = re.search(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S)
write(changed["spef"], text[:net.start()] + text[net.end():])
notes.append(f"SS parasitics named {design}_old and without net {net.group(1)}, no TT parasitics")

# func constraints with core_clk at 900 ps and one input without its delays
text = read(changed["sdc"])
text = replace_once(changed["sdc"], text, r"^(create_clock -name core_clk -period )833\.0000", r"\g<1>900.0000")
text, count = re.subn(rf"^set_input_delay .*\[get_ports \{{{re.escape(loose_port)}\}}\]\n", "", text, flags=re.M)
if not count:
    raise SystemExit(f"{changed['sdc']}: no input delay on {loose_port}")
write(changed["sdc"], text)
notes.append(f"func constraints with core_clk at 900 ps and {loose_port} without its {count} input delays")

# models: shift SS without the arcs of scan_en, func SS without those of one input, and the
# func SS model again as the FF one
text, removed = without_timing(changed["scan_model"], read(changed["scan_model"]), "scan_en")
write(changed["scan_model"], text)
model = read(changed["model"])
text, removed_input = without_timing(changed["model"], model, bare_port)
write(changed["model"], text)
write(changed["fast_model"], replace_once(changed["fast_model"], model, rf'^library \({design}_ss\)',
                                          f"library ({design}_ff)"))
notes.append(f"shift SS model without {removed} timing groups of scan_en, func SS without {removed_input} of "
             f"{bare_port}, func FF a copy of func SS")

# run table without its commit and sign-off rows and with another DEF digest, and a sign-off
# record without the level
with open(os.path.join(views, changed["table"]), newline="") as stream:
    rows = list(csv.reader(stream))
kept = [rows[0]] + [[name, figure, "0" * 64] for name, figure, _ in rows[1:] if figure == "final_def_sha256"]
with open(os.path.join(damaged, changed["table"]), "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(kept)
with open(record, newline="") as stream:
    recorded = list(csv.reader(stream))
with open(os.path.join(damaged, "signoff.csv"), "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(row for row in recorded if row[:1] != [level])
notes.append(f"run table with a zero DEF digest alone, sign-off record without {level}")

# spare list without one spare
if not tile:
    lines = read(changed["spares"]).splitlines(keepends=True)
    kept = [line for line in lines if line.split()[:1] != [lost_spare]]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"{changed['spares']}: {len(lines) - len(kept)} lines of {lost_spare}")
    write(changed["spares"], "".join(kept))
    notes.append(f"spare list without {lost_spare}")

# block's shift model with the first setup value of one input and the least period of core_clk
# 1 ps later
if tile:
    block_liberty_name = f"{block}_shift_ss.lib"
    block_damaged = os.path.join(damaged, "block")
    os.makedirs(block_damaged)
    link_all(block_views, block_damaged, block, (block_liberty_name,))
    liberty = open(os.path.join(block_views, block_liberty_name)).read()
    start = liberty.find(f'pin("{moved_input}") {{')
    if start < 0:
        raise SystemExit(f"{block_liberty_name}: no pin {moved_input}")
    end = group_end(liberty, start)
    setup = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\("(-?[\d.]+)')
    found = setup.search(liberty, start, end)
    if not found:
        raise SystemExit(f"{block_liberty_name}: {moved_input} has no setup table")
    value = float(found.group(1))
    liberty = liberty[:found.start(1)] + f"{value + 1:g}" + liberty[found.end(1):]
    period = re.compile(r'related_pin : "core_clk";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*'
                        r'values\("([\d.]+)')
    found = period.search(liberty)
    if not found:
        raise SystemExit(f"{block_liberty_name}: core_clk has no least period")
    least = float(found.group(1))
    liberty = liberty[:found.start(1)] + f"{least + 1:g}" + liberty[found.end(1):]
    open(os.path.join(block_damaged, block_liberty_name), "w").write(liberty)
    notes.append(f"block's {block_liberty_name} with the setup of {moved_input} at {value + 1:g} ps, not {value:g} ps, "
                 f"and the least period of core_clk at {least + 1:g} ps")

print("\n".join(notes))
