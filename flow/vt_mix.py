import re
import sys

from netlist import Netlist

netlist_path, verdict_path = sys.argv[1:3]
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 28.0
flavors = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
sram_master = "fakeram_256x64"


def finish(line, passed):
    print(line)
    open(verdict_path, "w").write(line + "\n")
    sys.exit(0 if passed else 1)


# Fill, decap and tap cells are left out: they carry no logic, and the 60,000 or so fill
# cells would dilute the share of the cells that switch.
physical_cell = re.compile(r"(FILLER|DECAP|TAPCELL)")
spare_cell = re.compile(r"spare_g\d+_")
logic = dict.fromkeys(flavors.values(), 0)
physical = dict.fromkeys(flavors.values(), 0)
spares = dict.fromkeys(flavors.values(), 0)
unknown = []
for instance, (cell, _) in Netlist(netlist_path).instances.items():
    if cell == sram_master:
        continue
    match = re.fullmatch(r"\w+_ASAP7_75t_(\w+)", cell)
    if not match or match.group(1) not in flavors:
        unknown.append((cell, instance))
        continue
    counts = physical if physical_cell.match(cell) else logic
    counts[flavors[match.group(1)]] += 1
    if spare_cell.match(instance):
        spares[flavors[match.group(1)]] += 1

# A cell of any other flavour has no library in the timing sessions, so it fails here.
if unknown:
    cell, instance = unknown[0]
    finish(f"vt-mix: FAIL, {cell} ({instance}) and {len(unknown) - 1} more cells of no known flavour "
           f"in {netlist_path}", False)
total = sum(logic.values())
if total == 0:
    finish(f"vt-mix: FAIL, no standard cells found in {netlist_path}", False)

share = {flavor: 100.0 * count / total for flavor, count in logic.items()}
all_share = 100.0 * (logic["SLVT"] + physical["SLVT"]) / (total + sum(physical.values()))
passed = share["SLVT"] <= limit
spare_count = sum(spares.values())
spare_flavors = ", ".join(f"{flavor} {count}" for flavor, count in spares.items() if count)
spare_share = f"{spare_count} of them spares ({spare_flavors})" if spare_count else "no spares among them"
finish(f"vt-mix: {'pass' if passed else 'FAIL'}, SLVT {share['SLVT']:.1f}% ({logic['SLVT']}) of {total} cells "
       f"(limit {limit:.0f}%), LVT {share['LVT']:.1f}% ({logic['LVT']}), RVT {share['RVT']:.1f}% ({logic['RVT']}), "
       f"{spare_share}, "
       f"fill, decap and tap left out (SLVT {all_share:.1f}% with their {sum(physical.values())})", passed)
