import os
import re
import shutil
import sys

# The tile's damaged views take a damaged copy of the block's views along, in block/.
tile = sys.argv[1:2] == ["--tile"]
if tile:
    views, damaged, block_views = sys.argv[2:5]
    design = "fluorite_mpe_quad"
    lost_pin = "scan_out[37]"
else:
    views, damaged = sys.argv[1:3]
    design = "fluorite_mpe"
    lost_pin = "scan_out[7]"
block = "fluorite_mpe"
lef_name = f"{design}.lef"
spares_name = f"{design}_spares.txt"
lost_spare = "spare_g1_nand0"
liberty_name = f"{design}_shift_ss.lib"
block_liberty_name = f"{block}_shift_ss.lib"
moved_pin = "adc_valid"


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


shutil.rmtree(damaged, ignore_errors=True)
os.makedirs(damaged)
link_all(views, damaged, design, (lef_name, liberty_name, spares_name))

# LEF without one pin
lef = open(os.path.join(views, lef_name)).read()
pin = re.compile(rf"^  PIN {re.escape(lost_pin)}\n.*?^  END {re.escape(lost_pin)}\n", re.M | re.S)
lef, count = pin.subn("", lef)
if count != 1:
    raise SystemExit(f"{lef_name}: {count} pins {lost_pin}")
open(os.path.join(damaged, lef_name), "w").write(lef)

# shift model without the timing groups of scan_en
liberty = open(os.path.join(views, liberty_name)).read()
start = liberty.find('pin("scan_en") {')
if start < 0:
    raise SystemExit(f"{liberty_name}: no pin scan_en")
end = group_end(liberty, start)
body = liberty[start:end]
kept, removed, position = [], 0, 0
for match in re.finditer(r"\n\s*timing\(\) \{", body):
    if match.start() < position:
        continue
    kept.append(body[position:match.start()])
    position = group_end(body, match.start())
    removed += 1
kept.append(body[position:])
if not removed:
    raise SystemExit(f"{liberty_name}: scan_en has no timing groups")
open(os.path.join(damaged, liberty_name), "w").write(liberty[:start] + "".join(kept) + liberty[end:])
print(f"{lef_name} without pin {lost_pin}, {liberty_name} without {removed} timing groups of scan_en")

# block's spare list without one spare
if not tile:
    lines = open(os.path.join(views, spares_name)).read().splitlines(keepends=True)
    kept = [line for line in lines if line.split()[:1] != [lost_spare]]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"{spares_name}: {len(lines) - len(kept)} lines of {lost_spare}")
    open(os.path.join(damaged, spares_name), "w").writelines(kept)
    print(f"{spares_name} without {lost_spare}")

# block's shift model with the first setup value of one input and the least period of core_clk
# 1 ps later
if tile:
    block_damaged = os.path.join(damaged, "block")
    os.makedirs(block_damaged)
    link_all(block_views, block_damaged, block, (block_liberty_name,))
    liberty = open(os.path.join(block_views, block_liberty_name)).read()
    start = liberty.find(f'pin("{moved_pin}") {{')
    if start < 0:
        raise SystemExit(f"{block_liberty_name}: no pin {moved_pin}")
    end = group_end(liberty, start)
    setup = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\("(-?[\d.]+)')
    found = setup.search(liberty, start, end)
    if not found:
        raise SystemExit(f"{block_liberty_name}: {moved_pin} has no setup table")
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
    print(f"{block_liberty_name} with the setup of {moved_pin} at {value + 1:g} ps, not {value:g} ps, "
          f"and the least period of core_clk at {least + 1:g} ps")
