import sys

# rows and spans of the groups whose tie nets did not route, in database units
spares, failed = sys.argv[1:3]
groups = set()
for line in open(failed):
    name = line.strip()
    if name:
        groups.add(name.split("_")[1][1:])
spans = {}
with open(spares) as listing:
    next(listing)
    for line in listing:
        group, instance, master, function, vt, x, y, width = line.split("\t")
        if group not in groups:
            continue
        row = round((float(y) - 0.135) * 1000)
        left = round((float(x) - float(width) / 2) * 1000)
        right = round((float(x) + float(width) / 2) * 1000)
        old = spans.get((group, row), (left, right))
        spans[(group, row)] = (min(old[0], left), max(old[1], right))
if not spans:
    sys.exit("spare_avoid: no group found for the failed nets")
for (group, row), (left, right) in sorted(spans.items()):
    print(row, left, right)
