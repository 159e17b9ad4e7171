import os
import re
import shutil
import sys

views, damaged = sys.argv[1:3]
design = "fluorite_mpe"
lef_name = f"{design}.lef"
liberty_name = f"{design}_shift_ss.lib"
lost_pin = "scan_out[7]"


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


shutil.rmtree(damaged, ignore_errors=True)
os.makedirs(damaged)
for name in sorted(os.listdir(views)):
    if name.startswith(design) and name not in (lef_name, liberty_name):
        os.symlink(os.path.relpath(os.path.join(views, name), damaged), os.path.join(damaged, name))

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
