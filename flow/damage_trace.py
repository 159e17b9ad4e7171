import re
import sys

from netlist import Netlist

source, damaged = sys.argv[1:3]
bit = 7
netlist = Netlist(source)
drivers = netlist.drivers()

# walk back from trace_out through buffers to its flop
net = f"trace_out[{bit}]"
while True:
    instance, _ = drivers[net]
    cell, pins = netlist.instances[instance]
    if "D" in pins:
        break
    net = pins["A"]

# replace the flop by an inverter, so that parity holds and only the depth is wrong
def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else "\\" + name + " "


text = open(source).read()
start = text.index(f" {cell} {escape(instance)}")
end = text.index(";", start) + 1
inverter = f" INVx1_ASAP7_75t_L {escape(instance)} (.A({escape(pins['D'])}), .Y({escape(pins['QN'])}));"
open(damaged, "w").write(text[:start] + inverter + text[end:])
print(f"{instance} on trace bit {bit} replaced by an inverter")
