import json
import re
import sys

# A plan of hold delay cells for the endpoints that the patch took under the hold goal: each
# endpoint's input is moved behind the nearest free HB1xp67 of a group within reach, wired in
# metal as the patch is. The plan has the form of the patch's, so the same wiring step takes it.
REACH_UM = 25.0
plan_path, spares_path, def_path, base_path, output = sys.argv[1:6]
misses = sys.argv[6:]

# Only an endpoint that the patch took lower than it was in the base layout is mended; the
# base's own figures stand as released.
base = {}
for line in open(base_path):
    mode, corner, pin, slack = line.rstrip("\n").split("\t")
    base[(mode, corner, pin)] = float(slack)
plan = json.load(open(plan_path))
taken = {spare["instance"] for spare in plan["spares"]}

free = []
with open(spares_path) as listing:
    next(listing)
    for line in listing:
        group, instance, master, function, vt, x, y, width = line.rstrip("\n").split("\t")
        if function == "HB" and instance not in taken:
            free.append((instance, int(group), float(x), float(y)))

text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {name.replace("\\", ""): (float(x) / scale, float(y) / scale)
          for name, x, y in re.findall(r"- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", components)}

endpoints = []
kept = []
for path in misses:
    for line in open(path):
        mode, corner, pin, slack = line.rstrip("\n").split("\t")
        before = base.get((mode, corner, pin))
        if before is not None and float(slack) >= before - 0.1:
            kept.append(f"{pin} {mode} {corner.upper()} {float(slack):+.1f} ps, as in the base")
            continue
        if pin not in endpoints:
            endpoints.append(pin)

spares, changed, report = [], [], []
for index, pin in enumerate(endpoints):
    instance = pin.rsplit("/", 1)[0]
    if instance not in places:
        sys.exit(f"hold_plan: no place for {instance}")
    x, y = places[instance]
    reach = sorted((abs(sx - x) + abs(sy - y), name, group) for name, group, sx, sy in free)
    if not reach or reach[0][0] > REACH_UM:
        sys.exit(f"hold_plan: FAIL, no free hold delay cell within {REACH_UM:g} um of {pin}")
    distance, name, group = reach[0]
    free = [entry for entry in free if entry[0] != name]
    net = f"eco_hold_{index}"
    spares.append({"instance": name, "function": "HB", "group": group, "pins": {"A": "net_of:" + pin, "Y": net},
                   "tap": pin, "distance_um": round(distance, 2)})
    changed.append({"endpoint": pin, "net": net, "old_net": "", "kind": "hold"})
    report.append(f"{pin}: {name} at {distance:.1f} um")

with open(output, "w") as out:
    json.dump({"change": plan["change"] + "_hold", "spares": spares, "endpoints": changed, "dead": [],
               "new_flops": []}, out, indent=1)
print("hold_plan: " + ("; ".join(report) if report else "no endpoint that the patch took under the goal")
      + ("; left as in the base: " + "; ".join(kept) if kept else ""))
