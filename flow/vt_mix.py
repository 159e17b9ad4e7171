import re
import sys

netlist_path, verdict_path = sys.argv[1:3]
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 28.0

# Fill, decap and tap cells are left out: they carry no logic, and the 60,000 or so fill
# cells would dilute the share of the cells that switch.
physical = re.compile(r"(FILLER|DECAP|TAPCELL)")
counts = {"logic": 0, "slvt": 0, "physical": 0, "physical_slvt": 0}
for line in open(netlist_path):
    match = re.match(r"\s*(\w+_ASAP7_75t_(L|SL|R|SRAM))\s", line)
    if not match:
        continue
    kind = "physical" if physical.match(match.group(1)) else "logic"
    counts[kind] += 1
    if match.group(2) == "SL":
        counts["slvt" if kind == "logic" else "physical_slvt"] += 1

if counts["logic"] == 0:
    line = f"vt-mix: FAIL, no standard cells found in {netlist_path}"
    share = None
else:
    share = 100.0 * counts["slvt"] / counts["logic"]
    all_share = 100.0 * (counts["slvt"] + counts["physical_slvt"]) / (counts["logic"] + counts["physical"])
    verdict = "pass" if share <= limit else "FAIL"
    line = (f"vt-mix: {verdict}, SLVT {share:.1f}% of {counts['logic']} cells (limit {limit:.0f}%), "
            f"fill, decap and tap left out ({all_share:.1f}% with their {counts['physical']})")
print(line)
open(verdict_path, "w").write(line + "\n")
sys.exit(0 if share is not None and share <= limit else 1)
