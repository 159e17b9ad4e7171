import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failed, build, cell_models, flop_reader, here, listed_scan_flops, read_chains, without_unmodelled
from netlist import Netlist

COPIES = 4
LONGEST_CHAIN = 1200
REGISTER = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

tile_path, block_path, chains_path, work, verdict_path = sys.argv[1:6]
os.makedirs(work, exist_ok=True)


def finish(line, passed):
    print(line)
    open(verdict_path, "w").write(line + "\n")
    sys.exit(0 if passed else 1)


def tile_instances(text):
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["fluorite_mpe_quad"]:
        raise Failed(f"tile netlist defines {', '.join(modules) or 'no module'}, not fluorite_mpe_quad alone")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = body[body.index(")", body.index("module")) + 1:]
    instances = []
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell not in KEYWORDS:
            instances.append((cell, name.lstrip("\\"), pins.strip()))
    return instances


# a copy with the block's ports and no logic, its outputs low
def idle_block(netlist):
    ports = {}
    for bit, direction in netlist.ports.items():
        base, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", bit).groups()
        ports.setdefault(base, (direction, []))[1].append(int(index) if index else None)
    lines = [f"module fluorite_mpe_idle ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits[0] is not None else ""
        lines.append(f"    {direction}{width} {base};")
        if direction == "output":
            lines.append(f"    assign {base} = '0;")
    return "\n".join(lines + ["endmodule", ""])


try:
    # tile chain 16 K + j is chain j of u_mpeK
    block_chains = read_chains(chains_path, 16)
    for index, chain in enumerate(block_chains):
        if chain["length"] > LONGEST_CHAIN:
            raise Failed(f"chain {index} holds {chain['length']} flops, over {LONGEST_CHAIN}")
        if chain["clock"] not in ("core_clk", "fab_clk"):
            raise Failed(f"chain {index} is on {chain['clock']}, neither core_clk nor fab_clk")
    block = Netlist(block_path)
    scan_flops = listed_scan_flops(block, block_chains)

    # four copies of the block and no register of its own
    tile_text = open(tile_path).read()
    tile = tile_instances(tile_text)
    copies = sorted(name for cell, name, _ in tile if cell == "fluorite_mpe")
    if copies != [f"u_mpe{copy}" for copy in range(COPIES)]:
        raise Failed(f"tile holds fluorite_mpe copies {' '.join(copies) or 'none'}, not u_mpe0 to u_mpe{COPIES - 1}")
    registers = sorted(name for cell, name, _ in tile if REGISTER.match(cell))
    if registers:
        raise Failed(f"{len(registers)} registers outside the copies (e.g. {registers[0]})")

    block_instances = list(block.instances.values())
    tile_cells = [(cell, pins) for cell, _, pins in tile if cell != "fluorite_mpe"]
    models, known, read = cell_models({cell for cell, _ in block_instances + tile_cells}, work)
    block_logic = os.path.join(work, "block_logic.v")
    open(block_logic, "w").write(without_unmodelled(open(block_path).read(), block_instances, known, read))
    tile_text = without_unmodelled(tile_text, tile_cells, known, read)
    idle = os.path.join(work, "idle_block.v")
    open(idle, "w").write(idle_block(block))

    # Verilating all four copies in one model took 18 minutes, against one for the block, so
    # each copy runs in a model of its own with the other three left idle.
    runs = []
    for copy in range(COPIES):
        run = os.path.join(work, f"u_mpe{copy}")
        os.makedirs(run, exist_ok=True)
        text = tile_text
        for other in set(range(COPIES)) - {copy}:
            text, count = re.subn(rf"\bfluorite_mpe(\s+\\?u_mpe{other}\s*\()", r"fluorite_mpe_idle\1", text)
            if count != 1:
                raise Failed(f"u_mpe{other} is instantiated {count} times in the tile netlist")
        logic = os.path.join(run, "tile_logic.v")
        open(logic, "w").write(text)

        # lengths, clocks and the chains of this copy, and the places of its flops
        words = [(chain["clock"] == "fab_clk") << 16 | (other == copy) << 17 | chain["length"]
                 for other in range(COPIES) for chain in block_chains]
        open(os.path.join(run, "chains.mem"), "w").write("".join(f"{word:x}\n" for word in words))
        place = {flop: (16 * copy + index) << 16 | position for index, chain in enumerate(block_chains)
                 for position, flop in enumerate(chain["flops"])}
        open(os.path.join(run, "places.mem"), "w").write("".join(f"{place[flop]:x}\n" for flop in scan_flops))
        header = os.path.join(run, "scan_flops.svh")
        flop_reader(header, [(f"u_mpe{copy}.{flop}", f"dut.u_mpe{copy}.\\{flop} ") for flop in scan_flops])
        runs.append((run, [logic, idle, block_logic, *models, os.path.join(here, "quad_scan_shift_tb.sv")], header))

    with ThreadPoolExecutor(COPIES) as pool:
        binaries = list(pool.map(lambda run: build(run[1], [run[2]], run[0], "quad_scan_shift_tb", "quad_scan_shift",
                                                   jobs=1), runs))
except Failed as failure:
    finish(f"quad-scan-shift: FAIL, {failure}", False)

lengths = f"lengths {min(c['length'] for c in block_chains)} to {max(c['length'] for c in block_chains)}"
summaries = []
wrong = []
for (run, _, _), binary in zip(runs, binaries):
    result = subprocess.run([binary, f"+chains={run}/chains.mem", f"+places={run}/places.mem"],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    if result.returncode == 0 and re.search(r"^SHIFT PASS 16 chains", result.stdout, re.M):
        continue
    summary = re.search(r"^SHIFT FAIL (.*), chains:(.*)", result.stdout, re.M)
    if not summary:
        finish(f"quad-scan-shift: FAIL, {os.path.basename(run)} ended without a verdict (exit {result.returncode}), "
               f"{lengths}", False)
    summaries.append(f"{summary.group(1)} in {os.path.basename(run)}")
    wrong += [f"u_mpe{index // 16} chain {index % 16} (tile {index})" for index in map(int, summary.group(2).split())]

if not summaries:
    finish(f"quad-scan-shift: pass, {COPIES * len(block_chains)} chains and {COPIES * len(scan_flops)} flops of "
           f"u_mpe0 to u_mpe{COPIES - 1} shifted from the tile ports and read in place, {lengths}, "
           "each chain on its own clock", True)
shown = ", ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else "")
finish(f"quad-scan-shift: FAIL, {'; '.join(summaries)}, wrong {shown}, {lengths}", False)
