import csv
import glob
import json
import os
import re
import sys

# The record of an ECO's patched layout, as text on stdout and as json: the spares taken and
# their groups, each new flop's clock and chain, the changed nets with their layers, the patch
# nets' transitions estimated and measured, setup and hold at every patched pin beside the
# estimate, and the hold mended. Every part must be there and within its goal.
#
# An optional sixth argument names a folder with the same timing tables written from the
# parasitics of the patched layout's sign-off run, and the base's setup from the base's run.
# The goals are then judged on those, and the router's readings are shown beside them: the
# router's extraction reads about 10% more capacitance than sign-off's.
#
# The setup guard band is the plan's, and the hold goals are those that the base layout's
# sign-off gave, from ROOT/hold_goals.tsv.
plan_path, layout, root, output, verdict = sys.argv[1:6]
timed = sys.argv[6] if len(sys.argv) > 6 else None
if timed is not None and not os.path.isdir(timed):
    print(f"eco-record: no folder {timed} of timing with sign-off's parasitics")
    sys.exit(1)
judged = timed or layout
plan = json.load(open(plan_path))
SETUP_GUARD_PS = float(plan["limits"]["guard_ps"])
goals_path = os.path.join(root, "hold_goals.tsv")
HOLD_GOAL_PS = {}
if os.path.exists(goals_path):
    for row in csv.reader(open(goals_path), delimiter="\t"):
        HOLD_GOAL_PS[(row[0], row[1])] = float(row[2])
if sorted(HOLD_GOAL_PS) != [(mode, corner) for mode in ("func", "shift") for corner in ("ff", "ss")]:
    line = f"eco-record: FAIL, {goals_path} does not give a hold goal for each mode at SS and FF"
    print(line)
    open(verdict, "w").write(line + "\n")
    sys.exit(1)
hold_plan_path = os.path.join(root, "hold", "plan.json")
lines, misses = [], []


def read(path):
    if not os.path.exists(path):
        misses.append(f"no {os.path.relpath(path)}")
        return ""
    return open(path).read()


def rows(pattern, width, folder=None):
    found = []
    for path in sorted(glob.glob(os.path.join(folder or layout, pattern))):
        for row in csv.reader(open(path), delimiter="\t"):
            if len(row) != width:
                misses.append(f"unparsed line in {os.path.relpath(path)}: {' '.join(row)}")
                continue
            found.append(row)
    return found


record = {"change": plan["change"], "title": plan["title"],
          "judged_with": "sign-off parasitics" if timed else "router extraction"}
lines.append(f"change: {plan['change']}, {plan['title']}")

# spares
groups = sorted({spare["group"] for spare in plan["spares"]})
record["spares"] = [{key: spare[key] for key in ("instance", "master", "function", "group", "patch_cell", "distance_um")}
                    for spare in plan["spares"]]
hold = json.load(open(hold_plan_path)) if os.path.exists(hold_plan_path) else {"spares": []}
hold_text = read(os.path.join(layout, "reports", "eco_hold_plan.txt")).strip()
record["hold_cells"] = [{key: spare[key] for key in ("instance", "group", "tap", "distance_um")} for spare in hold["spares"]]
lines.append(f"spares: {len(plan['spares'])} from groups {', '.join(str(group) for group in groups)}, "
             f"{len(hold['spares'])} hold cells")
for spare in plan["spares"]:
    lines.append(f"  {spare['instance']:18} {spare['master']:22} group {spare['group']:2}  "
                 f"{spare['patch_cell'] or 'tie':12} {spare['distance_um']:5.1f} um")
for split in plan.get("splits", []):
    lines.append(f"  split of {split['net']} by {', '.join(split['cells'])}")
lines.append(hold_text)
record["hold_plan"] = hold_text

# new flops, their clock and chain
connect = read(os.path.join(layout, "reports", "eco_connect.txt"))
splices = {}
for line in connect.splitlines():
    match = re.match(r"splice chain (\d+): (\S+) -> (\S+) -> (\S+)", line)
    if match:
        splices[match.group(3)] = {"chain": int(match.group(1)), "after": match.group(2), "before": match.group(4)}
record["new_flops"] = []
for flop in plan["new_flops"]:
    splice = splices.get(flop["spare"])
    if splice is None:
        misses.append(f"{flop['register']} is not spliced")
        continue
    record["new_flops"].append({"register": flop["register"], "spare": flop["spare"], "clock_net": flop["clock_net"],
                                "clock_kind": flop["clock_kind"], "clock_registers": flop["clock_registers"],
                                "group": flop["group"], "clock_port": flop["clock"]["port"], "chain": splice})
    beside = (f"as {', '.join(flop['clock_registers'])}" if flop["clock_kind"] == "group"
              else "a leaf of the same branch as its group")
    lines.append(f"new flop {flop['register']} in {flop['spare']}: clock {flop['clock_net']} from {flop['clock']['port']}, "
                 f"{beside}; chain {splice['chain']} after {splice['after']}, before {splice['before']}")
for clock in plan.get("clock_taps", []):
    lines.append(f"clock tap {clock['net']}: {clock['added_load_ff']:.2f} fF, {clock['clock_delay_ps']:+.1f} ps later, "
                 f"worst launch {clock['worst_launch']} {clock['clock_side_slack_ps']:+.1f} ps estimated")
record["clock_taps"] = plan.get("clock_taps", [])

# changed nets and their layers
held = read(os.path.join(layout, "reports", "eco_held.txt")).strip()
lines.append(held.splitlines()[0] if held else "held nets: missing")
if not re.search(r"\b0 changed outside the list, .*\(0 not listed\), 0 special", held):
    misses.append("nets outside the change moved")
layers = json.loads(read(os.path.join(layout, "reports", "eco_layers.json")) or "{}")
record["layers"] = layers.get("layers", {})
record["nets"] = layers.get("nets", {})
record["route_attempts"] = layers.get("route_attempts", [])
lines.append("route attempts: " + "; ".join(record["route_attempts"]))
for layer, entry in record["layers"].items():
    lines.append(f"layer {layer}: {len(entry['added'])} nets new, {len(entry['removed'])} taken off; {entry['reason']}")
    if not entry["reason"]:
        misses.append(f"no reason for layer {layer}")
for name, entry in sorted(record["nets"].items()):
    lines.append(f"  net {name}: {' '.join(entry['added']) or '-'}"
                 + (f", taken off {' '.join(entry['removed'])}" if entry["removed"] else ""))
if not record["layers"]:
    misses.append("no layers of the changed nets")

# transitions of the patch nets, estimated at SS and measured in every mode and corner
def net_table(folder):
    table = {}
    for mode, corner, net, slew, pin, load in rows("nets_*.tsv", 6, folder):
        table.setdefault(net, {})[f"{mode}_{corner}"] = {"slew_ps": round(float(slew), 1), "pin": pin,
                                                         "load_ff": round(float(load), 2)}
    return table


measured = net_table(judged)
router_nets = net_table(layout) if timed else {}
record["patch_nets"] = []
lines.append("patch nets: estimate at SS, then measured slew (ps) and load (fF) in func SS"
             + (" with sign-off's parasitics, and the router's slew" if timed else ""))
for entry in plan["patch_nets"]:
    found = measured.get(entry["net"], {})
    limit = entry["max_transition_ps"]
    record["patch_nets"].append(dict(entry, measured=found))
    worst = max((figure["slew_ps"] for figure in found.values()), default=None)
    ss = found.get("func_ss")
    lines.append(f"  {entry['net']:28} {entry['transition_ps']:6.1f} ps {entry['load_ff']:6.2f} fF est, "
                 + (f"{ss['slew_ps']:6.1f} ps {ss['load_ff']:6.2f} fF" if ss else "not measured")
                 + (f", router {router_nets[entry['net']]['func_ss']['slew_ps']:6.1f} ps"
                    if timed and "func_ss" in router_nets.get(entry["net"], {}) else "")
                 + f" (limits {limit:g} ps, {entry['max_capacitance_ff']:g} fF)")
    if worst is None:
        misses.append(f"no measured slew on {entry['net']}")
    elif worst > limit:
        misses.append(f"{entry['net']} at {worst:.1f} ps over {limit:g}")

# setup and hold at every patched pin, beside the estimate
estimates = {}
renamed = {flop["spare"]: flop["register"] for flop in plan["new_flops"]}
for path in plan["paths"]:
    instance, pin = path["endpoint"].rsplit("/", 1)
    estimates[f"{renamed.get(instance, instance)}/{pin}"] = path["estimated_slack_ps"]
def pin_table(folder):
    table = {}
    for mode, corner, pin, setup, hold_slack in rows("links_*.tsv", 5, folder):
        table.setdefault(pin, {})[f"{mode}_{corner}"] = {"setup_ps": round(float(setup), 1),
                                                         "hold_ps": round(float(hold_slack), 1)}
    return table


timing = pin_table(judged)
router_timing = pin_table(layout) if timed else {}
record["pins"] = [{"pin": pin, "estimated_setup_ss_ps": estimates.get(pin), "timing": figures}
                  | ({"router_timing": router_timing.get(pin, {})} if timed else {})
                  for pin, figures in sorted(timing.items())]
if not timing:
    misses.append("no timing at the patched pins")
lines.append("timing at the patched pins (ps): setup and hold, func SS, func FF, shift SS, shift FF, estimate"
             + (", with sign-off's parasitics, and func SS setup with the router's" if timed else ""))
for pin, figures in sorted(timing.items()):
    cells = []
    for key in ("func_ss", "func_ff", "shift_ss", "shift_ff"):
        if key not in figures:
            misses.append(f"no {key} timing at {pin}")
            cells.append("      -")
            continue
        setup, hold_slack = figures[key]["setup_ps"], figures[key]["hold_ps"]
        cells.append(f"{setup:+8.1f} {hold_slack:+6.1f}")
        mode, corner = key.split("_")
        if corner == "ss" and setup < SETUP_GUARD_PS:
            misses.append(f"setup at {pin} in {key} {setup:+.1f} ps")
        if hold_slack < HOLD_GOAL_PS[(mode, corner)]:
            misses.append(f"hold at {pin} in {key} {hold_slack:+.1f} ps")
    estimate = estimates.get(pin)
    router = router_timing.get(pin, {}).get("func_ss")
    lines.append(f"  {pin:44} " + "  ".join(cells) + (f"  est {estimate:+.1f}" if estimate is not None else "")
                 + (f"  router {router['setup_ps']:+.1f}" if router else ""))

# every endpoint under the setup guard band at SS, on the patched layout and on the base by the
# same timer: one that the patch took lower is a miss wherever it lies
base_setup = {}
base_folder = timed or root
for mode, corner, pin, slack in rows("base_setup_*_ss.tsv", 4, base_folder):
    base_setup[(mode, pin)] = float(slack)
if not glob.glob(os.path.join(base_folder, "base_setup_*_ss.tsv")):
    misses.append("no base setup report")
under = rows("setup_*_ss.tsv", 4, judged)
if not glob.glob(os.path.join(judged, "setup_*_ss.tsv")):
    misses.append("no setup report of the patched layout")
record["setup_under_guard"] = []
for mode, corner, pin, slack in under:
    before = base_setup.get((mode, pin))
    entry = {"mode": mode, "pin": pin, "slack_ps": float(slack), "base_ps": before}
    record["setup_under_guard"].append(entry)
    taken = before is None or float(slack) < before - 0.1
    lines.append(f"setup under {SETUP_GUARD_PS:g} ps: {mode} SS {pin} {float(slack):+.1f} ps, "
                 + (f"{before:+.1f} ps in the base" if before is not None else f"at least {SETUP_GUARD_PS:g} ps in the base")
                 + (", taken under by the patch" if taken else ""))
    if taken:
        misses.append(f"setup at {pin} in {mode} SS {float(slack):+.1f} ps")
if not under:
    lines.append(f"setup: no endpoint under {SETUP_GUARD_PS:g} ps at SS in either mode")

# scan shift
status = read(os.path.join(layout, "status", "scan_shift")).strip()
shift = read(os.path.join(layout, "scan_shift.txt")).strip()
record["scan_shift"] = {"exit": status, "verdict": shift}
lines.append(f"scan shift: exit {status or 'missing'}, {shift}")
if status != "0":
    misses.append("scan shift")

record["misses"] = misses
json.dump(record, open(output, "w"), indent=1)
if misses:
    line = f"eco-record: FAIL, {len(misses)} misses: {'; '.join(misses[:6])}"
else:
    line = (f"eco-record: pass, {plan['change']} patched with {len(plan['spares'])} spares and {len(hold['spares'])} "
            f"hold cells, layers {', '.join(record['layers'])}, every patched pin and patch net within the goals")
print("\n".join(lines + [line]))
open(verdict, "w").write(line + "\n")
sys.exit(1 if misses else 0)
