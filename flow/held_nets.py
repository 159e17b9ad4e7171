import re
import sys

# Every net of the start layout keeps its connections and wire exactly, and the special nets
# keep their wiring. Only the listed nets may be new or changed.
start, final, listed = sys.argv[1:4]
allowed = {line.strip() for line in open(listed) if line.strip()}


def nets(path, section):
    text = open(path).read()
    # the section's last entry ends in " ;" just before "END", so the body gets its line end back
    body = text[text.index("\n%s " % section):text.index("\nEND %s" % section)] + "\n"
    entries = {}
    for entry in body.split(";\n")[:-1]:
        entry = entry.strip()
        if not entry.startswith("- "):
            if "\n- " not in entry:
                continue
            entry = entry[entry.find("\n- ") + 1:].strip()
        name = entry.split()[1]
        entries[name] = entry
    return entries


before = nets(start, "NETS")
after = nets(final, "NETS")
changed = [name for name in before if after.get(name) != before[name] and name not in allowed]
rerouted = [name for name in before if after.get(name) != before[name] and name in allowed]
added = sorted(set(after) - set(before))
unlisted = [name for name in added if name not in allowed]

special_before = nets(start, "SPECIALNETS")
special_after = nets(final, "SPECIALNETS")


def wiring(entry):
    return re.sub(r"^- \S+ .*?(?=\n\s+\+ |\Z)", "", entry, flags=re.S)


special_changed = [name for name in special_before
                   if wiring(special_after.get(name, "")) != wiring(special_before[name])]

print("held nets: %d nets of the start, %d changed outside the list, %d listed and rerouted, %d added (%d not listed), "
      "%d special nets with other wiring"
      % (len(before), len(changed), len(rerouted), len(added), len(unlisted), len(special_changed)))
for name in changed[:10] + unlisted[:10] + special_changed:
    print("  " + name)
if changed or unlisted or special_changed:
    sys.exit(1)
