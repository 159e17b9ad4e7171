import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import Netlist


def written_name(name, ports):
    bit = re.fullmatch(r"(\w+)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_]\w*", name) or (bit and name in ports):
        return name
    return f"\\{name} "


def main():
    plan_path, base_path, out_path = sys.argv[1:4]
    plan = json.load(open(plan_path))
    netlist = Netlist(base_path)
    text = open(base_path).read()

    # new pin connections: every pin of each spare taken, and each changed endpoint
    connections = {}
    for spare in plan["spares"]:
        if spare["instance"] not in netlist.instances:
            sys.exit(f"preview: spare {spare['instance']} is not in {base_path}")
        connections[spare["instance"]] = dict(spare["pins"])
    for endpoint in plan["endpoints"]:
        if endpoint["kind"] == "new register":
            continue
        if endpoint["kind"] == "port":
            sys.exit(f"preview: port endpoint {endpoint['endpoint']} is not handled")
        instance, pin = endpoint["endpoint"].rsplit("/", 1)
        connections.setdefault(instance, {})[pin] = endpoint["net"]

    # Each instance named is written again whole, its other pins as they were.
    instance_text = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
    written = set()

    def rewrite(match):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        if name not in connections:
            return match.group(0)
        written.add(name)
        pins = dict(netlist.instances[name][1])
        pins.update(connections[name])
        body = ",\n    ".join(f".{pin}({written_name(net, netlist.ports)})" for pin, net in sorted(pins.items()))
        return f" {cell} {written_name(name, {})} ({body});\n"

    text = instance_text.sub(rewrite, text)
    missing = sorted(set(connections) - written)
    if missing:
        sys.exit(f"preview: {len(missing)} instances not rewritten, such as {missing[0]}")
    nets = sorted({net for pins in connections.values() for net in pins.values() if net.startswith("eco_")})
    declarations = "".join(f" wire {net};\n" for net in nets)
    text = re.sub(r"^ wire ", declarations + " wire ", text, count=1, flags=re.M)
    open(out_path, "w").write(text)
    print(f"preview: {len(plan['spares'])} spares and {len(plan['endpoints'])} endpoints connected, "
          f"{len(nets)} new nets, in {out_path}")


if __name__ == "__main__":
    main()
