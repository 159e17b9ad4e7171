import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
from netlist import Netlist

HERE = os.path.dirname(os.path.abspath(__file__))
CONSTANTS = {"1'b0": 0, "1'b1": 1}
TIE_NET = re.compile(r"^spare_g\d+_(lo|hi)$")


class Failed(Exception):
    pass


class Design:
    """A flat netlist whose nets can be walked back to register outputs, ports and SRAM outputs."""

    def __init__(self, label, path, cells, netlist=None):
        self.label = label
        self.path = path
        self.cells = cells
        self.netlist = netlist or Netlist(path)
        self.constants = dict(CONSTANTS)
        self.trees = {}
        self.alias = dict(self.netlist.assigns)

    def index(self):
        self.drivers = {}
        for instance, (cell, pins) in self.netlist.instances.items():
            model = self.cells.get(cell)
            for pin, net in pins.items():
                output = pin in model.outputs if model else pin.startswith("rd_out")
                if output:
                    net = self.resolve(net)
                    if net in self.drivers:
                        raise Failed(f"{self.label}: {net} has two drivers, {self.drivers[net][0]} and {instance}")
                    self.drivers[net] = (instance, pin)

    def resolve(self, net):
        for _ in range(1000):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise Failed(f"{self.label}: assignment loop at {net}")

    def register(self, instance):
        cell, _ = self.netlist.instances[instance]
        model = self.cells.get(cell)
        return model is not None and model.sequential and "D" in model.inputs

    def data_net(self, instance, pin="D"):
        if instance not in self.netlist.instances:
            raise Failed(f"{self.label}: no instance {instance}")
        pins = self.netlist.instances[instance][1]
        if pin not in pins:
            raise Failed(f"{self.label}: {instance} has no net on {pin}")
        return self.resolve(pins[pin])

    # Each net is a node: ("source", key, inverted), ("constant", value) or ("cell", tree, inputs).
    def node(self, net):
        if net in self.constants:
            return ("constant", self.constants[net])
        driver = self.drivers.get(net)
        if driver is None:
            if self.netlist.ports.get(net) == "input":
                return ("source", f"port {net}", False)
            raise Failed(f"{self.label}: {net} is read but driven by nothing")
        instance, pin = driver
        cell, pins = self.netlist.instances[instance]
        model = self.cells.get(cell)
        if model is None:
            if not cell.startswith("fakeram"):
                raise Failed(f"{self.label}: no Liberty for {cell} of {instance}")
            return ("source", f"sram {instance}/{pin}", False)
        function = model.outputs[pin]
        if model.sequential:
            if not self.register(instance):
                return ("source", f"state {instance}/{pin}", False)
            if function not in ("@D", "!@D"):
                raise Failed(f"{self.label}: {cell} output {pin} is not the stored D")
            return ("source", f"register {instance}", function == "!@D")
        if function is None:
            raise Failed(f"{self.label}: {cell} output {pin} has no function")
        if (cell, pin) not in self.trees:
            self.trees[(cell, pin)] = liberty.compile_function(function)
        tree = self.trees[(cell, pin)]
        inputs = {}
        for input_pin in liberty.pins_of(tree):
            if input_pin not in pins:
                raise Failed(f"{self.label}: {instance} ({cell}) has no net on {input_pin}")
            inputs[input_pin] = self.resolve(pins[input_pin])
        return ("cell", tree, inputs, instance)

    def cone(self, root):
        nodes, stack = {}, [root]
        while stack:
            net = stack.pop()
            if net in nodes:
                continue
            nodes[net] = self.node(net)
            if nodes[net][0] == "cell":
                stack.extend(nodes[net][2].values())
        return nodes


def bind(nodes, root, design, bindings, label):
    """A cone whose input ports stand for nets of another design, with those nets' own cones put in
    their place. The cone's other nets take the label, so that no name is shared by accident."""
    def rename(net):
        node = nodes[net]
        if node[0] != "source":
            return f"{label} {net}"
        port = node[1][len("port "):] if node[1].startswith("port ") else None
        if port not in bindings:
            raise Failed(f"{label}: source {node[1]} stands for no net of {design.label}")
        return design.resolve(bindings[port])

    result = {}
    for net, node in nodes.items():
        name = rename(net)
        if node[0] == "cell":
            result[name] = ("cell", node[1], {pin: rename(input_net) for pin, input_net in node[2].items()}, node[3])
        elif node[0] == "constant":
            result[name] = node
        else:
            result.update(design.cone(name))
    return result, rename(root)


def order(nodes, root):
    done, result, stack = set(), [], [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if net in done:
            continue
        node = nodes[net]
        if expanded or node[0] != "cell":
            done.add(net)
            result.append(net)
            continue
        stack.append((net, True))
        for input_net in node[2].values():
            if input_net not in done:
                stack.append((input_net, False))
    return result


def evaluate(nodes, root, sources):
    values = {}
    for net in order(nodes, root):
        node = nodes[net]
        if node[0] == "constant":
            values[net] = node[1]
        elif node[0] == "source":
            values[net] = sources[node[1]] ^ node[2]
        else:
            values[net] = liberty.evaluate(node[1], {pin: values[n] for pin, n in node[2].items()}, 1)
    return values


def write_module(name, nodes, root, ports, complement=False):
    wires = {net: f"w{number}" for number, net in enumerate(order(nodes, root))}
    lines = [f"module {name} ({', '.join(ports.values())}, y);"]
    lines += [f"  input {port};" for port in ports.values()]
    lines += ["  output y;"] + [f"  wire {wire};" for wire in wires.values()]
    for net, wire in wires.items():
        node = nodes[net]
        if node[0] == "constant":
            expression = f"1'b{node[1]}"
        elif node[0] == "source":
            expression = ("~" if node[2] else "") + ports[node[1]]
        else:
            expression = liberty.verilog(node[1], {pin: wires[n] for pin, n in node[2].items()})
        lines.append(f"  assign {wire} = {expression};")
    lines += [f"  assign y = {'~' if complement else ''}{wires[root]};", "endmodule", ""]
    return lines


def sources_of(nodes):
    return {node[1] for node in nodes.values() if node[0] == "source"}


def apply_plan(design, plan, spare_instances):
    # spares take the plan's nets, the rest of their pins stay on their tie nets
    for spare in plan["spares"]:
        instance = spare["instance"]
        if instance not in design.netlist.instances:
            raise Failed(f"spare {instance} is not in the base netlist")
        cell, pins = design.netlist.instances[instance]
        if cell != spare["master"]:
            raise Failed(f"spare {instance} is {cell} in the base netlist, {spare['master']} in the plan")
        design.netlist.instances[instance] = (cell, dict(pins, **spare["pins"]))

    roots = []
    for endpoint in plan["endpoints"]:
        kind = endpoint["kind"]
        if kind == "new register":
            spare, pin = endpoint["endpoint"].rsplit("/", 1)
            register, _ = endpoint["change_endpoint"].rsplit("/", 1)
            if register in design.netlist.instances:
                raise Failed(f"new register {register} is already in the base netlist")
            design.netlist.instances[register] = design.netlist.instances.pop(spare)
            spare_instances.discard(spare)
            roots.append((endpoint["change_endpoint"], register, pin, endpoint["net"]))
        elif kind == "register":
            instance, pin = endpoint["endpoint"].rsplit("/", 1)
            cell, pins = design.netlist.instances[instance]
            if design.resolve(pins.get(pin, "")) != design.resolve(endpoint["old_net"]):
                raise Failed(f"{endpoint['endpoint']} is not on {endpoint['old_net']} in the base netlist")
            design.netlist.instances[instance] = (cell, dict(pins, **{pin: endpoint["net"]}))
            roots.append((endpoint["endpoint"], instance, pin, endpoint["net"]))
        elif kind == "port":
            roots.append((endpoint["endpoint"], None, None, endpoint["net"]))
        else:
            raise Failed(f"endpoint {endpoint['endpoint']} is of unknown kind {kind}")

    # Dead base cells are cut at their outputs, which leaves their nets undriven.
    for dead in plan.get("dead", []):
        cell, pins = design.netlist.instances.pop(dead["instance"])
        if cell != dead["cell"]:
            raise Failed(f"dead cell {dead['instance']} is {cell} in the base netlist, {dead['cell']} in the plan")

    # Tie nets that the layout lacks are made from the group's tie cell, so they are taken as levels.
    for net in plan.get("tie_nets_missing", []):
        level = TIE_NET.match(net)
        if not level:
            raise Failed(f"missing tie net {net} is not named for a group's level")
        design.constants[net] = 1 if level.group(1) == "hi" else 0
    return roots


# Two cones, each a pair of nodes and root, are proved equal, or complementary. The result is
# None or a counterexample, so that the cut can prove a tap with it as well as an endpoint.
def prove(out, name, patched, changed, complement=False):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    keys = sorted(sources_of(patched[0]) | sources_of(changed[0]))
    ports = {key: f"s{number}" for number, key in enumerate(keys)}
    text = write_module("patched", patched[0], patched[1], ports, complement)
    text += write_module("changed", changed[0], changed[1], ports)
    open(os.path.join(folder, "cone.v"), "w").write("\n".join(text))
    with open(os.path.join(folder, "sources.tsv"), "w") as stream:
        stream.write("".join(f"{port}\t{key}\n" for key, port in ports.items()))

    # yosys is run in the cone's folder and reads cone.v there
    run = subprocess.run(["yosys", "-q", "-l", "prove.log", "-s", os.path.join(HERE, "prove.ys")],
                         cwd=folder, capture_output=True, text=True, timeout=1800)
    log = open(os.path.join(folder, "prove.log")).read() if os.path.exists(os.path.join(folder, "prove.log")) else ""
    if run.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return len(keys), None
    if "SAT proof finished - model found: FAIL!" not in log:
        raise Failed(f"{name}: the proof did not finish, see {folder}/prove.log")

    # the counterexample, checked again by evaluating both cones here
    by_port = {port: key for key, port in ports.items()}
    assignment = {key: 0 for key in keys}
    for match in re.finditer(r"^\s*\\in_(s\d+)\s+(\d+)\s+\S+\s+([01])\s*$", log, re.M):
        assignment[by_port[match.group(1)]] = int(match.group(3))

    def differ(trial):
        return evaluate(patched[0], patched[1], trial)[patched[1]] ^ complement != \
            evaluate(changed[0], changed[1], trial)[changed[1]]

    if not differ(assignment):
        raise Failed(f"{name}: the counterexample of {folder}/prove.log does not tell the cones apart")

    # fewest sources high, so that the report names only those that matter
    for key in keys:
        if assignment[key]:
            trial = dict(assignment, **{key: 0})
            if differ(trial):
                assignment = trial
    sensitive = [key for key in keys if not differ(dict(assignment, **{key: 1 - assignment[key]}))]
    return len(keys), (assignment, sensitive, evaluate(patched[0], patched[1], assignment),
                       evaluate(changed[0], changed[1], assignment))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("base", help="final netlist of the layout without the plan")
    parser.add_argument("new", help="synthesis of the changed RTL")
    parser.add_argument("out")
    parser.add_argument("--spares", required=True, help="spare list of the base layout")
    parser.add_argument("--patched", help="netlist with the plan already wired, proved instead of the base with the plan")
    parser.add_argument("--cut", help="cut.json of the plan, to check each cut net under a counterexample")
    arguments = parser.parse_args()
    from cut import flavour_libraries
    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    try:
        plan = json.load(open(arguments.plan))
        wanted = set()
        for path in (arguments.patched or arguments.base, arguments.new):
            wanted |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M))
        cells = liberty.read_cells(flavour_libraries("SS"), wanted)
        rows = [line.rstrip("\n").split("\t") for line in open(arguments.spares)]
        if not rows or rows[0][:3] != ["group", "instance", "master"]:
            raise Failed(f"{arguments.spares} has no header of group, instance and master")
        # the group's tie cells drive the inputs that a stand-in holds, so they may be read
        spare_instances = {row[1] for row in rows[1:] if len(row) > 2 and not row[2].startswith("TIE")}

        patched = Design("patched", arguments.patched or arguments.base, cells)
        if arguments.patched:
            roots = []
            for endpoint in plan["endpoints"]:
                target = endpoint.get("change_endpoint", endpoint["endpoint"])
                instance, pin = target.rsplit("/", 1) if "/" in target else (None, None)
                roots.append((target, instance, pin, None if instance else target))
        else:
            roots = apply_plan(patched, plan, spare_instances)
        patched.index()
        changed = Design("changed", arguments.new, cells)
        changed.index()

        results = []
        for number, (endpoint, instance, pin, net) in enumerate(roots):
            patched_root = patched.resolve(net) if net else patched.data_net(instance, pin)
            changed_root = changed.data_net(instance, pin) if instance else changed.resolve(endpoint)
            patched_cone = patched.cone(patched_root)
            changed_cone = changed.cone(changed_root)

            # a spare cell in the cone that the plan did not take is still tied, so it is a fault
            stray = sorted({node[3] for node in patched_cone.values() if node[0] == "cell"} & spare_instances
                           - {spare["instance"] for spare in plan["spares"]})
            if stray:
                raise Failed(f"{endpoint}: the patched cone reads spare {stray[0]}, which the plan does not take")
            count, counterexample = prove(arguments.out, f"endpoint_{number}", (patched_cone, patched_root),
                                          (changed_cone, changed_root))
            cells_in = [sum(1 for node in cone.values() if node[0] == "cell") for cone in (patched_cone, changed_cone)]
            results.append({"endpoint": endpoint, "patched_net": patched_root, "changed_net": changed_root,
                            "patched_cells": cells_in[0], "changed_cells": cells_in[1], "sources": count,
                            "equal": counterexample is None})
            if counterexample is None:
                print(f"prove: {endpoint} equal, {cells_in[0]} patched and {cells_in[1]} changed cells "
                      f"over {count} sources")
                continue
            assignment, sensitive, patched_values, changed_values = counterexample
            results[-1].update(counterexample={key: assignment[key] for key in sorted(assignment)},
                               sensitive=sensitive, patched_value=patched_values[patched_root],
                               changed_value=changed_values[changed_root])
            failures.append(endpoint)
            print(f"prove: {endpoint} differs, patched {patched_values[patched_root]} and changed "
                  f"{changed_values[changed_root]}, {sum(assignment.values())} of {count} sources high "
                  f"(all in {arguments.out}/prove.json), of which these {len(sensitive)} decide it:")
            for key in sensitive:
                print(f"prove:   {key} = {assignment[key]}")

            # Each tapped base net is checked against the new net that the cut put in its place.
            if arguments.cut:
                cut = json.load(open(arguments.cut))
                for entry in cut["cuts"]:
                    if entry.get("tag") != "new" or "base_net" not in entry or entry.get("product"):
                        continue
                    new_net = changed.resolve(entry["net"])
                    base_net = patched.resolve(entry["base_net"])
                    if new_net not in changed_cone or base_net not in patched_cone:
                        continue
                    tapped = patched_values[base_net] ^ entry["complement"]
                    if tapped != changed_values[new_net]:
                        results[-1].setdefault("wrong_taps", []).append(
                            {"base_net": base_net, "new_net": new_net, "complement": entry["complement"]})
                        print(f"prove:   tap {base_net}{' inverted' if entry['complement'] else ''} is {tapped}, "
                              f"where the new net {new_net} is {changed_values[new_net]}")
        json.dump(results, open(os.path.join(arguments.out, "prove.json"), "w"), indent=1)
    except (Failed, KeyError, ValueError, OSError, subprocess.TimeoutExpired) as failure:
        sys.exit(f"prove: FAIL, {failure}")
    if failures:
        sys.exit(f"prove: FAIL, {len(failures)} of {len(results)} patched endpoints differ from the changed "
                 f"synthesis: {', '.join(failures)}")
    print(f"prove: pass, {len(results)} patched endpoints proved equal to the changed synthesis")


if __name__ == "__main__":
    main()
