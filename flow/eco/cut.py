import argparse
import glob
import hashlib
import json
import math
import os
import random
import re
import shutil
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import liberty
import prove
from netlist import Netlist

CONSTANTS = {"1'b0": 0, "1'b1": 1}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
BIASES = [(1, "and")] * 4 + [(5, "and"), (3, "and"), (3, "or"), (5, "or")]
TIMING_COLUMNS = ["pin", "arrival_ps", "required_ps", "slack_ps", "slew_ps", "load_ff",
                  "arrival_rise_ps", "arrival_fall_ps", "slew_rise_ps", "slew_fall_ps"]

# input slew taken at every pin of the estimate, about that of a lightly loaded gate at SS
SLEW_PS = 30.0


class Failed(Exception):
    pass


def flavour_libraries(corner):
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(f"{library}/asap7sc7p5t_*_{flavour}_{corner}_nldm_2*.lib*"))
    return paths


def python_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_expression(tree[1])} & m)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1])} {operator} {python_expression(tree[2])})"


class Logic:
    """A flat netlist evaluated on packed random vectors, one bit a vector."""

    def __init__(self, path, cells, vectors, seed, ignored=frozenset()):
        self.path = path
        self.netlist = Netlist(path)
        for instance in ignored:
            self.netlist.instances.pop(instance, None)
        self.cells = cells
        self.mask = (1 << vectors) - 1
        self.vectors = vectors
        self.seed = seed
        self.alias = {}
        for left, right in self.netlist.assigns:
            self.alias[left] = right
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.macros = {}
        for instance, (cell, pins) in self.netlist.instances.items():
            model = cells.get(cell)
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.is_output(cell, pin):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if model is not None and model.sequential and "D" in model.inputs:
                self.registers[instance] = cell
            elif model is None and pins:
                self.macros[instance] = cell

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise Failed(f"{self.path}: assignment loop at {net}")
        return net

    def is_output(self, cell, pin):
        model = self.cells.get(cell)
        if model is None:
            return pin.startswith("rd_out")
        return pin in model.outputs

    # Reset synchronizers and address decoders make nets that are almost never high on even
    # random bits, so that they would match nothing. The vectors are dealt out in eight equal
    # groups, and in four of them every source is high with a probability of 1/32, 1/8, 7/8 or 31/32.
    def random(self, name):
        generator = random.Random(f"{self.seed}:{name}")
        size = self.vectors // 8
        value = 0
        for group, (terms, operator) in enumerate(BIASES):
            bits = generator.getrandbits(size)
            for _ in range(terms - 1):
                bits = bits & generator.getrandbits(size) if operator == "and" else bits | generator.getrandbits(size)
            value |= bits << (group * size)
        return value

    def endpoints(self):
        result = {}
        for instance, cell in self.registers.items():
            result[f"{instance}/D"] = self.resolve(self.netlist.instances[instance][1]["D"])
        for instance, (cell, pins) in self.netlist.instances.items():
            model = self.cells.get(cell)
            if instance in self.macros:
                for pin, net in pins.items():
                    if not self.is_output(cell, pin) and pin != "clk":
                        result[f"{instance}/{pin}"] = self.resolve(net)
            elif model is not None and model.sequential and "ENA" in model.inputs:
                result[f"{instance}/ENA"] = self.resolve(pins["ENA"])
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                result[port] = self.resolve(port)
        return result

    def simulate(self, forced=None, bound=None):
        forced = forced or {}
        bound = bound or {}
        mask = self.mask
        values = {net: (mask if value else 0) for net, value in CONSTANTS.items()}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = bound[port] if port in bound else self.random(f"port:{port}")
        compiled = {}
        pending = {}
        waiting = {}
        self.undriven = set()
        for instance, (cell, pins) in self.netlist.instances.items():
            model = self.cells.get(cell)
            if instance in self.registers:
                state = self.random(f"register:{instance}")
                if instance in forced:
                    state = mask if forced[instance] else 0
                for pin, function in model.outputs.items():
                    if pin in pins:
                        net = self.resolve(pins[pin])
                        values[net] = state if function == "@D" else ~state & mask
                continue
            if model is None or model.sequential:
                for pin, net in pins.items():
                    if self.is_output(cell, pin):
                        values[self.resolve(net)] = self.random(f"output:{instance}/{pin}")
                continue
            outputs = [pin for pin in model.outputs if pin in pins]
            if not outputs:
                continue
            inputs = {pin: self.resolve(net) for pin, net in pins.items() if pin in model.inputs}
            pending[instance] = (cell, inputs, {pin: self.resolve(pins[pin]) for pin in outputs})
            for pin, function in model.outputs.items():
                if (cell, pin) not in compiled:
                    if function is None:
                        raise Failed(f"{cell} output {pin} has no function")
                    compiled[(cell, pin)] = eval(f"lambda v, m: {python_expression(liberty.compile_function(function))}")

        # nets read but not driven are taken as free inputs and reported
        for _, (cell, inputs, _) in pending.items():
            for net in inputs.values():
                if net not in values and net not in self.drivers:
                    self.undriven.add(net)
                    values[net] = self.random(f"undriven:{net}")

        ready = deque()
        count = {}
        for instance, (cell, inputs, outputs) in pending.items():
            missing = {net for net in inputs.values() if net not in values}
            count[instance] = len(missing)
            for net in missing:
                waiting.setdefault(net, []).append(instance)
            if not missing:
                ready.append(instance)
        done = 0
        while ready:
            instance = ready.popleft()
            cell, inputs, outputs = pending[instance]
            pin_values = {pin: values[net] for pin, net in inputs.items()}
            for pin, net in outputs.items():
                values[net] = compiled[(cell, pin)](pin_values, mask)
                for follower in waiting.pop(net, []):
                    count[follower] -= 1
                    if count[follower] == 0:
                        ready.append(follower)
            done += 1
        if done != len(pending):
            stuck = sorted(instance for instance, left in count.items() if left)
            raise Failed(f"{self.path}: {len(pending) - done} cells in a combinational loop or unread, "
                         f"such as {stuck[0]}")
        self.values = values
        self.pending = pending
        return values


def read_timing(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    if not rows or rows[0] != TIMING_COLUMNS:
        raise Failed(f"{path}: header is not {' '.join(TIMING_COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(TIMING_COLUMNS):
            raise Failed(f"{path} line {number}: {len(row)} fields")
        try:
            arrival, required, slack, slew, rise, fall, rise_slew, fall_slew = \
                (float(value) for value in row[1:5] + row[6:10])
        except ValueError:
            raise Failed(f"{path} line {number}: unparsed figures {' '.join(row[1:])}")
        table[row[0]] = {"arrival": arrival, "required": required, "slack": slack, "slew": slew,
                         "load": None if row[5] == "NA" else float(row[5]),
                         "edges": {"rise": (rise, rise_slew), "fall": (fall, fall_slew)}}
    if len(table) < 2:
        raise Failed(f"{path} times no pins")
    return table


class Side:
    """Setup slack left on the base paths through a tapped net once the patch adds load to it."""

    def __init__(self, logic, cells, timing, guard):
        self.logic = logic
        self.cells = cells
        self.timing = timing
        self.guard = guard

    def figures(self, pin, net):
        figures = self.timing.get(pin)
        if figures is None or figures["load"] is None:
            raise Failed(f"no timing of {pin} on {net} in the base layout")
        return figures

    def estimate(self, net, added):
        result = {"net": net, "added_load_ff": round(added, 2)}
        driver = self.logic.drivers.get(net)
        if driver is None:
            return dict(result, driver={"port": net}, allowed=False, note="an input port, whose driver has no model")
        instance, pin = driver
        cell = self.logic.netlist.instances[instance][0]
        result["driver"] = {"instance": instance, "pin": pin, "cell": cell}
        model = self.cells.get(cell)
        if model is None or not any(output == pin for _, output in model.arcs):
            return dict(result, allowed=False, note=f"{cell} has no delay arc to {pin} in the Liberty read")
        figures = self.figures(f"{instance}/{pin}", net)
        resistance, transition = model.drive(pin, SLEW_PS, figures["load"], added)

        # The slower edge also slows the next stage. Each load's delay is looked up at its own
        # load for the present slew and for the slew raised by the driver's table, and the worst
        # rise is kept. Register and SRAM inputs are left out.
        next_delay, next_pin = 0.0, None
        for load, load_pin in self.logic.loads.get(net, []):
            load_cell, load_pins = self.logic.netlist.instances[load]
            load_model = self.cells.get(load_cell)
            if load_model is None or load_model.sequential:
                continue
            for related, output in load_model.arcs:
                if related != load_pin or output not in load_pins:
                    continue
                after = self.figures(f"{load}/{output}", net)["load"]
                cost = load_model.delay(related, output, figures["slew"] + transition, after)[0] \
                    - load_model.delay(related, output, figures["slew"], after)[0]
                if next_pin is None or cost > next_delay:
                    next_delay, next_pin = cost, f"{load}/{load_pin}"
        delay = resistance * added + next_delay
        side = figures["slack"] - delay
        result.update(base_side_slack_ps=None if math.isinf(side) else round(figures["slack"], 1),
                      present_load_ff=round(figures["load"], 2), drive_resistance_kohm=round(resistance, 3),
                      driver_delay_ps=round(resistance * added, 1), slew_rise_ps=round(transition, 1),
                      next_stage_pin=next_pin, next_stage_delay_ps=round(next_delay, 1),
                      estimated_delay_ps=round(delay, 1),
                      estimated_side_slack_ps=None if math.isinf(side) else round(side, 1),
                      allowed=math.isinf(side) or side >= self.guard)
        if math.isinf(side):
            result["note"] = "unconstrained"
        return result


def side_line(side):
    driver = side["driver"]
    where = f"{driver['instance']}/{driver['pin']} ({driver['cell']})" if "instance" in driver else f"port {driver['port']}"
    if "estimated_delay_ps" not in side or side["estimated_side_slack_ps"] is None:
        return f"{side['net']} at {where}: {side.get('note')}"
    return (f"{side['net']} at {where}: {side['base_side_slack_ps']:+.1f} ps, {side['added_load_ff']:.2f} fF added "
            f"on {side['present_load_ff']:.2f}, {side['driver_delay_ps']:+.1f} ps at the driver"
            + (f" and {side['next_stage_delay_ps']:+.1f} ps at {side['next_stage_pin']}" if side["next_stage_pin"] else "")
            + f", {side['estimated_side_slack_ps']:+.1f} ps left")


def canonical(value, mask):
    return (value, False) if not value & 1 else (~value & mask, True)


def weak(value, mask, vectors, floor):
    ones = bin(value).count("1")
    return ones < floor or vectors - ones < floor


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def identifier(net):
    return "n_" + re.sub(r"\W", "_", net).strip("_")


def fan_out(logic, nets):
    reached, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in logic.loads.get(net, []):
            if instance in logic.pending:
                stack.extend(logic.pending[instance][2].values())
    return reached


def register_outputs(logic, instance, cells):
    cell, pins = logic.netlist.instances[instance]
    return {pin: logic.resolve(pins[pin]) for pin in cells[cell].outputs if pin in pins}


class Structure:
    """Nets that the vectors leave almost constant, such as decoded write strobes, cannot be matched
    by signature. Such a net of the new logic is matched instead by its driver: a base cell of the
    same function on equal inputs drives an equal net."""

    def __init__(self, base, base_values, cells, mask, vectors, floor):
        self.cells = cells
        self.mask = mask
        self.vectors = vectors
        self.floor = floor
        self.trees = {}
        self.base_class = {}
        for net, value in base_values.items():
            self.base_class[net] = self.signature_class(net, value)
        self.table = {}
        for instance, (cell, inputs, outputs) in base.pending.items():
            for pin, net in outputs.items():
                key = self.key(cell, pin, [self.base_class.get(input_net) for input_net in inputs.values()],
                               list(inputs))
                if key is None:
                    continue
                classes, truth, full = key
                self.table.setdefault((classes, truth), []).append((False, net))
                self.table.setdefault((classes, truth ^ full), []).append((True, net))
        self.new_class = {}

    def signature_class(self, net, value):
        if net in CONSTANTS:
            return ("constant", CONSTANTS[net]), False
        if weak(value, self.mask, self.vectors, self.floor):
            return ("net", net), False
        key, complement = canonical(value, self.mask)
        return ("signature", key), complement

    # the cell's truth table over the distinct classes of its inputs, each input's polarity folded in
    def key(self, cell, pin, classes, pins):
        if any(entry is None for entry in classes):
            return None
        distinct = sorted({entry[0] for entry in classes if entry[0][0] != "constant"})
        if len(distinct) > 6:
            return None
        full = (1 << (1 << len(distinct))) - 1
        patterns = {}
        for position, name in enumerate(distinct):
            patterns[name] = sum(1 << row for row in range(1 << len(distinct)) if row >> position & 1)
        values = {}
        for input_pin, (name, complement) in zip(pins, classes):
            value = (full if name[1] else 0) if name[0] == "constant" else patterns[name]
            values[input_pin] = value ^ full if complement else value
        if (cell, pin) not in self.trees:
            self.trees[(cell, pin)] = liberty.compile_function(self.cells[cell].outputs[pin])
        return tuple(distinct), liberty.evaluate(self.trees[(cell, pin)], values, full), full

    def new_net_class(self, logic, values, index, net):
        if net in self.new_class:
            return self.new_class[net]
        self.new_class[net] = None
        found = None
        if net in CONSTANTS:
            found = ("constant", CONSTANTS[net]), False
        elif not weak(values[net], self.mask, self.vectors, self.floor):
            key, complement = canonical(values[net], self.mask)
            found = (("signature", key), complement) if key in index else None
        else:
            matches = self.candidates(logic, values, index, net)
            if matches:
                complement, base_net = matches[0]
                name, base_complement = self.base_class[base_net]
                found = name, base_complement != complement
        self.new_class[net] = found
        return found

    def candidates(self, logic, values, index, net):
        driver = logic.drivers.get(net)
        if driver is None or driver[0] not in logic.pending:
            return []
        cell, inputs, outputs = logic.pending[driver[0]]
        classes = [self.new_net_class(logic, values, index, input_net) for input_net in inputs.values()]
        key = self.key(cell, driver[1], classes, list(inputs))
        if key is None:
            return []
        return self.table.get(key[:2], [])


class Proof:
    """Each tap's base net proved equal to the new net that it stands for, or to its complement, over
    both cones down to register outputs, ports and SRAM outputs."""

    def __init__(self, base, new, cells, out):
        self.designs = {"base": prove.Design("base", base.path, cells, base.netlist),
                        "new": prove.Design("new", new.path, cells, new.netlist)}
        for design in self.designs.values():
            design.index()
        self.bindings = {}
        self.out = out
        shutil.rmtree(out, ignore_errors=True)
        self.results = {}
        self.proved = []
        self.refuted = []

    # A difference net's cone ends at the ports of the differences netlist, each of which stands
    # for a net of the new netlist, so the new cones of those nets are put in before the proof.
    def add_difference(self, logic, bindings):
        self.designs["difference"] = prove.Design("difference", logic.path, logic.cells, logic.netlist)
        self.designs["difference"].index()
        self.bindings = bindings

    def new_cone(self, tag, net):
        design = self.designs[tag]
        root = design.resolve(net)
        nodes = design.cone(root)
        if tag == "difference":
            nodes, root = prove.bind(nodes, root, self.designs["new"], self.bindings, "difference")
        return nodes, root

    def check(self, tag, net, base_net, complement):
        key = (tag, net, base_net, complement)
        if key in self.results:
            return self.results[key]
        base = self.designs["base"]
        base_root = base.resolve(base_net)
        new_nodes, new_root = self.new_cone(tag, net)
        name = f"tap_{len(self.results)}"
        count, counterexample = prove.prove(self.out, name, (base.cone(base_root), base_root),
                                            (new_nodes, new_root), complement)
        record = {"netlist": tag, "net": net, "base_net": base_net, "complement": complement,
                  "sources": count, "folder": os.path.join(self.out, name)}
        if counterexample is None:
            self.proved.append(record)
        else:
            assignment, deciding, base_values, new_values = counterexample
            record["counterexample"] = {"high": sorted(source for source, level in assignment.items() if level),
                                        "deciding": {source: assignment[source] for source in deciding},
                                        "base_value": base_values[base_root] ^ complement,
                                        "new_value": new_values[new_root]}
            self.refuted.append(record)
        self.results[key] = counterexample is None
        return self.results[key]


class Walk:
    """Cells of the new logic between the changed endpoints and nets that the layout already has."""

    def __init__(self, base, base_values, arguments, distance, side, budget, structure, proof):
        self.proof = proof
        self.distance = distance
        self.structure = structure
        self.side = side
        self.budget = budget
        self.rated = {}
        self.passed = []
        self.mask = base.mask
        self.vectors = arguments.vectors
        self.floor = arguments.floor
        self.index = {}
        for net, value in base_values.items():
            if net in CONSTANTS or weak(value, self.mask, self.vectors, self.floor):
                continue
            key, complement = canonical(value, self.mask)
            self.index.setdefault(key, []).append((complement, net))
        self.cuts = {}
        self.taken = []

    # Of several equal or complementary base nets, such as the copies behind a buffer tree or a
    # net and its inverter, the one that keeps the most setup slack on its own paths under the
    # budgeted load is taken. Slack beyond twice the guard band counts as plenty, and the one driven
    # nearest the changed endpoints is then taken, because a far tap lengthens the patch.
    def rate(self, net):
        if net not in self.rated:
            self.rated[net] = self.side.estimate(net, self.budget)
        return self.rated[net]

    # Candidates are tried in their rank, and the first whose cone is proved equal to the new net's,
    # or complementary, is taken. A signature or a matching driver alone proves nothing: a decoded
    # write strobe that the vectors never raise looks like a constant or like the reset beside it.
    def match(self, tag, logic, values, net):
        value = values[net]
        if not weak(value, self.mask, self.vectors, self.floor):
            key, complement = canonical(value, self.mask)
            candidates = self.index.get(key)
        elif logic is not None:
            complement = False
            candidates = self.structure.candidates(logic, values, self.index, net)
        else:
            return None
        if not candidates:
            return None

        def rank(entry):
            side = self.rate(entry[1])
            slack = side.get("estimated_side_slack_ps")
            left = math.inf if side.get("note") == "unconstrained" else slack if slack is not None else -math.inf
            return not side["allowed"], -min(left, 2 * self.side.guard), self.distance(entry[1]), entry[0] != complement
        for base_complement, base_net in sorted(candidates, key=rank):
            if self.proof.check(tag, net, base_net, complement != base_complement):
                return base_net, complement != base_complement, self.rate(base_net)
        return None

    def cut_base(self, net):
        self.cuts[("base", net)] = {"base_net": net, "complement": False}

    def walk(self, tag, logic, values, nets, blocked=frozenset(), known_registers=frozenset()):
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if (tag, net) in seen:
                continue
            seen.add((tag, net))
            if net in CONSTANTS:
                self.cuts[(tag, net)] = {"constant": CONSTANTS[net]}
                continue
            driver = logic.drivers.get(net)
            is_new_register = driver is not None and driver[0] in logic.registers and driver[0] not in known_registers
            structural = logic if tag == "new" else None
            found = None if net in blocked or is_new_register else self.match(tag, structural, values, net)

            # A tap that would take its base paths under the guard band is passed by, and the walk
            # goes on through the new logic's driver. At a register or source it must be taken,
            # and the plan then stops.
            walkable = driver is not None and driver[0] in logic.pending
            if found and (found[2]["allowed"] or not walkable):
                self.cuts[(tag, net)] = {"base_net": found[0], "complement": found[1]}
                continue
            if found and found[2] not in self.passed:
                self.passed.append(found[2])
            if driver is None:
                raise Failed(f"{tag} net {net} matches no base net and has no driver")
            instance = driver[0]
            if is_new_register:
                continue
            if instance in logic.registers:
                raise Failed(f"register {instance} output {net} matches no base net")
            if instance not in logic.pending:
                raise Failed(f"{tag} net {net} is driven by {instance}, which is neither logic nor a register")
            if (tag, instance) not in [(t, i) for t, _, i in self.taken]:
                self.taken.append((tag, logic, instance))
                queue.extend(logic.pending[instance][1].values())


def cone(logic, root):
    cells, sources, stack, seen = [], set(), [root], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = logic.drivers.get(net)
        if driver is None or driver[0] not in logic.pending:
            sources.add(net)
            continue
        if driver[0] not in cells:
            cells.append(driver[0])
            stack.extend(logic.pending[driver[0]][1].values())
    return cells, sources


def write_differences(path, new, cells, rectified):
    """Each rectified endpoint's two cofactors on the new register, from the registers and ports
    up, and their difference, for synthesis to reduce. Another output is high where setting the
    register would clear the endpoint, so that synthesis shows it constant low when the endpoint
    can only rise."""
    sources = {}
    body = []
    outputs = []
    for number, item in enumerate(rectified):
        register = item["register"]
        reading = item["reading"]
        cone_cells, cone_sources = cone(new, item["new_net"])
        outputs_of_register = register_outputs(new, register, cells)
        for net in sorted(cone_sources):
            if net in CONSTANTS or net in outputs_of_register.values():
                continue
            sources.setdefault(net, f"source_{len(sources)}")
        shared = set()
        for value in (0, 1):
            def name(net):
                if net in CONSTANTS:
                    return f"1'b{CONSTANTS[net]}"
                for pin, output in outputs_of_register.items():
                    if net == output:
                        high = value if new.cells[new.netlist.instances[register][0]].outputs[pin] == "@D" else 1 - value
                        return f"1'b{high}"
                if net in sources:
                    return sources[net]
                return identifier(net) + (f"_{number}_{value}" if net in reading else "")
            for instance in cone_cells:
                cell, inputs, outs = new.pending[instance]
                if all(net not in reading for net in outs.values()):
                    if instance in shared:
                        continue
                    shared.add(instance)
                for pin, net in outs.items():
                    tree = liberty.compile_function(cells[cell].outputs[pin])
                    body.append((name(net), liberty.verilog(tree, {p: name(n) for p, n in inputs.items()})))
            item[f"cofactor_{value}"] = name(item["new_net"])
        outputs += [f"difference_{number}", f"falling_{number}"]
        body.append((f"difference_{number}", f"{item['cofactor_1']} ^ {item['cofactor_0']}"))
        body.append((f"falling_{number}", f"{item['cofactor_0']} & ~{item['cofactor_1']}"))
    body = list(dict.fromkeys(body))
    declared = sorted({left for left, _ in body} - set(outputs))
    text = [f"module eco_difference ({', '.join(list(sources.values()) + outputs)});"]
    text += [f"  input {port};" for port in sources.values()]
    text += [f"  output {port};" for port in outputs]
    text += [f"  wire {wire};" for wire in declared]
    text += [f"  assign {left} = {right};" for left, right in body] + ["endmodule", ""]
    open(path, "w").write("\n".join(text))
    return {port: net for net, port in sources.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("change")
    parser.add_argument("out")
    parser.add_argument("--stage", choices=["differences", "patch"], required=True)
    parser.add_argument("--spares", required=True, help="spare list, whose cells are no part of the base logic")
    parser.add_argument("--timing", help="setup timing of every cell output in the layout")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--guard", type=float, default=30.0)
    parser.add_argument("--def", dest="def_path", required=True, help="placed base layout")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--floor", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.vectors % 8:
        sys.exit("cut: FAIL, the vectors must come in eight equal groups")
    os.makedirs(arguments.out, exist_ok=True)
    change = json.load(open(arguments.change))
    differences_netlist = os.path.join(arguments.out, "differences", "eco_difference.v")

    # the layout may be rebuilt while this runs, so each input is known by its digest
    digests = {path: digest(path) for path in (arguments.base, arguments.def_path, arguments.spares) if path}

    try:
        wanted = set()
        paths = [arguments.base, arguments.new] + ([differences_netlist] if arguments.stage == "patch" else [])
        for path in paths:
            if os.path.exists(path):
                wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M))
        if arguments.spares:
            wanted |= {line.split("\t")[2] for line in open(arguments.spares) if line.count("\t") > 2}
        cells = liberty.read_cells(flavour_libraries("SS"), wanted)
        rows = [line.rstrip("\n").split("\t") for line in open(arguments.spares)]
        if not rows or rows[0][:3] != ["group", "instance", "master"]:
            raise Failed(f"{arguments.spares} has no header of group, instance and master")
        spares = {row[1] for row in rows[1:] if len(row) > 2}
        spare_masters = {row[2] for row in rows[1:] if len(row) > 2 and not row[2].startswith("TIE")}
        missing = sorted(spare_masters - set(cells))
        if not spares or missing:
            raise Failed(f"{arguments.spares} lists no spares" if not spares else f"no Liberty for spare {missing[0]}")
        base = Logic(arguments.base, cells, arguments.vectors, arguments.seed, spares)
        new = Logic(arguments.new, cells, arguments.vectors, arguments.seed)
        base_values = base.simulate()
        new_values = new.simulate()
        mask = base.mask
        print(f"cut: {len(base.netlist.instances)} base cells, {len(new.netlist.instances)} new cells, "
              f"{arguments.vectors} vectors, {len(base.undriven)} and {len(new.undriven)} undriven nets")

        # new registers and the nets that read them
        added = [instance for instance in new.registers if instance not in base.registers]
        reach = {instance: fan_out(new, register_outputs(new, instance, cells).values()) for instance in added}
        reading = set().union(*reach.values()) if reach else set()

        # Changed endpoints. One that reads a new register differs only when that register is set,
        # which random values reach too rarely at decoded reads, so it is taken as changed outright.
        base_ends = base.endpoints()
        new_ends = new.endpoints()
        removed = sorted(set(base_ends) - set(new_ends))
        if removed:
            raise Failed(f"{len(removed)} endpoints of the layout are gone from the new netlist, such as {removed[0]}")
        changed = []
        for key, net in sorted(new_ends.items()):
            if key not in base_ends:
                changed.append({"endpoint": key, "kind": "new register", "new_net": net})
            elif new_values[net] != base_values[base_ends[key]] or net in reading:
                changed.append({"endpoint": key, "kind": "port" if "/" not in key else "register",
                                "new_net": net, "base_net": base_ends[key]})
        if not changed:
            raise Failed("no endpoint differs: the change has no effect on the netlist")
        print(f"cut: {len(changed)} changed endpoints: " + ", ".join(item["endpoint"] for item in changed))

        # An endpoint that reads one new register and equals its old net while that register is clear
        # is mended at the old net: new = old ^ (register & difference). The difference of the two
        # cofactors is small where the register only joins a decoded read.
        rectified = []
        if added:
            zero = Logic.simulate(new, forced={instance: 0 for instance in added})
            new.simulate()
            for item in changed:
                if "base_net" not in item or item["new_net"] not in reading:
                    continue
                readers = [instance for instance in added if item["new_net"] in reach[instance]]
                if len(readers) == 1 and zero[item["new_net"]] == base_values[item["base_net"]]:
                    item["rectify"] = {"register": readers[0], "old_net": item["base_net"]}
                    rectified.append(dict(item, register=readers[0], reading=reach[readers[0]]))

        if arguments.stage == "differences":
            for name in ("differences.v", "differences.json"):
                if os.path.exists(os.path.join(arguments.out, name)):
                    os.remove(os.path.join(arguments.out, name))
            if rectified:
                sources = write_differences(os.path.join(arguments.out, "differences.v"), new, cells, rectified)
                json.dump(sources, open(os.path.join(arguments.out, "differences.json"), "w"), indent=1)
            print(f"cut: {len(rectified)} endpoints mended at their old nets: "
                  + (", ".join(item["endpoint"] for item in rectified) or "none"))
            return

        # walk back from every changed endpoint
        # distance of a base net's driver from the changed endpoints and the new flops' groups
        placed = layout.Def(arguments.def_path, layout.macro_sizes())
        anchors = [placed.where(item["endpoint"].rsplit("/", 1)[0]) for item in changed if "base_net" in item]
        anchors += [placed.where(name) for name in base.registers if added and re.match(change["flop_group"], name)]
        anchors = [point for point in anchors if point is not None]
        if not anchors:
            raise Failed("no changed endpoint or group register is placed")
        centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))

        def distance(net):
            driver = base.drivers.get(net)
            point = placed.where(driver[0] if driver else net)
            return layout.manhattan(point, centre) if point else 1e9

        # walk back from every changed endpoint, the rectified ones through their synthesized difference
        # Each candidate tap is rated for the largest spare input at the far end of the reach. The plan
        # rates the taps taken again with the spares it chooses.
        if not arguments.timing or not os.path.exists(arguments.timing):
            raise Failed(f"no timing of the layout's cell outputs {arguments.timing or ''}")
        resistance, capacitance = layout.wire_figures()
        budget = capacitance * arguments.reach + max(max(cells[master].inputs.values()) for master in spare_masters)
        side = Side(base, cells, read_timing(arguments.timing), arguments.guard)
        structure = Structure(base, base_values, cells, mask, arguments.vectors, arguments.floor)
        proof = Proof(base, new, cells, os.path.join(arguments.out, "taps"))
        walk = Walk(base, base_values, arguments, distance, side, budget, structure, proof)
        if rectified:
            if not os.path.exists(differences_netlist):
                raise Failed(f"no synthesized differences in {differences_netlist}")
            sources = json.load(open(os.path.join(arguments.out, "differences.json")))
            difference = Logic(differences_netlist, cells, arguments.vectors, arguments.seed)
            difference_values = difference.simulate(bound={port: new_values[net] for port, net in sources.items()})
            proof.add_difference(difference, sources)
        for item in changed:
            if "rectify" in item:
                number = [r["endpoint"] for r in rectified].index(item["endpoint"])
                falling = difference.resolve(f"falling_{number}")
                _, leaves = cone(difference, falling)
                rising = not any(leaf in difference.netlist.ports for leaf in leaves) and difference_values[falling] == 0
                item["rectify"]["form"] = "or" if rising else "xor"
                item["difference_net"] = difference.resolve(f"difference_{number}")
                walk.cut_base(item["base_net"])
                walk.walk("difference", difference, difference_values, [item["difference_net"]])
            else:
                walk.walk("new", new, new_values, [item["new_net"]], reading, base.registers)
        new_registers = []
        for instance in added:
            cell, pins = new.netlist.instances[instance]
            new_registers.append({"instance": instance, "cell": cell, "outputs": register_outputs(new, instance, cells),
                                  "polarity": cells[cell].outputs, "d_net": new.resolve(pins["D"]),
                                  "clock_net": new.resolve(pins["CLK"])})
        cuts = walk.cuts

        # registers that the new flops read and that read them
        joins = {}
        for register in new_registers:
            _, sources_read = cone(new, register["d_net"])
            reads = {new.drivers[net][0] for net in sources_read if net in new.drivers and new.drivers[net][0] in new.registers}
            read_by = {instance for net in fan_out(new, register["outputs"].values())
                       for instance, pin in new.loads.get(net, []) if instance in new.registers and pin == "D"}
            group = sorted(name for name in base.registers if re.match(change["flop_group"], name))
            joins[register["instance"]] = {"reads": sorted(reads - {register["instance"]}),
                                           "read_by": sorted(read_by - {register["instance"]}), "group": group}

        # base logic left without loads once the changed endpoints leave their old nets
        load_count = {net: len(loads) for net, loads in base.loads.items()}
        kept = {cut["base_net"] for cut in cuts.values() if "base_net" in cut}
        dead = []
        stack = []
        for item in changed:
            if "base_net" in item:
                load_count[item["base_net"]] -= 1
                stack.append(item["base_net"])
        while stack:
            net = stack.pop()
            if load_count.get(net, 0) > 0 or net in kept or net in base.netlist.ports:
                continue
            driver = base.drivers.get(net)
            if driver is None or driver[0] not in base.pending or driver[0] in dead:
                continue
            cell, inputs, outputs = base.pending[driver[0]]
            if any(load_count.get(output, 0) > 0 or output in kept for output in outputs.values()):
                continue
            dead.append(driver[0])
            for input_net in inputs.values():
                load_count[input_net] -= 1
                stack.append(input_net)
    except (Failed, prove.Failed, KeyError, ValueError, OSError, prove.subprocess.TimeoutExpired) as failure:
        sys.exit(f"cut: FAIL, {failure}")

    # the patch as a module of its own, on the cut nets
    names = {}

    def name(tag, net):
        return names.setdefault((tag, net), identifier(f"{tag}_{net}"))

    # One port for each base net, whichever cut nets stand for it or its complement, so that
    # synthesis shares the cells that read the same nets.
    ports_in, ports_out, body = [], [], []
    port_of = {}
    for (tag, net), cut in sorted(cuts.items()):
        if "constant" in cut:
            body.append(f"  assign {name(tag, net)} = 1'b{cut['constant']};")
            continue
        if cut["base_net"] not in port_of:
            port_of[cut["base_net"]] = f"cut_{len(ports_in)}"
            ports_in.append(port_of[cut["base_net"]])
        cut["port"] = port_of[cut["base_net"]]
        body.append(f"  assign {name(tag, net)} = {'~' if cut['complement'] else ''}{cut['port']};")
    for tag, logic, instance in walk.taken:
        cell, inputs, outputs = logic.pending[instance]
        for pin, net in outputs.items():
            tree = liberty.compile_function(cells[cell].outputs[pin])
            body.append(f"  assign {name(tag, net)} = {liberty.verilog(tree, {p: name(tag, n) for p, n in inputs.items()})};")

    # A new register is written as the spare flop itself, because synthesis has no plain flop to
    # map it to. Its scan pins stay on the group's tie-low net.
    clocks = []
    states = {}
    for number, register in enumerate(new_registers):
        clock = f"clock_{number}"
        clocks.append(clock)
        flop = f"eco_flop_{number}"
        register["clock_port"] = clock
        register["patch_instance"] = flop
        output = f"flop_{number}_qn"
        states[register["instance"]] = f"~{output}"
        body.append(f"  wire {output};")
        body.append(f"  {SPARE_FLOP} {flop} (.CLK({clock}), .D({name('new', register['d_net'])}), "
                    f".SE(tie_low), .SI(tie_low), .QN({output}));")
        for pin, net in register["outputs"].items():
            body.append(f"  assign {name('new', net)} = {'' if register['polarity'][pin] == '!@D' else '~'}{output};")
    if new_registers:
        clocks.append("tie_low")
    for number, item in enumerate(changed):
        if item["kind"] == "new register":
            continue
        port = f"end_{number}"
        item["port"] = port
        ports_out.append(port)
        if "rectify" in item:
            # Keep the difference as a net of its own. Synthesis builds the patch for area and
            # otherwise folds the new register into the far end of the difference's chain, which
            # put seven cells between the flop and resp_data[7] in the trial.
            state = states[item["rectify"]["register"]]
            operator = "|" if item["rectify"]["form"] == "or" else "^"
            kept = f"kept_{number}"
            body.append(f"  (* keep *) wire {kept};")
            body.append(f"  assign {kept} = {name('difference', item['difference_net'])};")
            body.append(f"  assign {port} = {name('base', item['base_net'])} {operator} ({state} & {kept});")
        else:
            body.append(f"  assign {port} = {name('new', item['new_net'])};")
    declared = sorted(set(names.values()))
    text = [f"module eco_patch ({', '.join(clocks + ports_in + ports_out)});"]
    text += [f"  input {port};" for port in clocks + ports_in]
    text += [f"  output {port};" for port in ports_out]
    text += [f"  wire {wire};" for wire in declared]
    text += body + ["endmodule", ""]
    open(os.path.join(arguments.out, "patch.v"), "w").write("\n".join(text))

    # where each cut net comes from, and what each changed endpoint is, in the layout
    for cut in cuts.values():
        if "base_net" not in cut:
            continue
        driver = base.drivers.get(cut["base_net"])
        if driver is not None:
            cut["driver"] = {"instance": driver[0], "pin": driver[1], "cell": base.netlist.instances[driver[0]][0]}
        elif cut["base_net"] in base.netlist.ports:
            cut["driver"] = {"port": cut["base_net"]}
        else:
            sys.exit(f"cut: FAIL, base net {cut['base_net']} has no driver")
    for item in changed:
        if "/" in item["endpoint"]:
            instance, pin = item["endpoint"].rsplit("/", 1)
            item.update(instance=instance, pin=pin, cell=new.netlist.instances[instance][0])

    result = {
        "change": change["name"],
        "title": change["title"],
        "inputs": digests,
        "vectors": arguments.vectors,
        "seed": arguments.seed,
        "changed": changed,
        "cuts": [dict(cut, tag=tag, net=net) for (tag, net), cut in sorted(cuts.items())],
        "taps": [walk.rate(net) for net in port_of],
        "passed": walk.passed,
        "proved": proof.proved,
        "refuted": proof.refuted,
        "tap_budget_ff": round(budget, 2),
        "patch_cells": [{"netlist": tag, "instance": instance, "cell": logic.pending[instance][0]}
                        for tag, logic, instance in walk.taken],
        "new_registers": new_registers,
        "joins": joins,
        "dead": [{"instance": instance, "cell": base.netlist.instances[instance][0]} for instance in dead],
    }
    json.dump(result, open(os.path.join(arguments.out, "cut.json"), "w"), indent=1)

    # pins whose timing the plan reads: cut drivers, changed endpoints and the new flops' groups
    pins = []
    for cut in result["cuts"]:
        driver = cut.get("driver", {})
        if "instance" in driver:
            pins.append(f"{driver['instance']}/{driver['pin']}")
    for item in changed:
        if item["kind"] == "register":
            pins += [item["endpoint"], f"{item['instance']}/CLK"]
    for join in joins.values():
        for register in join["group"]:
            pins += [f"{register}/D", f"{register}/CLK"]
    open(os.path.join(arguments.out, "pins.txt"), "w").write("".join(f"{pin}\n" for pin in dict.fromkeys(pins)))

    for record in proof.refuted:
        example = record["counterexample"]
        deciding = list(example["deciding"].items())
        print(f"cut: refuted {record['base_net']}{' inverted' if record['complement'] else ''} for "
              f"{record['netlist']} net {record['net']}: {example['base_value']} where the new net is "
              f"{example['new_value']}, with {len(example['high'])} sources high, {len(deciding)} deciding, such as "
              + ", ".join(f"{source} = {level}" for source, level in deciding[:4]))
    for side in walk.passed:
        print(f"cut: passed by {side_line(side)}")
    for net in port_of:
        print(f"cut: tap {side_line(walk.rate(net))}")
    cut_nets = sum(1 for cut in cuts.values() if "base_net" in cut)
    print(f"cut: {len(proof.proved)} taps proved and {len(proof.refuted)} refuted over their cones")
    print(f"cut: {cut_nets} cut nets on {len(port_of)} base nets "
          f"({sum(1 for cut in cuts.values() if cut.get('complement'))} complemented), "
          f"{len(walk.taken)} cells of the new logic and {len(new_registers)} new registers in the patch, "
          f"{len(rectified)} endpoints mended at their old nets, {len(dead)} base cells left dead")


if __name__ == "__main__":
    main()
