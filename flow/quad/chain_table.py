import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
from netlist import Netlist

COPIES = 4
CHAINS = 16
# port buffers of the tile, with the cells that invert
PASSING = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"(INV|CKINV)")


class Failed(Exception):
    pass


def read_chains(path):
    chains = []
    for line in open(path):
        header = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            index, clock, length, port_in, port_out = header.groups()
            if not index == port_in == port_out or int(index) != len(chains):
                raise Failed(f"{path}: chain {index} is out of order or crosses ports")
            chains.append({"clock": clock, "length": int(length), "flops": 0})
        elif line.strip():
            if not chains:
                raise Failed(f"{path}: a flop stands before the first chain")
            chains[-1]["flops"] += 1
    if len(chains) != CHAINS:
        raise Failed(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for index, chain in enumerate(chains):
        if chain["flops"] != chain["length"]:
            raise Failed(f"{path}: chain {index} lists {chain['flops']} flops under a length of {chain['length']}")
    return chains


# Each tile port reaches its copy's pin through port buffers alone, and the inverters among
# them are counted.
class Tile:
    def __init__(self, path):
        self.instances = Netlist(path).instances
        self.loads, self.drivers = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if cell == "fluorite_mpe":
                    kind = "output" if pin.startswith(("scan_out", "trace_out", "res_", "cmd_ready", "ifm_ready")) else "input"
                else:
                    kind = "output" if pin in ("Y", "H", "L", "QN", "Q", "CON", "SN") else "input"
                (self.drivers if kind == "output" else self.loads).setdefault(net, []).append((name, cell, pin))

    def forward(self, net):
        inversions = 0
        for _ in range(64):
            loads = self.loads.get(net, [])
            if len(loads) != 1:
                raise Failed(f"net {net} has {len(loads)} loads, not one on the way to a copy")
            name, cell, pin = loads[0]
            if cell == "fluorite_mpe":
                return name, pin, inversions
            if not PASSING.match(cell) or pin != "A":
                raise Failed(f"net {net} enters {name} ({cell}) on {pin}, not a port buffer")
            inversions += bool(INVERTING.match(cell))
            net = self.instances[name][1]["Y"]
        raise Failed(f"no copy within 64 cells of {net}")

    def backward(self, net):
        inversions = 0
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise Failed(f"net {net} has {len(drivers)} drivers")
            name, cell, pin = drivers[0]
            if cell == "fluorite_mpe":
                return name, pin, inversions
            if not PASSING.match(cell):
                raise Failed(f"net {net} is driven by {name} ({cell}), not a port buffer")
            inversions += bool(INVERTING.match(cell))
            net = self.instances[name][1]["A"]
        raise Failed(f"no copy within 64 cells of {net}")


def main():
    tile_path, base_chains_path, chains_path, table_path = sys.argv[1:5]
    try:
        base, chains = read_chains(base_chains_path), read_chains(chains_path)
        tile = Tile(tile_path)
        rows = []
        for copy in range(COPIES):
            for index, chain in enumerate(chains):
                port = CHAINS * copy + index
                entry = tile.forward(f"scan_in[{port}]")
                leaving = tile.backward(f"scan_out[{port}]")
                expected = (f"u_mpe{copy}", f"scan_in[{index}]")
                if entry[:2] != expected or leaving[:2] != (f"u_mpe{copy}", f"scan_out[{index}]"):
                    raise Failed(f"tile chain {port} runs from {'/'.join(entry[:2])} to {'/'.join(leaving[:2])}, "
                                 f"not through chain {index} of u_mpe{copy}")
                inversions = chain["length"] + entry[2] + leaving[2]
                rows.append((port, copy, index, chain["clock"], base[index]["length"], chain["length"],
                             entry[2] + leaving[2], "inverted" if inversions % 2 else "true"))
    except (Failed, OSError, KeyError) as error:
        sys.exit(f"chain table: {error}")

    lines = [f"{'chain':>5} {'copy':<7}{'block':>6} {'clock':<9}{'length_1.3':>11}{'length':>8}{'grown':>6}"
             f"{'port_inverters':>15}  scan_out"]
    for port, copy, index, clock, released, length, inverters, out in rows:
        lines.append(f"{port:5d} u_mpe{copy:<2}{index:6d} {clock:<9}{released:11d}{length:8d}{length - released:6d}"
                     f"{inverters:15d}  {out}")
    open(table_path, "w").write("\n".join(lines) + "\n")
    grown = sorted({row[2] for row in rows if row[5] != row[4]})
    print(f"chain table: {len(rows)} chains, block chains {', '.join(map(str, grown)) or 'none'} grown in every copy, "
          f"{sum(1 for row in rows if row[7] == 'inverted')} with scan_out inverted")


if __name__ == "__main__":
    main()
