import argparse
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist

REACH_UM = 25.0
STEP_UM = 5.0
ROLES = {
    "sdfh0": "SDFHx1_ASAP7_75t_R", "sdfh1": "SDFHx1_ASAP7_75t_R",
    "nand0": "NAND2xp5_ASAP7_75t_R", "nand1": "NAND2x2_ASAP7_75t_L",
    "nor0": "NOR2xp33_ASAP7_75t_R", "nor1": "NOR2xp33_ASAP7_75t_R",
    "inv0": "INVx1_ASAP7_75t_R", "inv1": "INVx2_ASAP7_75t_L",
    "aoi22": "AOI22xp5_ASAP7_75t_R", "oai22": "OAI22xp5_ASAP7_75t_R",
    "xor2": "XOR2xp5_ASAP7_75t_R", "xnor2": "XNOR2xp5_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R", "hb0": "HB1xp67_ASAP7_75t_R", "hb1": "HB1xp67_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
}
# A group in two rows has a second TIELO for the roles of its second row, since the rails part
# the rows. The TIEHI is left unloaded, as the group's constant one for a patch.
SECOND_ROW = {"hb1", "inv1", "nor1", "oai22", "xnor2", "sdfh1"}
SECOND_TIE = {"tielo2": "TIELOx1_ASAP7_75t_R"}
FUNCTION = re.compile(r"(SDFH|NAND2|NOR2|INV|AOI22|OAI22|XOR2|XNOR2|BUF|HB|TIEHI|TIELO)")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
LIST_HEADER = ["group", "instance", "master", "function", "vt", "x_um", "y_um", "width_um"]
PHYSICAL = re.compile(r"(FILLER|DECAP)")

# fakeram_256x64 has every signal pin on its west edge in R0
SRAM_PINS_WEST = {"N", "FS"}


class Failed(Exception):
    pass


def function_of(master):
    found = FUNCTION.match(master)
    return found.group(1) if found else None


def flavor_of(master):
    found = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVORS.get(found.group(1)) if found else None


def spare_group(instance):
    found = SPARE.match(instance)
    return int(found.group(1)) if found else None


def read_lef():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(f"{folder}/asap7sc7p5t_28_*_1x_220121a.lef")) + [f"{folder}/fakeram_256x64.lef"]
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"no LEF {path}")
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS" and pin is None:
                macro["class"] = fields[1]
            elif fields[0] == "PIN":
                pin = fields[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin:
                macro["pins"][pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return macros


def signal_pins(macro):
    return {pin: shape["direction"] for pin, shape in macro["pins"].items()
            if shape["use"] not in ("POWER", "GROUND")}


# A record runs to its closing semicolon, because a long net or component takes several lines.
def def_records(stream, section):
    record = []
    for line in stream:
        fields = line.split()
        if fields[:2] == ["END", section]:
            if record:
                raise Failed(f"DEF {section} ends inside a record")
            return
        record += fields
        if record and record[-1] == ";":
            yield record
            record = []
    raise Failed(f"DEF ends inside its {section} section")


def section_count(stream, section):
    for line in stream:
        fields = line.split()
        if fields[:1] == [section]:
            return int(fields[1])
    raise Failed(f"DEF has no {section} section")


def read_def(path, with_nets=False):
    if not os.path.isfile(path):
        raise Failed(f"no DEF {path}")
    layout = {"components": {}, "nets": {}, "dbu": None}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["dbu"] = float(fields[3])
                break
        if not layout["dbu"]:
            raise Failed(f"{path} gives no units")
        scale = layout["dbu"]

        expected = section_count(stream, "COMPONENTS")
        for record in def_records(stream, "COMPONENTS"):
            if record[0] != "-":
                raise Failed(f"DEF component record not understood: {' '.join(record[:6])}")
            name, master = record[1].replace("\\", ""), record[2]
            place = None
            for index, word in enumerate(record):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(record[index + 2]) / scale, float(record[index + 3]) / scale, record[index + 5])
            layout["components"][name] = (master, place)
        if len(layout["components"]) != expected:
            raise Failed(f"{path} lists {len(layout['components'])} components under a count of {expected}")

        if with_nets:
            expected = section_count(stream, "NETS")
            for record in def_records(stream, "NETS"):
                if record[0] != "-":
                    raise Failed(f"DEF net record not understood: {' '.join(record[:6])}")
                end = record.index("+") if "+" in record else len(record) - 1
                words = record[2:end]
                if len(words) % 4 or any(words[index] != "(" or words[index + 3] != ")"
                                         for index in range(0, len(words), 4)):
                    raise Failed(f"DEF net {record[1]} has connections not understood")
                use = record[record.index("USE") + 1] if "USE" in record else "SIGNAL"
                pins = [(words[index + 1].replace("\\", ""), words[index + 2]) for index in range(0, len(words), 4)]
                layout["nets"][record[1].replace("\\", "")] = (use, pins)
            if len(layout["nets"]) != expected:
                raise Failed(f"{path} lists {len(layout['nets'])} nets under a count of {expected}")
    return layout


def outline(layout, macros, name):
    master, place = layout["components"][name]
    if place is None:
        raise Failed(f"{name} is not placed")
    if master not in macros or not macros[master]["size"]:
        raise Failed(f"no LEF size for {master} ({name})")
    width, height = macros[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0], place[1], place[0] + width, place[1] + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# pin channels, the accumulator gap and any other gap between neighbours in the SRAM row
def sram_row(layout, macros):
    srams = sorted((outline(layout, macros, name), layout["components"][name][1][2], name)
                   for name, (master, _) in layout["components"].items()
                   if macros.get(master, {}).get("class") == "BLOCK")
    if len(srams) < 2:
        raise Failed(f"{len(srams)} SRAMs in the DEF, no SRAM row to divide")
    top = max(box[3] for box, _, _ in srams)
    gaps = []
    for (west, west_orient, west_name), (east, east_orient, east_name) in zip(srams, srams[1:]):
        if east[0] - west[2] < 0.001:
            continue
        faced = west_orient not in SRAM_PINS_WEST or east_orient in SRAM_PINS_WEST
        label = f"{short(west_name)}/{short(east_name)}"
        gaps.append({"x": (west[2], east[0]), "channel": faced, "label": label})
    others = [gap for gap in gaps if not gap["channel"]]
    if not others or not any(gap["channel"] for gap in gaps):
        raise Failed("the SRAM row shows no pin channel or no gap beside them")
    widest = max(others, key=lambda gap: gap["x"][1] - gap["x"][0])
    for gap in gaps:
        if gap["channel"]:
            gap["name"] = f"channel {gap['label']}"
        elif gap is widest:
            gap["name"] = "accumulator gap"
        else:
            gap["name"] = f"backs {gap['label']}"
    return top, gaps


def short(name):
    parts = name.split(".")
    return parts[-2] if len(parts) > 1 else name


def region_of(point, top, gaps):
    if point[1] >= top:
        return "above the SRAM row"
    for gap in gaps:
        if gap["x"][0] <= point[0] <= gap["x"][1]:
            return gap["name"]
    return "elsewhere in the SRAM row"


def reach(args):
    macros = read_lef()
    layout = read_def(args.def_path)
    top, gaps = sram_row(layout, macros)

    boxes, cells = {}, {}
    for name, (master, place) in layout["components"].items():
        group = spare_group(name)
        if group is not None:
            boxes.setdefault(group, []).append(outline(layout, macros, name))
        elif macros.get(master, {}).get("class") != "BLOCK" and not PHYSICAL.match(master):
            cells[name] = centre(outline(layout, macros, name))
    if not boxes:
        raise Failed(f"no spare_g* cells in {args.def_path}")
    if not cells:
        raise Failed(f"no standard cells in {args.def_path}")
    places = {group: centre((min(box[0] for box in found), min(box[1] for box in found),
                             max(box[2] for box in found), max(box[3] for box in found)))
              for group, found in boxes.items()}

    # nearest and second nearest group of every cell
    nearest = {}
    for name, (x, y) in cells.items():
        first = second = (float("inf"), None)
        for group, (gx, gy) in places.items():
            distance = abs(x - gx) + abs(y - gy)
            if distance < first[0]:
                first, second = (distance, group), first
            elif distance < second[0]:
                second = (distance, group)
        nearest[name] = (first, second)

    left_out = None
    if args.leave_out_worst:
        if len(places) < 2:
            raise Failed("one spare group only, none can be left out")
        loss = {}
        for first, second in nearest.values():
            loss[first[1]] = max(loss.get(first[1], 0.0), second[0])
        left_out = max(loss, key=lambda group: (loss[group], -group))
        del places[left_out]

    distances = {}
    for name, (first, second) in nearest.items():
        distances[name] = second if first[1] == left_out else first
    worst_cell = max(distances, key=lambda name: (distances[name][0], name))
    worst, worst_group = distances[worst_cell]

    regions = {}
    for name, (distance, _) in distances.items():
        region = region_of(cells[name], top, gaps)
        count, farthest = regions.get(region, (0, 0.0))
        regions[region] = (count + 1, max(farthest, distance))
    wanted = ["above the SRAM row", "accumulator gap"] + [gap["name"] for gap in gaps if gap["channel"]]
    shown = wanted + sorted(set(regions) - set(wanted))

    histogram = [0] * (int(worst // STEP_UM) + 1)
    for distance, _ in distances.values():
        histogram[int(distance // STEP_UM)] += 1

    lines = ["Distance from every placed standard cell's centre to the nearest spare group, Manhattan, um",
             f"{args.def_path}: {len(cells)} cells, {len(places)} groups"
             + (f", group {left_out} left out" if left_out else ""), "",
             f"{'distance':16}{'cells':>8}"]
    lines += [f"{f'{index * STEP_UM:g} to {(index + 1) * STEP_UM:g}':16}{count:8d}" for index, count in enumerate(histogram)]
    lines += ["", f"{'region':34}{'cells':>8}{'worst':>8}"]
    for region in shown:
        count, farthest = regions.get(region, (0, None))
        lines.append(f"{region:34}{count:8d}" + (f"{farthest:8.1f}" if count else f"{'none':>8}"))
    lines += ["", f"worst {worst:.2f} um, {worst_cell} at ({cells[worst_cell][0]:.2f}, {cells[worst_cell][1]:.2f}) "
                  f"to group {worst_group} at ({places[worst_group][0]:.2f}, {places[worst_group][1]:.2f})"]
    report = "\n".join(lines) + "\n"
    print(report)
    if args.report:
        Path(args.report).write_text(report)

    channels = [regions[gap["name"]][1] for gap in gaps if gap["channel"] and gap["name"] in regions]
    by_region = (f"above the SRAM row {regions.get('above the SRAM row', (0, 0.0))[1]:.1f} um, "
                 f"accumulator gap {regions.get('accumulator gap', (0, 0.0))[1]:.1f} um, "
                 + (f"pin channels {min(channels):.1f} to {max(channels):.1f} um" if channels else "no cells in the pin channels"))
    figure = (f"worst {worst:.1f} um (limit {args.limit:g} um), {worst_cell} to group {worst_group}, "
              f"{len(cells)} cells and {len(places)} groups, {by_region}")
    left = f" with group {left_out} left out" if left_out else ""
    if worst > args.limit:
        return False, f"spare-reach: FAIL, {figure}: {worst:.1f} um above {args.limit:g} um{left}"
    return True, f"spare-reach: pass, {figure}{left}"


def read_list(path):
    if not os.path.isfile(path):
        raise Failed(f"no spare list {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != LIST_HEADER:
        raise Failed(f"{path} does not start with the header {' '.join(LIST_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(LIST_HEADER):
                raise ValueError
            spare = {"group": int(fields[0]), "master": fields[2], "function": fields[3], "vt": fields[4],
                     "x": float(fields[5]), "y": float(fields[6]), "width": float(fields[7])}
        except ValueError:
            raise Failed(f"line {number} of {path} not understood: {line[:80]}")
        if fields[1] in spares:
            raise Failed(f"{path} lists {fields[1]} twice")
        spares[fields[1]] = spare
    if not spares:
        raise Failed(f"{path} lists no spares")
    return spares


def chain_flops(path):
    if not os.path.isfile(path):
        raise Failed(f"no chain list {path}")
    flops, chain = {}, None
    for number, line in enumerate(open(path), 1):
        header = re.match(r"chain (\d+) ", line)
        if header:
            chain = int(header.group(1))
        elif line.strip():
            if chain is None:
                raise Failed(f"line {number} of {path} is outside any chain")
            flops[line.strip().replace("\\", "")] = chain
    if not flops:
        raise Failed(f"{path} lists no flops")
    return flops


def tie_net(group, role, split):
    return f"spare_g{group}_lo2" if split and role in SECOND_ROW else f"spare_g{group}_lo"


def structure(args):
    macros = read_lef()
    listed = read_list(args.spares)
    netlist = Netlist(args.netlist).instances
    layout = read_def(args.def_path, with_nets=True)
    flops_on_chains = chain_flops(args.chains)
    problems = []

    def note(kind, names):
        if names:
            names = sorted(names)
            problems.append(f"{len(names)} {kind}, such as {', '.join(names[:3])}")

    # the list itself
    groups = {}
    wrong = []
    for name, spare in listed.items():
        found = SPARE.match(name)
        if not found or int(found.group(1)) != spare["group"] \
                or {**ROLES, **SECOND_TIE}.get(found.group(2)) != spare["master"] \
                or function_of(spare["master"]) != spare["function"] or flavor_of(spare["master"]) != spare["vt"]:
            wrong.append(name)
        groups.setdefault(spare["group"], set()).add(found.group(2) if found else name)
    note("listed spares of another name, master, function or Vt than their role's", wrong)
    note("groups without exactly the 17 roles, and tielo2 in two rows",
         [f"group {group}" for group, roles in groups.items()
          if roles != set(ROLES) and roles != set(ROLES) | set(SECOND_TIE)])
    split_groups = {group for group, roles in groups.items() if "tielo2" in roles}
    if sorted(groups) != list(range(1, len(groups) + 1)):
        problems.append(f"groups are not numbered 1 to {len(groups)}")

    # the same spares in the netlist and in the DEF, with their masters and places
    for label, instances in (("netlist", {name: cell for name, (cell, _) in netlist.items()}),
                             ("DEF", {name: master for name, (master, _) in layout["components"].items()})):
        found = {name: cell for name, cell in instances.items() if name.startswith("spare_g")}
        note(f"listed spares missing from the {label}", set(listed) - set(found))
        note(f"spare_g* cells in the {label} but not listed", set(found) - set(listed))
        note(f"spares of another master in the {label}", [name for name in set(found) & set(listed)
                                                          if found[name] != listed[name]["master"]])
    misplaced = []
    for name in set(listed) & set(layout["components"]):
        try:
            box = outline(layout, macros, name)
        except Failed:
            misplaced.append(name)
            continue
        x, y = centre(box)
        spare = listed[name]
        if max(abs(x - spare["x"]), abs(y - spare["y"]), abs(box[2] - box[0] - spare["width"])) > 0.0015:
            misplaced.append(name)
    note("spares placed or sized otherwise than listed", misplaced)

    # tie nets and open outputs, in the netlist and in the DEF
    def_pins = {}
    for net, (use, pins) in layout["nets"].items():
        for instance, pin in pins:
            if instance.startswith("spare_g"):
                def_pins[instance, pin] = net
    clocked = set()
    tie_users = {}
    off_tie = {}
    for name, spare in listed.items():
        if name not in netlist or spare["master"] not in macros:
            continue
        group, pins = spare["group"], netlist[name][1]
        role = SPARE.match(name).group(2)
        for pin, direction in signal_pins(macros[spare["master"]]).items():
            expected = None
            if direction == "INPUT":
                expected = tie_net(group, role, group in split_groups)
                kind = {"SDFH": "spare flop inputs off their row's low tie net"}.get(
                    spare["function"], "other spare inputs off their row's low tie net")
            elif spare["function"] == "TIELO":
                expected = f"spare_g{group}_{'lo2' if role == 'tielo2' else 'lo'}"
                kind = "TIELO outputs off their row's tie net"
            elif spare["function"] == "TIEHI":
                kind = "TIEHI outputs connected"
            else:
                kind = "spare outputs connected"
            for where, net in (("netlist", pins.get(pin) or None), ("DEF", def_pins.get((name, pin)))):
                if net != expected:
                    off_tie.setdefault(f"{kind} in the {where}", []).append(f"{name}/{pin} on {net or 'nothing'}")
            net = pins.get(pin)
            if net and net in layout["nets"] and layout["nets"][net][0] == "CLOCK":
                clocked.add(name)
            if expected:
                tie_users.setdefault(expected, set()).add((name, pin))
    for kind, pins in off_tie.items():
        note(kind, pins)
    note("spares on a clock net", clocked)

    # nothing but the group's own spares on its tie nets
    owner = {net: int(re.match(r"spare_g(\d+)_", net).group(1)) for net in tie_users}
    strangers = set()
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if net in owner and spare_group(name) != owner[net]:
                strangers.add(f"{name}/{pin} on {net}")
    for net in owner:
        for instance, pin in layout["nets"].get(net, ("", []))[1]:
            if spare_group(instance) != owner[net]:
                strangers.add(f"{instance}/{pin} on {net} in the DEF")
    note("pins of other cells on the spares' tie nets", strangers)

    flops = [name for name, spare in listed.items() if spare["function"] == "SDFH"]
    chained = [f"{name} on chain {flops_on_chains[name]}" for name in flops if name in flops_on_chains]
    note("spare flops on a scan chain", chained)

    counts = {}
    for spare in listed.values():
        counts[spare["vt"]] = counts.get(spare["vt"], 0) + 1
    figure = (f"{len(groups)} groups, {len(listed)} spares ({', '.join(f'{vt} {count}' for vt, count in sorted(counts.items()))}) "
              f"alike in the list, netlist and DEF, every input on its group's tie net, outputs open, "
              f"{len(flops)} spare flops on no chain and no clock")
    if problems:
        return False, f"spare-structure: FAIL, {'; '.join(problems)}"
    return True, f"spare-structure: pass, {figure}"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    distance = commands.add_parser("reach")
    distance.add_argument("def_path")
    distance.add_argument("verdict")
    distance.add_argument("--report")
    distance.add_argument("--limit", type=float, default=REACH_UM)
    distance.add_argument("--leave-out-worst", action="store_true",
                          help="leave out the group whose loss gives the largest worst distance")
    groups = commands.add_parser("structure")
    for name in ("netlist", "def_path", "spares", "chains", "verdict"):
        groups.add_argument(name)
    args = parser.parse_args()

    name = "spare-reach" if args.command == "reach" else "spare-structure"
    try:
        passed, line = reach(args) if args.command == "reach" else structure(args)
    except (Failed, OSError, ValueError, IndexError, KeyError) as error:
        passed, line = False, f"{name}: FAIL, {error}"
    print(line)
    Path(args.verdict).write_text(line + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
