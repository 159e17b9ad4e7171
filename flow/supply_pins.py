import re
import sys

# The supply pins of the abstract are the parts of the M7 straps that the chip grid's M8
# straps cross: one strap per rail every 20 um, VDD and VSS 10 um apart, spread evenly over
# the straps' common span as the drop check fed the block (signoff/power_sources.py). Each
# window is as tall as the widest M8 strap. The rest of every strap stays under the
# obstruction.
PITCH = 20.0
RAIL_OFFSET = 10.0
HALF_HEIGHT = 1.0

lef_path = sys.argv[1]
text = open(lef_path).read()


def first_crossings():
    spans = []
    for name in ("VDD", "VSS"):
        body = re.search(r"  PIN %s\n(.*?)  END %s\n" % (name, name), text, flags=re.S)
        if not body:
            sys.exit(f"no supply pin {name} in {lef_path}")
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body.group(1))
        if not rects:
            sys.exit(f"supply pin {name} has no shapes")
        spans.append((max(float(r[1]) for r in rects), min(float(r[3]) for r in rects)))
    bottom = max(low for low, _ in spans)
    top = min(high for _, high in spans)
    count = int((top - bottom) // RAIL_OFFSET) + 1
    first = bottom + (top - bottom - RAIL_OFFSET * (count - 1)) / 2
    return {"VDD": round(first, 3), "VSS": round(first + RAIL_OFFSET, 3)}


FIRST = first_crossings()


def windows(match):
    name, body = match.group(1), match.group(2)
    rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    layers = set(re.findall(r"LAYER (\S+) ;", body))
    if layers != {"M7"} or not rects:
        sys.exit(f"supply pin {name} is not M7 straps alone")
    lines = []
    for x1, y1, x2, y2 in rects:
        low, high = float(y1), float(y2)
        y = FIRST[name]
        while y <= high:
            if y - HALF_HEIGHT >= low:
                lines.append(f"        RECT  {x1} {y - HALF_HEIGHT:.3f} {x2} {y + HALF_HEIGHT:.3f} ;")
            y += PITCH
    if not lines:
        sys.exit(f"no crossing lies on the straps of {name}")
    port = "    PORT\n      LAYER M7 ;\n" + "\n".join(lines) + "\n    END\n"
    return re.sub(r"    PORT\n.*?    END\n", port, match.group(0), count=1, flags=re.S)


text, count = re.subn(r"  PIN (VDD|VSS)\n(.*?)  END \1\n", windows, text, flags=re.S)
if count != 2:
    sys.exit(f"found {count} supply pins in {lef_path}, not VDD and VSS")
open(lef_path, "w").write(text)
