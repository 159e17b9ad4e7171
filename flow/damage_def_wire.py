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
pos = start
while True:
    dash = text.find("\n- ", pos, end)
    if dash < 0:
        sys.exit("damage_def_wire: no net outside the list with a horizontal M2 wire")
    stop = text.find(";\n", dash)
    name = text[dash + 3:].split(None, 1)[0]
    pos = stop
    if name in allowed or name.startswith("spare_g") or not re.fullmatch(r"\w+", name):
        continue
    found = wire.search(text, dash, stop)
    if found:
        moved = int(found.group(4)) + (50 if int(found.group(4)) >= int(found.group(2)) else -50)
        text = text[:found.start(4)] + str(moved) + text[found.end(4):]
        open(damaged, "w").write(text)
        print(name)
        break
