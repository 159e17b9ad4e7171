import re
import sys

# A damaged copy of a final DEF for the spare stage's held-net step: the first net outside the
# listed nets that has a horizontal M2 wire gets that wire's end moved 50 database units along
# it, as a router that moved a functional net's M2 wire would leave it. Prints the net's name,
# which is taken plain (letters, digits, underscores) so that a verdict can be searched for it.
# Arguments: FINAL_DEF LISTED_NETS DAMAGED_DEF
final, listed, damaged = sys.argv[1:4]
allowed = {line.strip() for line in open(listed) if line.strip()}
text = open(final).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
wire = re.compile(r"(M2 \( (-?\d+) (-?\d+) \) \( )(-?\d+)( \* \))")
entry = re.compile(r"\n\s*- (\S+)(.*?);(?=\n)", re.S)
for found in entry.finditer(text, start, end + 1):
    name = found.group(1)
    if name in allowed or name.startswith("spare_g") or not re.fullmatch(r"\w+", name):
        continue
    segment = wire.search(text, found.start(2), found.end(2))
    if segment:
        moved = int(segment.group(4)) + (50 if int(segment.group(4)) >= int(segment.group(2)) else -50)
        text = text[:segment.start(4)] + str(moved) + text[segment.end(4):]
        open(damaged, "w").write(text)
        print(name)
        break
else:
    sys.exit("damage_def_wire: no net outside the list with a horizontal M2 wire")
