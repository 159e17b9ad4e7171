import csv
import glob
import json
import os
import re
import sys

# The trial's record: the patch, the spares and their distances, the new flop's clock and chain,
# the held nets, timing at the patched pins beside the estimate, and the sign-off lines. Every
# step's result counts, and a miss anywhere ends in a FAIL line.
plan_path, layout, report_path = sys.argv[1:4]
plan = json.load(open(plan_path))
lines, misses = [], []


def read(path):
    if not os.path.exists(path):
        misses.append(f"no {os.path.relpath(path)}")
        return ""
    return open(path).read()


lines.append(f"change: {plan['change']}, {plan['title']}")
functions = ", ".join(f"{count} {name}" for name, count in sorted(plan["patch_functions"].items()))
lines.append(f"patch: {functions}, {len(plan['spares'])} spares from groups "
             f"{', '.join(str(g) for g in sorted({spare['group'] for spare in plan['spares']}))}")
for spare in plan["spares"]:
    lines.append(f"  {spare['instance']:20} {spare['function']:6} {spare['vt']}  {spare['distance_um']:5.1f} um")

connect = read(os.path.join(layout, "reports", "eco_connect.txt"))
for line in connect.splitlines():
    if line.startswith(("splice", "renamed", "nets_changed", "nets_without_wire", "dead")):
        lines.append(line)
for flop in plan["new_flops"]:
    lines.append(f"new flop clock: {flop['clock_net']}, as {', '.join(flop['clock_registers'][:2])} and the rest of its group")
hold_plan = os.path.join(layout, "reports", "eco_hold_plan.txt")
if os.path.exists(hold_plan):
    lines.append(open(hold_plan).read().strip())
held = read(os.path.join(layout, "reports", "eco_held.txt")).strip()
lines.append(held)
if not held.startswith("held nets:") or not re.search(r"\b0 changed outside the list, .*\(0 not listed\), 0 special", held):
    misses.append("nets outside the change moved")

# timing at the patched pins, every mode and corner, beside the estimate
rows = []
for path in sorted(glob.glob(os.path.join(layout, "links_*.tsv"))):
    rows += list(csv.reader(open(path), delimiter="\t"))
if len(rows) == 0:
    misses.append("no timing at the patched pins")
lines.append("timing at the patched pins (ps): mode corner pin setup hold")
for mode, corner, pin, setup, hold in rows:
    setup_ps, hold_ps = float(setup), float(hold)
    lines.append(f"  {mode:5} {corner:2} {pin:42} {setup_ps:+9.1f} {hold_ps:+9.1f}")
    if hold_ps < 0 or (mode == "func" and corner == "ss" and setup_ps < 0):
        misses.append(f"{pin} in {mode} at {corner.upper()}")
for path in plan["paths"]:
    lines.append(f"estimate {path['endpoint']}: {path['base_slack_ps']:+.1f} before, {path['added_delay_ps']:+.1f} added, "
                 f"{path['estimated_slack_ps']:+.1f} estimated")

# the change's bench and the scan shift on the patched netlist
for step, verdict in (("bench", None), ("scan_shift", os.path.join(layout, "scan_shift.txt"))):
    status = read(os.path.join(layout, "status", step)).strip()
    text = read(verdict).strip() if verdict else ""
    lines.append(f"{step}: exit {status or 'missing'}{', ' + text if text else ''}")
    if status != "0":
        misses.append(step)

# sign-off of the trial
report = json.loads(read(report_path) or "{}")
for name, check in sorted(report.get("checks", {}).items()):
    failed = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
    lines.append(f"signoff {name}: {check['status']}" + "".join(f"; {item['name']}: {item['text']}" for item in failed[:2]))
    if check["status"] not in ("pass", "n/a"):
        misses.append(f"signoff {name} ({check['status']})")
figures = report.get("figures", {})
for key in ("setup_slack_func_SS_ns", "hold_slack_func_SS_ns", "hold_slack_func_FF_ns", "setup_slack_shift_SS_ns",
            "hold_slack_shift_SS_ns", "hold_slack_shift_FF_ns"):
    if key in figures:
        lines.append(f"signoff {key[:-3]}_ps {figures[key] * 1000:+.1f}")
if not report:
    misses.append("no sign-off report")

print("\n".join(lines))
if misses:
    print(f"eco-trial: FAIL, misses: {'; '.join(misses)}")
    sys.exit(1)
print("eco-trial: pass, the metal-only layout of the change passes its frozen check, equivalence, DRC, LVS and timing")
