import os
import re
import sys
from collections import Counter

import pya

platform = os.environ["PLATFORM"]
base_path = os.environ["BASE_GDS"]
changed_path = os.environ["CHANGED_GDS"]
report_path = os.environ["REPORT"]
verdict_path = os.environ["VERDICT"]
top_name = os.environ.get("TOP", "fluorite_mpe")
verdict_name = os.environ.get("NAME", "mask-change")


class Failed(Exception):
    pass


# Metal and via layers, with their pin and label datatypes, come from the kit's own layer map.
def metal_layers():
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(path):
        raise Failed(f"no layer map {path}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(path).read()):
        names[int(layer), int(datatype)] = name
    if not names:
        raise Failed(f"{path} holds no layer map")
    metal = {key for key, name in names.items() if re.fullmatch(r"(M[1-9]|V[0-9])(\.(PIN|LABEL))?", name)}

    # the display names of the other layers, for the report alone
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    if os.path.isfile(properties):
        for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\S+)", open(properties).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names, metal


def read(path):
    if not os.path.isfile(path):
        raise Failed(f"no GDS {path}")
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Failed(f"{path} has no cell {top_name}")
    return layout, top


def shape_key(shape):
    if shape.is_text():
        return f"text {shape.text_string} {shape.text_trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return f"{shape.type()} {shape}"


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter(shape_key(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[info.layer, info.datatype] = found
    return shapes


def placements(cell):
    return Counter(f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} {instance.da} {instance.db}"
                   for instance in cell.each_inst())


# shapes of a cell and everything below it, counted by layer
def flat_counts(layout, cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    counts = Counter({key: sum(found.values()) for key, found in own_shapes(layout, cell).items()})
    for instance in cell.each_inst():
        for key, count in flat_counts(layout, instance.cell, memo).items():
            counts[key] += count * instance.size()
    memo[cell.cell_index()] = counts
    return counts


# every cell under the top, with the number of times it is placed there
def tree(layout, top):
    called = set(top.called_cells()) | {top.cell_index()}
    occurrences = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in called:
            continue
        for instance in layout.cell(index).each_inst():
            occurrences[instance.cell_index] += occurrences[index] * instance.size()
    return {layout.cell(index).name: (layout.cell(index), occurrences[index]) for index in called}


def compare():
    names, metal = metal_layers()
    base, base_top = read(base_path)
    changed, changed_top = read(changed_path)
    base_cells, changed_cells = tree(base, base_top), tree(changed, changed_top)
    base_memo, changed_memo = {}, {}
    totals = {"1.3": flat_counts(base, base_top, base_memo), "1.4": flat_counts(changed, changed_top, changed_memo)}
    only_base, only_changed = Counter(), Counter()

    # Own shapes are compared cell by cell, then each placement that one side lacks counts with
    # every shape below it, so a cell on one side alone counts through its placements.
    for name in sorted(set(base_cells) & set(changed_cells)):
        (base_cell, base_times), (changed_cell, changed_times) = base_cells[name], changed_cells[name]
        before, after = own_shapes(base, base_cell), own_shapes(changed, changed_cell)
        for key in set(before) | set(after):
            lost = before.get(key, Counter()) - after.get(key, Counter())
            gained = after.get(key, Counter()) - before.get(key, Counter())
            only_base[key] += sum(lost.values()) * base_times
            only_changed[key] += sum(gained.values()) * changed_times
        before_places, after_places = placements(base_cell), placements(changed_cell)
        for place, count in (before_places - after_places).items():
            for key, shapes in flat_counts(base, base.cell(place.split()[0]), base_memo).items():
                only_base[key] += shapes * count * base_times
        for place, count in (after_places - before_places).items():
            for key, shapes in flat_counts(changed, changed.cell(place.split()[0]), changed_memo).items():
                only_changed[key] += shapes * count * changed_times

    differing = sorted(key for key in set(only_base) | set(only_changed) if only_base[key] or only_changed[key])
    lines = [f"Shapes by layer of {top_name}, flat, in {base_path} (1.3) and {changed_path} (1.4)", "",
             f"{'layer':>8} {'name':10}{'1.3':>12}{'1.4':>12}{'only 1.3':>10}{'only 1.4':>10}  mask"]
    for key in sorted(set(totals["1.3"]) | set(totals["1.4"])):
        mask = "-" if key not in differing else ("metal" if key in metal else "BASE")
        lines.append(f"{key[0]:>4}/{key[1]:<3} {names.get(key, ''):10}{totals['1.3'][key]:12d}{totals['1.4'][key]:12d}"
                     f"{only_base[key]:10d}{only_changed[key]:10d}  {mask}")
    base_layers = [key for key in differing if key not in metal]
    listed = ", ".join(f"{names.get(key, '%d/%d' % key)} {key[0]}/{key[1]} (-{only_base[key]} +{only_changed[key]})"
                       for key in differing)
    lines += ["", f"differing layers: {listed or 'none'}"]
    open(report_path, "w").write("\n".join(lines) + "\n")

    if not differing:
        return False, f"{verdict_name}: FAIL, the two layouts hold the same shapes on every layer, so no change was made"
    if base_layers:
        shown = ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]} (-{only_base[key]} +{only_changed[key]})"
                          for key in base_layers)
        return False, f"{verdict_name}: FAIL, {len(base_layers)} layers off the metal and via masks differ: {shown}; all: {listed}"
    return True, f"{verdict_name}: pass, {len(differing)} layers differ, all metal or via: {listed}"


try:
    passed, line = compare()
except Exception as error:
    passed, line = False, f"{verdict_name}: FAIL, {error}"
print(line)
open(verdict_path, "w").write(line + "\n")
sys.exit(0 if passed else 1)
