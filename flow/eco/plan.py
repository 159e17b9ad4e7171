import argparse
import csv
import functools
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
import layout
from cut import SLEW_PS, Failed, Logic, Side, digest, flavour_libraries, read_timing, side_line
from netlist import Netlist

FUNCTIONS = [("SDFH", "SDFH"), ("NAND2", "NAND2"), ("NOR2", "NOR2"), ("INV", "INV"), ("AOI22", "AOI22"),
             ("OAI22", "OAI22"), ("XNOR2", "XNOR2"), ("XOR2", "XOR2"), ("BUF", "BUF"), ("HB", "HB"),
             ("TIEHI", "TIEHI"), ("TIELO", "TIELO")]
SPARE_COLUMNS = ["group", "instance", "master", "function", "vt", "x_um", "y_um", "width_um"]

# A spare of another function stands in for a cell with some inputs held at a tie net of its
# group: the spare's function, its pins for the cell's pins, and the level of each input left over.
STAND_INS = {
    "INV": [("INV", {"A": "A", "Y": "Y"}, {}), ("NAND2", {"A": "A", "Y": "Y"}, {"B": "hi"}),
            ("NOR2", {"A": "A", "Y": "Y"}, {"B": "lo"}), ("XOR2", {"A": "A", "Y": "Y"}, {"B": "hi"}),
            ("XNOR2", {"A": "A", "Y": "Y"}, {"B": "lo"})],
    "NAND2": [("NAND2", {"A": "A", "B": "B", "Y": "Y"}, {}),
              ("OAI22", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "lo", "B2": "lo"})],
    "NOR2": [("NOR2", {"A": "A", "B": "B", "Y": "Y"}, {}),
             ("AOI22", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "hi", "B2": "hi"})],
    "BUF": [("BUF", {"A": "A", "Y": "Y"}, {}), ("HB", {"A": "A", "Y": "Y"}, {}),
            ("XOR2", {"A": "A", "Y": "Y"}, {"B": "lo"}), ("XNOR2", {"A": "A", "Y": "Y"}, {"B": "hi"})],
}


class Stop(Exception):
    pass


report = []


def function_of(master):
    for prefix, function in FUNCTIONS:
        if master.startswith(prefix):
            return function
    return None


def read_spares(path):
    rows = list(csv.reader(open(path), delimiter="\t"))
    if not rows or rows[0] != SPARE_COLUMNS:
        raise Stop(f"{path}: header is not {' '.join(SPARE_COLUMNS)}")
    spares = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(SPARE_COLUMNS):
            raise Stop(f"{path} line {number}: {len(row)} fields")
        spare = dict(zip(SPARE_COLUMNS, row))
        spare["x_um"], spare["y_um"] = float(spare["x_um"]), float(spare["y_um"])
        if function_of(spare["master"]) != spare["function"] or spare["vt"] not in ("RVT", "LVT"):
            raise Stop(f"{path} line {number}: {spare['master']} listed as {spare['function']} {spare['vt']}")
        spares.append(spare)
    if not spares:
        raise Stop(f"{path} lists no spares")
    return spares


@functools.lru_cache(maxsize=None)
def read_chains(path):
    chains = []
    for line in open(path):
        header = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            chains.append({"chain": int(header.group(1)), "clock": header.group(2), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    if not chains:
        raise Stop(f"{path} lists no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--verdict", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--guard", type=float, default=30.0)
    parser.add_argument("--timing-database", required=True)
    parser.add_argument("--outputs", required=True, help="setup timing of every cell output in the layout")
    parser.add_argument("--unplaced-spares", action="store_true")
    parser.add_argument("--own-function-only", action="store_true", help="no spare stands in for another function")
    parser.add_argument("--keep", help="an earlier plan whose spares are estimated again instead of chosen")
    arguments = parser.parse_args()
    plan_path = os.path.join(arguments.work, "plan.json")
    if os.path.exists(plan_path):
        os.remove(plan_path)

    def finish(line, passed):
        print(line)
        open(arguments.verdict, "w").write(line + "\n")
        open(os.path.join(arguments.work, "plan.rpt"), "w").write("\n".join(report + [line, ""]))
        sys.exit(0 if passed else 1)

    try:
        plan = make_plan(arguments)
        read = (arguments.chains, arguments.timing_database, arguments.outputs)
        inputs = dict(plan["inputs"], **{path: digest(path) for path in read})
        changed = [path for path, value in plan["inputs"].items() if digest(path) != value]
        if changed:
            raise Stop(f"{changed[0]} changed during the run, which must start again")
        plan["inputs"] = inputs
    except Stop as stop:
        finish(f"eco-plan: FAIL, {stop}", False)
    json.dump(plan, open(plan_path, "w"), indent=1)
    worst = min(path["estimated_slack_ps"] for path in plan["paths"])
    counts = ", ".join(f"{count} {function}" for function, count in sorted(plan["patch_functions"].items()))
    standing = sum(1 for spare in plan["spares"] if "stands_for" in spare)
    side_text = "no tapped net"
    if plan["tapped_nets"]:
        side = min(plan["tapped_nets"], key=side_order)
        side_text = "unconstrained" if side.get("note") == "unconstrained" else f"{side['estimated_side_slack_ps']:+.1f} ps"
        side_text += f" at {side['net']}"
    ties = [spare for spare in plan["spares"] if spare["patch_cell"] is None]
    made = "".join(f", {spare['instance']} making {next(iter(spare['pins'].values()))}" for spare in ties)
    finish(f"eco-plan: pass, {plan['change']} is metal-only: {counts} from {len(plan['spares']) - len(ties)} spares within "
           f"{arguments.reach:g} um ({standing} standing in{made}), worst estimated setup slack {worst:+.1f} ps at SS, "
           f"worst side slack {side_text} (guard {arguments.guard:g} ps)", True)


def make_plan(arguments):
    work = arguments.work
    cut = json.load(open(os.path.join(work, "cut.json")))
    patch_path = os.path.join(work, "patch", "eco_patch.v")
    if not os.path.exists(patch_path):
        raise Stop(f"no synthesized patch {patch_path}")
    patch = Netlist(patch_path)
    alias = dict(patch.assigns)

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    # patch cells by function
    cells = {}
    for instance, (master, pins) in patch.instances.items():
        function = function_of(master)
        if function is None or function in ("TIEHI", "TIELO"):
            raise Stop(f"patch cell {instance} is a {master}, which no spare offers")
        cells[instance] = {"master": master, "function": function,
                           "pins": {pin: resolve(net) for pin, net in pins.items()}}
    needed = {}
    for cell in cells.values():
        needed[cell["function"]] = needed.get(cell["function"], 0) + 1

    # what the patch ports stand for in the layout
    base = Netlist(arguments.base)
    spares = read_spares(arguments.spares)
    wanted = {master for master, _ in base.instances.values()} | {cell["master"] for cell in cells.values()} \
        | {spare["master"] for spare in spares}
    libraries = liberty.read_cells(flavour_libraries("SS"), wanted)
    for cell in cells.values():
        cell["model"] = libraries[cell["master"]]
    base_loads = {}
    for instance, (master, pins) in base.instances.items():
        for pin, net in pins.items():
            if master in libraries and pin in libraries[master].inputs:
                base_loads.setdefault(net, []).append((instance, pin))
    cut_of_port = {item["port"]: item for item in cut["cuts"] if "port" in item}
    end_of_port = {item["port"]: item for item in cut["changed"] if "port" in item}
    registers = {item["patch_instance"]: item for item in cut["new_registers"]}
    for port in patch.ports:
        if port.startswith("cut_") and port not in cut_of_port:
            raise Stop(f"patch port {port} has no cut net")

    # positions
    sizes = layout.macro_sizes()
    placed = layout.Def(arguments.def_path, sizes)

    def where_driver(item):
        driver = item["driver"]
        name = driver.get("instance") or driver.get("port")
        point = placed.where(name)
        if point is None:
            raise Stop(f"{name}, the driver of {item['base_net']}, is not placed in {arguments.def_path}")
        return point

    anchors = []
    for item in cut_of_port.values():
        item["point"] = where_driver(item)
        anchors.append(item["point"])
    for item in cut["changed"]:
        if item["kind"] == "new register":
            continue
        name = item.get("instance") or item["endpoint"]
        item["point"] = placed.where(name)
        if item["point"] is None:
            raise Stop(f"endpoint {item['endpoint']} is not placed")
        anchors.append(item["point"])

    # free spares within reach of the patch's pins
    free = []
    for spare in spares:
        if spare["function"] in ("TIEHI", "TIELO"):
            continue
        if spare["instance"] not in base.instances:
            if not arguments.unplaced_spares:
                raise Stop(f"spare {spare['instance']} is listed but not in {arguments.base}")
        else:
            master, pins = base.instances[spare["instance"]]
            outputs = [net for pin, net in pins.items() if pin in libraries[master].outputs]
            if any(base_loads.get(net) or net in base.ports for net in outputs):
                continue
        spare["reach"] = min(layout.manhattan((spare["x_um"], spare["y_um"]), point) for point in anchors)
        if spare["reach"] <= arguments.reach:
            free.append(spare)
    available = {}
    for spare in free:
        available[spare["function"]] = available.get(spare["function"], 0) + 1

    # Each patch cell sits where its layout pins pull it. A cell with none takes the mean of its
    # patch neighbours, found by a few rounds of averaging.
    nets = {}
    for instance, cell in cells.items():
        for pin, net in cell["pins"].items():
            role = "out" if pin in cell["model"].outputs else "in"
            nets.setdefault(net, {"driver": None, "loads": []})
            if role == "out":
                nets[net]["driver"] = (instance, pin)
            else:
                nets[net]["loads"].append((instance, pin))
    # Wire on a tap with little side slack to spare counts four times, so that its reader lands
    # near the driver. The cut rated each tap for one spare input at the far end of the reach.
    tight = {tap["net"] for tap in cut["taps"] if not tap["allowed"] or
             (tap.get("estimated_side_slack_ps") is not None and tap["estimated_side_slack_ps"] < 2 * arguments.guard)}
    weight = {port: 4 if item["base_net"] in tight else 1 for port, item in cut_of_port.items()}
    fixed = {}
    for instance, cell in cells.items():
        points = []
        for pin, net in cell["pins"].items():
            if net in cut_of_port:
                points += [cut_of_port[net]["point"]] * weight[net]
            elif net in end_of_port:
                points.append(end_of_port[net]["point"])
        fixed[instance] = points
    centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    position = {instance: mean(points) if points else centre for instance, points in fixed.items()}
    for _ in range(20):
        for instance, cell in cells.items():
            if fixed[instance]:
                continue
            neighbours = [position[other] for net in cell["pins"].values() if net in nets
                          for other, _ in [nets[net]["driver"] or (None, None)] + nets[net]["loads"]
                          if other is not None and other != instance]
            if neighbours:
                position[instance] = mean(neighbours)

    try:
        timing = read_timing(os.path.join(work, "timing.tsv"))
        outputs = read_timing(arguments.outputs)
    except (Failed, OSError) as failure:
        raise Stop(str(failure))
    side_model = Side(Logic(arguments.base, libraries, 8, 1, {spare["instance"] for spare in spares}), libraries,
                      outputs, arguments.guard)
    try:
        resistance, capacitance = layout.wire_figures()
    except ValueError as failure:
        raise Stop(str(failure))

    # Nearest free spare of each cell's own function, RVT where offered, then stand-ins of other
    # functions for the cells left over. A stand-in whose tie level the layout lacks is taken only
    # where no other serves, because it also takes the group's tie cell to make that net.
    layout_nets = {net for _, pins in base.instances.values() for net in pins.values()}

    def tied(spare, form):
        return all(f"spare_g{spare['group']}_{level}" in layout_nets for level in form[2].values())

    def assign():
        taken, used = {}, set()
        order = sorted(cells)
        for stand_in in (False, True)[:1 if arguments.own_function_only else 2]:
            for instance in order:
                cell = cells[instance]
                if instance in taken:
                    continue
                forms = STAND_INS.get(cell["function"], [(cell["function"], None, {})])
                forms = forms[1:] if stand_in else forms[:1]
                choices = [(layout.manhattan((spare["x_um"], spare["y_um"]), position[instance]), spare, form)
                           for form in forms for spare in free
                           if spare["function"] == form[0] and spare["instance"] not in used]
                if not choices:
                    continue
                _, spare, form = min(choices, key=lambda choice: (not tied(choice[1], choice[2]),
                                                                  choice[1]["vt"] != "RVT", choice[0]))
                pin_map = form[1] or {pin: pin for pin in cell["pins"]}
                used.add(spare["instance"])
                taken[instance] = dict(spare, model=libraries[spare["master"]], pin_map=pin_map, ties=form[2],
                                       stands_for=cell["function"] if stand_in else None)
        left = [instance for instance in cells if instance not in taken]
        if left:
            short = [f"{count} {function} needed, {available.get(function, 0)} free"
                     for function, count in sorted(needed.items())]
            raise Stop(f"not metal-only: {cut['change']} needs more spares than lie within {arguments.reach:g} um "
                       f"of its pins, {len(left)} of {len(cells)} cells without one ({'; '.join(short)})")

        # Nearest-first leaves the wires between spares to chance, so moves to free spares of the
        # same form and swaps of like cells are then taken while they shorten the patch's wire.
        def length_at(instance, spare):
            here = (spare["x_um"], spare["y_um"])
            total = 0.0
            for pin, net in cells[instance]["pins"].items():
                if net in cut_of_port:
                    total += layout.manhattan(here, cut_of_port[net]["point"]) * weight[net]
                if net in end_of_port:
                    total += layout.manhattan(here, end_of_port[net]["point"])
                for other, _ in ([nets[net]["driver"]] if nets.get(net, {}).get("driver") else []) \
                        + nets.get(net, {}).get("loads", []):
                    if other != instance:
                        total += layout.manhattan(here, (taken[other]["x_um"], taken[other]["y_um"]))
            return total

        for _ in range(10):
            improved = False
            for instance in cells:
                current = taken[instance]
                options = [spare for spare in free if spare["function"] == current["function"]
                           and spare["instance"] not in used]
                best, gain = None, 0.0
                for spare in options:
                    change = length_at(instance, current) - length_at(instance, spare)
                    if change > gain + 0.01:
                        best, gain = spare, change
                for other in cells:
                    if other == instance or taken[other]["function"] != current["function"] \
                            or taken[other]["pin_map"] != current["pin_map"]:
                        continue
                    before = length_at(instance, current) + length_at(other, taken[other])
                    taken[instance], taken[other] = taken[other], current
                    change = before - length_at(instance, taken[instance]) - length_at(other, taken[other])
                    taken[instance], taken[other] = current, taken[instance]
                    if change > gain + 0.01:
                        best, gain = other, change
                if best is None:
                    continue
                improved = True
                if isinstance(best, str):
                    taken[instance], taken[best] = taken[best], current
                else:
                    used.discard(current["instance"])
                    used.add(best["instance"])
                    taken[instance] = dict(best, model=libraries[best["master"]], pin_map=current["pin_map"],
                                           ties=current["ties"], stands_for=current["stands_for"])
            if not improved:
                break
        return taken

    side_cache = {}

    def wire(length, pin_capacitance):
        load = capacitance * length
        return resistance * length * (load / 2 + pin_capacitance)

    # Both edges reach a load late by the wire's Elmore delay, and with the slew degraded as
    # sqrt(slew^2 + (ln 9 * elmore)^2).
    def along(edges, length, pin_capacitance):
        delay = wire(length, pin_capacitance)
        return {edge: (time + delay, math.hypot(slew, math.log(9) * delay)) for edge, (time, slew) in edges.items()}

    def latest(edges):
        return max(time for time, _ in edges.values())

    # Setup of a flop at the slews that the patch brings, moved from the required time that the
    # layout gives at its own slew.
    def required_after(master, required, base_slew, clock_slew, edges):
        model = libraries[master]
        if "D" not in model.setups:
            return {edge: required for edge in edges}
        before = max(model.setup("D", {edge: (0.0, base_slew) for edge in edges}, clock_slew).values())
        after = model.setup("D", edges, clock_slew)
        return {edge: required + before - after[edge] for edge in edges}

    # Arrival at every patch pin: each cut net's arrival in the layout, the delay that the new wire
    # and pins add at its driver, then each spare's delay into its load, wire included.
    def estimate(taken, neighbour):
        def point_of(instance):
            return taken[instance]["x_um"], taken[instance]["y_um"]

        def spare_input(instance, pin):
            return taken[instance]["model"].inputs[taken[instance]["pin_map"][pin]]

        arrival, origin, via, distance, lines, sides = {}, {}, {}, {}, [], {}
        for port, item in cut_of_port.items():
            loads = nets.get(port, {}).get("loads", [])
            if not loads:
                continue
            driver = item["driver"]
            pin_name = f"{driver['instance']}/{driver['pin']}" if "instance" in driver else None
            if pin_name is not None and pin_name not in timing:
                raise Stop(f"no timing of {pin_name}, the driver of {item['base_net']}")
            base_arrival = timing[pin_name]["arrival"] if pin_name else 0.0
            base_edges = timing[pin_name]["edges"] if pin_name else {"rise": (0.0, SLEW_PS), "fall": (0.0, SLEW_PS)}
            lengths = {key: layout.manhattan(item["point"], point_of(key[0])) for key in loads}
            extra_load = sum(capacitance * length + spare_input(*key) for key, length in lengths.items())
            rated = (item["base_net"], round(extra_load, 3))
            if rated not in side_cache:
                try:
                    side_cache[rated] = side_model.estimate(item["base_net"], extra_load)
                except (Failed, ValueError) as failure:
                    raise Stop(str(failure))
            side = dict(side_cache[rated])
            side.update(wire_um=round(sum(lengths.values()), 2),
                        spare_pins=sorted(f"{taken[i]['instance']}/{taken[i]['pin_map'][p]}" for i, p in lengths))
            sides[item["base_net"]] = side
            driven = {edge: (time + side.get("driver_delay_ps", 0.0), slew + side.get("slew_rise_ps", 0.0))
                      for edge, (time, slew) in base_edges.items()}
            for key, length in lengths.items():
                arrival[key] = along(driven, length, spare_input(*key))
                origin[key] = base_arrival
                via[key] = ("cut", item["base_net"])
                distance.setdefault(taken[key[0]]["instance"], []).append(length)

        pending = dict(cells)
        while pending:
            progressed = False
            for instance, cell in list(pending.items()):
                model = taken[instance]["model"]
                pin_map = taken[instance]["pin_map"]
                inputs = [(instance, pin) for pin in cell["pins"] if pin in cell["model"].inputs
                          and cell["pins"][pin] != "tie_low"]
                if not model.sequential and any(key not in arrival for key in inputs):
                    continue
                for pin, net in cell["pins"].items():
                    if pin not in cell["model"].outputs:
                        continue
                    targets = [(key, point_of(key[0]), spare_input(*key)) for key in nets[net]["loads"]]
                    end_item = end_of_port.get(net)
                    if end_item is not None:
                        targets.append((("end", net), end_item["point"],
                                        libraries[end_item["cell"]].inputs[end_item["pin"]]))
                    load = sum(capacitance * layout.manhattan(point_of(instance), point) + pin_capacitance
                               for _, point, pin_capacitance in targets)
                    if model.sequential:
                        clock = timing[f"{neighbour['register']}/CLK"]
                        out = model.propagate("CLK", pin_map[pin], {edge: (clock["arrival"], clock["slew"])
                                                                   for edge in ("rise", "fall")}, load)
                        first, previous = latest(out), ("clock", neighbour["clock_net"])
                    else:
                        out, first, previous = None, 0.0, None
                        for key in inputs:
                            through = model.propagate(pin_map[key[1]], pin_map[pin], arrival[key], load)
                            if out is None or latest(through) > latest(out):
                                first, previous = origin[key], key
                            out = through if out is None else {
                                edge: (max(out[edge][0], through[edge][0]), max(out[edge][1], through[edge][1]))
                                for edge in out}
                    start = latest(out)
                    lines.append(f"arc {taken[instance]['instance']} ({instance}) {pin_map[pin]}: load {load:.2f} fF, "
                                 + ", ".join(f"{edge} at {time:.1f} ps slew {slew:.1f}" for edge, (time, slew) in out.items()))
                    for key, point, pin_capacitance in targets:
                        length = layout.manhattan(point_of(instance), point)
                        arrival[key] = along(out, length, pin_capacitance)
                        origin[key] = first
                        via[key] = (instance, previous)
                        distance.setdefault(taken[instance]["instance"], []).append(length)
                del pending[instance]
                progressed = True
            if not progressed:
                raise Stop(f"the patch has a loop through {sorted(pending)[0]}")

        paths = []
        for item in cut["changed"]:
            if item["kind"] == "new register":
                flop = next(i for i, r in registers.items() if r["instance"] == item["endpoint"].rsplit("/", 1)[0])
                key = (flop, "D")
                figures = timing[f"{neighbour['register']}/D"]
                clock_slew = timing[f"{neighbour['register']}/CLK"]["slew"]
                required = required_after(base.instances[neighbour["register"]][0], figures["required"],
                                          figures["slew"], clock_slew, arrival[key])
                before = figures["required"] - origin[key]
                endpoint = f"{taken[flop]['instance']}/D"
                added = latest(arrival[key]) - origin[key]
            else:
                key = ("end", item["port"])
                if key not in arrival:
                    raise Stop(f"endpoint {item['endpoint']} is not reached by the patch")
                figures = timing[item["endpoint"]]
                required = {edge: figures["required"] for edge in ("rise", "fall")}
                if item["kind"] == "register":
                    clock_pin = f"{item['instance']}/CLK"
                    if clock_pin not in timing:
                        raise Stop(f"no timing of {clock_pin}, the clock of a changed endpoint")
                    required = required_after(base.instances[item["instance"]][0], figures["required"],
                                              figures["slew"], timing[clock_pin]["slew"], arrival[key])
                before, endpoint = figures["slack"], item["endpoint"]
                added = latest(arrival[key]) - figures["arrival"]
            slack = min(required[edge] - arrival[key][edge][0] for edge in required)
            on_path, step = [], via.get(key)
            while step and step[0] not in ("cut", "clock"):
                on_path.append(step[0])
                step = via.get(step[1]) if step[1] and step[1][0] not in ("cut", "clock") else None
            paths.append({"endpoint": endpoint, "change_endpoint": item["endpoint"], "base_slack_ps": round(before, 1),
                          "added_delay_ps": round(added, 1), "estimated_slack_ps": round(slack, 1),
                          "arrival_slew_ps": round(max(slew for _, slew in arrival[key].values()), 1),
                          "critical_cells": on_path[::-1],
                          "spares": [{"instance": taken[i]["instance"], "function": taken[i]["function"],
                                      "distance_um": round(max(distance.get(taken[i]["instance"], [0.0])), 2)}
                                     for i in on_path[::-1]]})
        return paths, distance, lines, sides

    def forms_of(instance):
        forms = STAND_INS.get(cells[instance]["function"], [(cells[instance]["function"], None, {})])
        return forms[:1] if arguments.own_function_only else forms

    def take(instance, spare, form):
        return dict(spare, model=libraries[spare["master"]], pin_map=form[1] or {pin: pin for pin in cells[instance]["pins"]},
                    ties=form[2], stands_for=cells[instance]["function"] if form[0] != cells[instance]["function"] else None)

    def kept(path):
        by_instance = {spare["instance"]: spare for spare in free}
        taken = {}
        for row in json.load(open(path))["spares"]:
            spare = by_instance.get(row["instance"])
            if spare is None or row["patch_cell"] not in cells:
                raise Stop(f"{path}: {row['instance']} for {row['patch_cell']} is not a free spare of this patch")
            form = next((form for form in forms_of(row["patch_cell"]) if form[0] == spare["function"]), None)
            if form is None:
                raise Stop(f"{path}: {row['instance']} cannot serve {row['patch_cell']}")
            taken[row["patch_cell"]] = take(row["patch_cell"], spare, form)
        if set(taken) != set(cells):
            raise Stop(f"{path} does not place every patch cell")
        return taken

    def rate(taken):
        neighbour = scan_neighbour(cut, arguments, placed, taken, base)
        paths, distance, arcs, sides = estimate(taken, neighbour)
        slacks = [path["estimated_slack_ps"] for path in paths] + \
            [side["estimated_side_slack_ps"] for side in sides.values() if side.get("estimated_side_slack_ps") is not None]
        wire_um = sum(sum(lengths) for lengths in distance.values())
        standing = sum(1 for spare in taken.values() if spare["stands_for"])
        return (round(min(slacks), 1), -standing, -wire_um), (neighbour, paths, distance, arcs, sides)

    # A path whose cells sit in different groups runs its wire between them and back, and a weak
    # spare on such a wire slows its load's edges as well. The worst path's cells are therefore
    # tried together in each group, the LVT x2 cells first or last, and then single cells are moved
    # to any free spare that serves them, stand-ins included, and like cells swapped, for as long
    # as the worst estimated slack, paths and taps together, rises.
    # A stand-in whose tie level the layout lacks needs a new tie connection in the back half, so
    # the search takes none.
    def improve(taken):
        score, rated = rate(taken)
        for _ in range(40):
            trials = []
            worst = min(rated[1], key=lambda path: path["estimated_slack_ps"])
            chain = list(worst["critical_cells"])
            chain += [flop for flop in registers if taken[flop]["instance"] + "/D" == worst["endpoint"]]
            for group in sorted({spare["group"] for spare in free}):
                for vt in ("LVT", "RVT"):
                    trial = dict(taken)
                    held = {spare["instance"] for instance, spare in trial.items() if instance not in chain}
                    for instance in chain:
                        options = [(spare["vt"] != vt, form_index, spare["instance"], spare, form)
                                   for form_index, form in enumerate(forms_of(instance)) for spare in free
                                   if spare["group"] == group and spare["function"] == form[0]
                                   and spare["instance"] not in held and tied(spare, form)]
                        if options:
                            choice = min(options, key=lambda option: option[:3])
                            trial[instance] = take(instance, choice[3], choice[4])
                            held.add(choice[2])
                    trials.append(trial)
            used = {spare["instance"] for spare in taken.values()}
            for instance in cells:
                for form in forms_of(instance):
                    for spare in free:
                        if spare["function"] == form[0] and spare["instance"] not in used and tied(spare, form):
                            trials.append(dict(taken, **{instance: take(instance, spare, form)}))
                for other in cells:
                    if other > instance and taken[other]["function"] == taken[instance]["function"] \
                            and taken[other]["pin_map"] == taken[instance]["pin_map"] \
                            and cells[other]["function"] == cells[instance]["function"]:
                        trials.append(dict(taken, **{instance: taken[other], other: taken[instance]}))
            best = None
            for trial in trials:
                if len({spare["instance"] for spare in trial.values()}) != len(trial):
                    continue
                trial_score, trial_rated = rate(trial)
                if trial_score > score and (best is None or trial_score > best[0]):
                    best = (trial_score, trial_rated, trial)
            if best is None or (best[0][:2] == score[:2] and best[0][2] - score[2] < 0.5):
                break
            score, rated, taken = best
        return taken, rated

    if arguments.keep:
        taken = kept(arguments.keep)
        neighbour, paths, distance, arcs, sides = rate(taken)[1]
        report.append(f"spares kept from {arguments.keep}")
    else:
        taken, (neighbour, paths, distance, arcs, sides) = improve(assign())
    lines = [f"cell {instance} {cells[instance]['function']} -> {spare['instance']} {spare['vt']}"
             f"{' standing in' if spare['stands_for'] else ''} at ({spare['x_um']:.1f}, {spare['y_um']:.1f})"
             for instance, spare in sorted(taken.items())]
    report.extend(lines + arcs)
    for path in paths:
        report.append(f"path into {path['endpoint']}: {path['base_slack_ps']:+.1f} ps before, "
                      f"{path['added_delay_ps']:+.1f} ps added, {path['estimated_slack_ps']:+.1f} ps estimated, through "
                      + ", ".join(f"{spare['instance']} ({spare['distance_um']} um)" for spare in path["spares"]))
    for side in sorted(sides.values(), key=side_order):
        report.append(f"tap {side_line(side)} through {', '.join(side['spare_pins'])}")
    if sides:
        report.append(f"worst side slack: {side_line(min(sides.values(), key=side_order))}")
    for side in sorted(sides.values(), key=side_order):
        if "estimated_delay_ps" not in side:
            raise Stop(f"not metal-only: the tap of {side['net']} cannot be rated, {side['note']}")
        if not side["allowed"]:
            raise Stop(f"not metal-only: the tap of {side['net']} at {side['driver']['instance']} leaves its own "
                       f"paths an estimated {side['estimated_side_slack_ps']:+.1f} ps at SS "
                       f"({side['base_side_slack_ps']:+.1f} ps before, {side['estimated_delay_ps']:+.1f} ps for "
                       f"{side['added_load_ff']:.2f} fF), under the {arguments.guard:g} ps guard band")
    for path in paths:
        del path["critical_cells"]
        if path["estimated_slack_ps"] < arguments.guard:
            raise Stop(f"not metal-only: the patched path into {path['change_endpoint']} keeps an estimated "
                       f"{path['estimated_slack_ps']:+.1f} ps at SS ({path['base_slack_ps']:+.1f} ps before, "
                       f"{path['added_delay_ps']:+.1f} ps added), under the {arguments.guard:g} ps guard band")

    # nets after the patch
    names = {}
    counter = 0
    for net in sorted(nets):
        if net in cut_of_port:
            names[net] = cut_of_port[net]["base_net"]
        elif net == "tie_low":
            names[net] = None
        elif re.match(r"clock_\d+$", net):
            names[net] = neighbour["clock_net"]
        else:
            names[net] = f"eco_{cut['change']}_{counter}"
            counter += 1

    spare_rows = []
    for instance, cell in cells.items():
        spare = taken[instance]
        pins = {}
        for pin, net in cell["pins"].items():
            pins[spare["pin_map"][pin]] = names[net] if names[net] is not None else f"spare_g{spare['group']}_lo"
        for pin, level in spare["ties"].items():
            pins[pin] = f"spare_g{spare['group']}_{level}"
        row = {"instance": spare["instance"], "master": spare["master"], "function": spare["function"],
               "vt": spare["vt"], "group": int(spare["group"]), "x_um": spare["x_um"], "y_um": spare["y_um"],
               "patch_cell": instance, "pins": pins}
        if spare["stands_for"]:
            row["stands_for"] = spare["stands_for"]
        spare_rows.append(row)

    for row in spare_rows:
        row["distance_um"] = round(max(distance.get(row["instance"], [0.0])), 2)

    # a tie level that the layout has no net for yet must be made from the group's tie cell
    base_nets = set(base_loads) | {net for _, pins in base.instances.values() for net in pins.values()}
    missing_ties = sorted({net for row in spare_rows for net in row["pins"].values()
                           if re.fullmatch(r"spare_g\d+_(hi|lo)", net) and net not in base_nets})
    # The group's own tie cell is taken like a spare to drive the missing net, so that the preview,
    # the proof and the wiring of the back half treat it as one more pin to connect.
    for net in missing_ties:
        group, level = re.fullmatch(r"spare_g(\d+)_(hi|lo)", net).groups()
        function = "TIEHI" if level == "hi" else "TIELO"
        tie = next((spare for spare in spares if spare["group"] == group and spare["function"] == function), None)
        if tie is None or tie["instance"] not in base.instances:
            raise Stop(f"tie net {net} is not in {arguments.base}, and group {group} has no {function} cell to make it")
        if any(base_loads.get(other) for other in base.instances[tie["instance"]][1].values()):
            raise Stop(f"tie net {net} is not in {arguments.base}, and {tie['instance']} already drives another net")
        spare_rows.append({"instance": tie["instance"], "master": tie["master"], "function": function,
                           "vt": tie["vt"], "group": int(group), "x_um": tie["x_um"], "y_um": tie["y_um"],
                           "patch_cell": None, "pins": {"H" if level == "hi" else "L": net}, "distance_um": 0.0})
        report.append(f"tie net {net} is not in {arguments.base}, made from {tie['instance']}")

    endpoints = []
    for item in cut["changed"]:
        if item["kind"] == "new register":
            flop = next(i for i, r in registers.items() if r["instance"] == item["endpoint"].rsplit("/", 1)[0])
            endpoints.append({"endpoint": f"{taken[flop]['instance']}/D", "change_endpoint": item["endpoint"],
                              "net": names[cells[flop]["pins"]["D"]], "kind": "new register"})
        else:
            driven_by = resolve(item["port"])
            net = names[driven_by] if driven_by in names else cut_of_port[driven_by]["base_net"]
            endpoints.append({"endpoint": item["endpoint"], "net": net,
                              "old_net": item["base_net"], "kind": item["kind"]})

    flops = []
    for instance, register in registers.items():
        join = cut["joins"][register["instance"]]
        flops.append({"register": register["instance"], "spare": taken[instance]["instance"],
                      "clock_net": neighbour["clock_net"], "clock_registers": join["group"],
                      "reads": join["reads"], "read_by": join["read_by"], "group": join["group"],
                      "scan": {"chain": neighbour["chain"], "position": neighbour["position"],
                               "neighbour": neighbour["register"], "place": "after",
                               "note": "each SDFHx1 link inverts, so the chain's parity after the splice changes"}})

    for path in (arguments.base, arguments.def_path, arguments.spares):
        if path not in cut["inputs"]:
            raise Stop(f"the cut did not read {path}")

    # every tap must rest on a proof of its cone
    proved = {(record["netlist"], record["net"], record["base_net"], record["complement"]) for record in cut["proved"]}
    for item in cut["cuts"]:
        if "base_net" in item and item["tag"] != "base" and \
                (item["tag"], item["net"], item["base_net"], item["complement"]) not in proved:
            raise Stop(f"tap {item['base_net']} for {item['tag']} net {item['net']} has no proof in the cut")
    return {
        "change": cut["change"],
        "title": cut["title"],
        "inputs": cut["inputs"],
        "layout": {"netlist": arguments.base, "def": arguments.def_path, "spares": arguments.spares},
        "basis": (f"Candidate taps were found by simulation signatures over {cut['vectors']} random vectors or "
                  "by a matching driver, and each tap taken was proved by SAT equal to the net it stands for, "
                  "or to its complement, over both cones down to register outputs, ports and SRAM outputs "
                  f"({len(cut['proved'])} proved, {len(cut['refuted'])} candidates refuted, with their "
                  "counterexamples in cut.json). A difference net's cone is joined to the new netlist's "
                  "cones of its sources first. The make target then proves every patched endpoint against "
                  "the changed synthesis the same way and keeps the plan only if all are equal. Sign-off "
                  "proves the patched layout against the changed RTL."),
        "limits": {"reach_um": arguments.reach, "guard_ps": arguments.guard, "corner": "SS",
                   "wire_capacitance_ff_per_um": capacitance, "wire_resistance_kohm_per_um": resistance,
                   "slew": "each edge's arrival and slew through the Liberty tables at SS from the layout's "
                           "at the tapped drivers", "side_input_slew_ps": SLEW_PS,
                   "side_rule": "every tapped net's own paths keep the guard band"},
        "patch_functions": needed,
        "tapped_nets": tapped_nets(cut["cuts"], sides),
        "free_within_reach": available,
        "spares": spare_rows,
        "endpoints": endpoints,
        "dead": cut["dead"],
        "tie_nets_missing": missing_ties,
        "new_flops": flops,
        "paths": paths,
    }


def side_order(side):
    slack = side.get("estimated_side_slack_ps")
    if side.get("note") == "unconstrained":
        return 1, 0.0
    return 0, slack if slack is not None else float("-inf")


def tapped_nets(cuts, sides):
    nets = {}
    for item in cuts:
        if "base_net" not in item or item["base_net"] not in sides:
            continue
        entry = nets.setdefault(item["base_net"], {"net": item["base_net"], "driver": item["driver"], "read_as": []})
        entry["read_as"].append("complement" if item["complement"] else "true")
    fields = ("base_side_slack_ps", "present_load_ff", "wire_um", "added_load_ff", "drive_resistance_kohm",
              "driver_delay_ps", "slew_rise_ps", "next_stage_pin", "next_stage_delay_ps", "estimated_delay_ps",
              "estimated_side_slack_ps", "spare_pins", "note")
    return [dict(entry, read_as=sorted(set(entry["read_as"])),
                 **{field: sides[net][field] for field in fields if field in sides[net]})
            for net, entry in sorted(nets.items())]


def mean(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def scan_neighbour(cut, arguments, placed, taken, base):
    if not cut["new_registers"]:
        return {"clock_net": None, "register": None, "chain": None, "position": None}
    register = cut["new_registers"][0]
    join = cut["joins"][register["instance"]]
    if not join["group"]:
        raise Stop(f"no register of the group {register['instance']} joins is in the layout")
    chains = read_chains(arguments.chains)
    spare = taken[register["patch_instance"]]
    best = None
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            if flop in join["group"]:
                point = placed.where(flop)
                length = layout.manhattan(point, (spare["x_um"], spare["y_um"]))
                if best is None or length < best[0]:
                    best = (length, chain["chain"], position, flop)
    if best is None:
        raise Stop(f"no register of the group of {register['instance']} is on a scan chain")
    clock_net = base.instances[best[3]][1]["CLK"]
    return {"clock_net": clock_net, "register": best[3], "chain": best[1], "position": best[2]}


if __name__ == "__main__":
    main()
