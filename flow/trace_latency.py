import re
import sys

from netlist import Netlist

netlist_path, verdict_path = sys.argv[1:3]
width = 265
netlist = Netlist(netlist_path)
loads = netlist.loads()
drivers = netlist.drivers()
passing = re.compile(r"(BUF|HB|INV|CKINV)")
scan_pins = ("SI", "SE")


def follow(net):
    reached, nets, front = [], {net: 0}, [(net, 0)]
    while front:
        current, inversions = front.pop()
        for instance, pin in loads.get(current, []):
            cell, pins = netlist.instances[instance]
            if passing.match(cell):
                output = pins["Y"]
                flips = inversions + cell.startswith(("INV", "CKINV"))
                if output not in nets:
                    nets[output] = flips
                    front.append((output, flips))
            elif pin not in scan_pins:
                reached.append((instance, pin, inversions))
    return reached, nets


def clock_source(instance):
    net, inversions = netlist.instances[instance][1]["CLK"], 0
    while net not in netlist.ports:
        if net not in drivers:
            return f"undriven net {net}"
        driver = drivers[net][0]
        cell, pins = netlist.instances[driver]
        if not passing.match(cell):
            return f"{cell} {driver}"
        inversions += cell.startswith(("INV", "CKINV"))
        net = pins["A"]
    return net if inversions % 2 == 0 else f"inverted {net}"


def stage(net, bit, step):
    reached, nets = follow(net)
    flops = [(i, p, n) for i, p, n in reached if p == "D" and re.match(r"(SDFH|DFFH)", netlist.instances[i][0])]
    if len(reached) != 1 or len(flops) != 1:
        others = [f"{i}/{p}" for i, p, _ in reached if (i, p, _) not in flops]
        raise ValueError(f"trace bit {bit} {step} reaches {len(flops)} flops"
                         + (f" and {len(others)} other loads ({others[0]})" if others else ""))
    if any(name.startswith("trace_out") for name in nets):
        raise ValueError(f"trace bit {bit} {step} reaches an output before two flops")
    return flops[0]


failures, flops_seen, buffers = [], set(), 0
for bit in range(width):
    try:
        first, _, inversions = stage(f"trace_in[{bit}]", bit, "input")
        second, _, more = stage(netlist.instances[first][1]["QN"], bit, "first stage")
        reached, nets = follow(netlist.instances[second][1]["QN"])
        if reached:
            raise ValueError(f"trace bit {bit} second stage also drives {reached[0][0]}/{reached[0][1]}")
        port = f"trace_out[{bit}]"
        if port not in nets:
            raise ValueError(f"trace bit {bit} second stage does not drive {port}")
        total = inversions + 1 + more + 1 + nets[port]
        if total % 2:
            raise ValueError(f"trace bit {bit} has {total} inversions")
        for flop in (first, second):
            source = clock_source(flop)
            if source != "core_clk":
                raise ValueError(f"trace bit {bit} flop {flop} is clocked through {source}")
            if flop in flops_seen:
                raise ValueError(f"trace bit {bit} shares flop {flop}")
            flops_seen.add(flop)
        buffers = max(buffers, len(nets) - 1)
    except ValueError as error:
        failures.append(str(error))

if failures:
    line = f"trace-latency: FAIL, {len(failures)} of {width} bits: {failures[0]}"
else:
    line = f"trace-latency: pass, {width} of {width} bits two core_clk flops deep, ungated, even inversions"
print("\n".join(failures[:20]))
print(line)
open(verdict_path, "w").write(line + "\n")
sys.exit(1 if failures else 0)
