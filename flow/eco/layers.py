import json
import re
import sys

# The metal and via layers whose masks the ECO changes: every shape of a changed net that is in
# one layout and not in the other, from the routed nets of both DEFs. A via also changes the two
# metal layers of its pads. Each layer used is given the reason for it.
start, final, listed, attempts, output, verdict = sys.argv[1:7]


def finish(line):
    print(line)
    open(verdict, "w").write(line + "\n")
    sys.exit(0 if ": pass" in line else 1)


nets = [line.strip() for line in open(listed) if line.strip()]
ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def routed(path, wanted):
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    shapes = {}
    for entry in body.split(";\n"):
        entry = entry.strip()
        if "\n- " in entry and not entry.startswith("- "):
            entry = entry[entry.find("\n- ") + 1:].strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1].replace("\\", "")
        if name not in wanted:
            continue
        found = set()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\n\s*NEW", entry)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer, x, y, index = words[0], None, None, 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    px, py = words[index + 1], words[index + 2]
                    px = x if px == "*" else px
                    py = y if py == "*" else py
                    if x is not None:
                        found.add((layer, "wire", x, y, px, py))
                    x, y = px, py
                    index = words.index(")", index) + 1
                elif word in ("RECT", "MASK", "VIRTUAL"):
                    index += 1
                elif re.match(r"VIA(\d)(\d)", word):
                    low, high = re.match(r"VIA(\d)(\d)", word).groups()
                    for layer_name in (f"M{low}", f"V{low}", f"M{high}"):
                        found.add((layer_name, "via", word, x, y))
                    layer = f"M{high}" if layer == f"M{low}" else f"M{low}"
                    index += 1
                else:
                    index += 1
        shapes[name] = found
    return shapes


before = routed(start, set(nets))
after = routed(final, set(nets))
by_net, layers = {}, {}
for name in nets:
    old, new = before.get(name, set()), after.get(name, set())
    added = sorted({shape[0] for shape in new - old}, key=ORDER.index)
    removed = sorted({shape[0] for shape in old - new}, key=ORDER.index)
    by_net[name] = {"added": added, "removed": removed, "new": name not in before}
    for layer in added:
        layers.setdefault(layer, {"added": [], "removed": []})["added"].append(name)
    for layer in removed:
        layers.setdefault(layer, {"added": [], "removed": []})["removed"].append(name)

tried = [line.strip() for line in open(attempts) if line.strip()]
routed = [re.match(r"M1-(M\d)", line).group(1) for line in tried if line.endswith("no violations")]
if not routed:
    finish(f"eco-layers: FAIL, {attempts} holds no clean route")
top = max(routed, key=ORDER.index)
failed = [line for line in tried if not line.endswith("no violations")]
reasons = {"M1": "the cells' pins are on M1, so every new connection lands there",
           "V1": "the cut from the pins on M1 up to the first routing layer",
           "M2": "the lowest horizontal routing layer, where the pins are reached",
           "V2": "the cut between the horizontal M2 and the vertical M3",
           "M3": "the first vertical routing layer, the fewest layers that the router is given"}
for layer, nets_of in layers.items():
    if layer in reasons:
        layers[layer]["reason"] = reasons[layer]
    elif nets_of["added"] and failed and ORDER.index(layer) <= ORDER.index(top):
        layers[layer]["reason"] = ("the router was given up to " + top + " because lower layers left violations: "
                                   + "; ".join(failed))
    else:
        layers[layer]["reason"] = None
    if nets_of["removed"] and not nets_of["added"]:
        layers[layer]["reason"] = ("old wire taken off nets that are routed again because they lost a pin "
                                   "or kept a violation: " + ", ".join(nets_of["removed"][:6]))
json.dump({"route_attempts": tried, "top_layer": top, "layers": layers, "nets": by_net}, open(output, "w"), indent=1)

print("route attempts: " + "; ".join(tried))
print("layers changed: " + ", ".join(sorted(layers, key=ORDER.index)))
for layer in sorted(layers, key=ORDER.index):
    entry = layers[layer]
    print(f"  {layer}: {len(entry['added'])} nets with new shapes, {len(entry['removed'])} with shapes taken off; "
          f"{entry['reason'] or 'no reason found'}")
for name in nets:
    entry = by_net[name]
    print(f"  net {name}{' (new)' if entry['new'] else ''}: added {' '.join(entry['added']) or '-'}, "
          f"removed {' '.join(entry['removed']) or '-'}")
missing = [layer for layer, entry in layers.items() if not entry["reason"]]
if missing:
    finish(f"eco-layers: FAIL, no reason for {', '.join(missing)}")
finish(f"eco-layers: pass, {len(layers)} layers changed ({', '.join(sorted(layers, key=ORDER.index))}), "
       f"new wire up to {top}, each with its reason")
