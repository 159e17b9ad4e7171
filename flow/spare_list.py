import sys

from spare_reach import Failed, centre, flavor_of, outline, read_def, read_lef, read_list, spare_group


def spare_rows(def_path, list_path):
    macros = read_lef()
    layout = read_def(def_path)
    listed = read_list(list_path)

    # the layout gives every place and cell, the spare list only the groups
    placed = sorted((spare_group(name), name) for name in layout["components"] if spare_group(name) is not None)
    unlisted = [name for _, name in placed if name not in listed]
    absent = sorted(set(listed) - {name for _, name in placed})
    if unlisted or absent:
        raise Failed(f"{len(unlisted)} spares of {def_path} not in {list_path} and {len(absent)} listed spares "
                     f"not in the layout, such as {', '.join((unlisted + absent)[:3])}")
    rows = []
    for group, name in placed:
        if listed[name]["group"] != group:
            raise Failed(f"{name} is listed in group {listed[name]['group']}")
        master = layout["components"][name][0]
        x, y = centre(outline(layout, macros, name))
        rows.append((name, master, flavor_of(master), x, y, group))
    return rows


def main():
    def_path, list_path, out_path = sys.argv[1:4]
    try:
        rows = spare_rows(def_path, list_path)
    except Failed as failure:
        raise SystemExit(f"spare list: {failure}")
    with open(out_path, "w") as out:
        out.write(f"{'instance':<20} {'cell':<22} {'vt':<4} {'x_um':>9} {'y_um':>9} {'group':>5}\n")
        for name, master, flavor, x, y, group in rows:
            out.write(f"{name:<20} {master:<22} {flavor:<4} {x:9.3f} {y:9.3f} {group:5d}\n")
    print(f"{len(rows)} spares in {len({row[5] for row in rows})} groups")


if __name__ == "__main__":
    main()
