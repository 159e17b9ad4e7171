import bisect
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failed, cell_models, here, listed_scan_flops, read_chains, without_unmodelled
from netlist import Netlist

COPIES = 4
BLOCK_CHAINS = 16
CHAINS = COPIES * BLOCK_CHAINS
LONGEST_CHAIN = 1200
CLOCKS = ("core_clk", "fab_clk")
REGISTER = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

# tester program: both resets for their minimum length, then three loads of the longest chain
RESET_CYCLES = 64
SETTLE_CYCLES = 4
LOADS = 3
# fab_clk skips one pulse in eight, so a chain on the wrong clock falls out of step
FAB_SKIP = 8
# the flops are read every 41 shift cycles once they are first filled
READ_EVERY = 41
# a source is matched on its first 256 bits before the whole stream is compared
MATCH_BITS = 256

step, tile_path, block_path, chains_path, work, verdict_path = sys.argv[1:7]


def finish(line, passed):
    print(line)
    open(verdict_path, "w").write(line + "\n")
    sys.exit(0 if passed else 1)


def chain_name(bit):
    return f"u_mpe{bit // BLOCK_CHAINS} chain {bit % BLOCK_CHAINS}"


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


def tester_program(chains):
    rows = []
    for _ in range(RESET_CYCLES):
        rows.append({"core": 1, "fab": 1, "reset_n": 0, "scan_en": 0, "scan_in": 0, "read": 0})
    for _ in range(SETTLE_CYCLES):
        rows.append({"core": 1, "fab": 1, "reset_n": 1, "scan_en": 0, "scan_in": 0, "read": 0})

    # scan_en changes with both clocks stopped, as a chip must that cannot meet its hold
    rows.append({"core": 0, "fab": 0, "reset_n": 1, "scan_en": 1, "scan_in": 0, "read": 0})
    first_shift = len(rows)

    # a random stream of its own at every scan_in, held while its clock skips
    generators = [random.Random(4099 * bit + 17) for bit in range(CHAINS)]
    held = [0] * CHAINS
    longest = max(chain["length"] for chain in chains)
    for cycle in range(LOADS * longest):
        fab = int(cycle % FAB_SKIP != FAB_SKIP - 1)
        word = 0
        for bit in range(CHAINS):
            if fab or chains[bit % BLOCK_CHAINS]["clock"] == "core_clk":
                held[bit] = generators[bit].getrandbits(1)
            word |= held[bit] << bit
        read = int(cycle >= longest and (cycle - longest) % READ_EVERY == 0)
        rows.append({"core": 1, "fab": fab, "reset_n": 1, "scan_en": 1, "scan_in": word, "read": read})

    # a last look at the chains with the clocks stopped, then scan_en falls
    rows.append({"core": 0, "fab": 0, "reset_n": 1, "scan_en": 1, "scan_in": 0, "read": 1})
    rows.append({"core": 0, "fab": 0, "reset_n": 1, "scan_en": 0, "scan_in": 0, "read": 0})
    return rows, first_shift


def prepare():
    os.makedirs(work, exist_ok=True)
    for stale in ("capture.txt", "sim.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    for path in (tile_path, block_path, chains_path):
        if not os.path.isfile(path):
            raise Failed(f"no {path}")
    chains = read_chains(chains_path, BLOCK_CHAINS)
    for index, chain in enumerate(chains):
        if chain["length"] > LONGEST_CHAIN:
            raise Failed(f"chain {index} holds {chain['length']} flops, over {LONGEST_CHAIN}")
        if chain["clock"] not in CLOCKS:
            raise Failed(f"chain {index} is on {chain['clock']}, neither core_clk nor fab_clk")
    block = Netlist(block_path)
    scan_flops = listed_scan_flops(block, chains)

    # four copies of the block and nothing but buffers of its own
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
    tile_logic = os.path.join(work, "tile_logic.v")
    open(tile_logic, "w").write(without_unmodelled(tile_text, tile_cells, known, read))

    # every scan flop of every copy, read through the hierarchy
    flops = [(copy, flop) for copy in range(COPIES) for flop in scan_flops]
    reads = "".join(f"        values[{index}] = dut.u_mpe{copy}.\\{flop} .QN;\n"
                    for index, (copy, flop) in enumerate(flops))
    open(os.path.join(work, "scan_flops.svh"), "w").write(
        f"localparam int FLOPS = {len(flops)};\n"
        f"task automatic read_flops(output logic [FLOPS-1:0] values);\n{reads}endtask\n")

    rows, first_shift = tester_program(chains)
    open(os.path.join(work, "program.mem"), "w").write("".join(
        f"{row['read']:x}{row['core'] | row['fab'] << 1 | row['reset_n'] << 2 | row['scan_en'] << 3:x}"
        f"{row['scan_in']:016x}\n" for row in rows))
    json.dump({"chains": chains, "scan_flops": scan_flops, "rows": rows, "first_shift": first_shift},
              open(os.path.join(work, "program.json"), "w"))

    bench = os.path.relpath(os.path.join(here, "quad_scan_shift_tb.sv"))
    sources = [f"+incdir+{work}", bench, tile_logic, block_logic, *models]
    open(os.path.join(work, "files.f"), "w").write("".join(f"{source}\n" for source in sources))
    print(f"{len(rows)} tester cycles, {len(flops)} scan flops, models from {read}")


def read_capture(path, rows, flop_count):
    samples = {}
    flop_reads = {}
    done = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == CHAINS:
            samples[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["flops"] and len(fields) == 3 and len(fields[2]) == flop_count:
            flop_reads[int(fields[1])] = fields[2][::-1]
        elif fields == ["done", str(len(rows))]:
            done = True
        elif fields:
            raise Failed(f"unparsed line in the capture: {line.strip()[:60]}")
    if not done or len(samples) != len(rows):
        raise Failed(f"capture holds {len(samples)} of {len(rows)} cycles{'' if done else ' and no end'}")
    expected_reads = sum(row["read"] for row in rows)
    if len(flop_reads) != expected_reads:
        raise Failed(f"capture holds {len(flop_reads)} of {expected_reads} flop reads")
    return samples, flop_reads


def judge():
    simulator_status = int(sys.argv[7])
    program = json.load(open(os.path.join(work, "program.json")))
    chains, scan_flops, rows, first_shift = (program[key] for key in ("chains", "scan_flops", "rows", "first_shift"))
    capture = os.path.join(work, "capture.txt")
    if simulator_status != 0 or not os.path.exists(capture):
        raise Failed(f"simulation ended with exit {simulator_status}"
                     f"{'' if os.path.exists(capture) else ' and no capture'}, log in {work}/sim.log")
    samples, flop_reads = read_capture(capture, rows, COPIES * len(scan_flops))

    # cycles of each clock's shift pulses, and what every scan_in and scan_out showed at them
    shift_rows = range(first_shift, len(rows))
    pulses = {clock: [cycle for cycle in shift_rows if rows[cycle][key]]
              for clock, key in zip(CLOCKS, ("core", "fab"))}

    def driven(bit, clock):
        return "".join(str(rows[cycle]["scan_in"] >> bit & 1) for cycle in pulses[clock])

    # the sample taken after pulse n - 1, before the next cycle
    def seen(bit, clock):
        return "".join(samples[cycle + 1][bit] for cycle in pulses[clock])

    def invert(bits):
        return bits.translate(str.maketrans("01", "10"))

    def source_of(bit):
        found = []
        for clock in CLOCKS:
            out = seen(bit, clock)
            for source in range(CHAINS):
                stream = driven(source, clock)
                for inverted in (0, 1):
                    entered = invert(stream) if inverted else stream
                    start = out.find(entered[:MATCH_BITS])
                    if start >= 0 and out[start:] == entered[:len(out) - start]:
                        found.append(f"scan_in[{source}] ({chain_name(source)}) after {start + 1} {clock} shifts, "
                                     f"{'inverted' if inverted else 'true'}")
        return " or ".join(found) or "no scan_in at any length"

    # each scan_out against its own scan_in, the listed length and the inversion of that many QN links
    wrong = []
    for bit in range(CHAINS):
        chain = chains[bit % BLOCK_CHAINS]
        length = chain["length"]
        stream = driven(bit, chain["clock"])
        expected = invert(stream) if length % 2 else stream
        out = seen(bit, chain["clock"])
        if len(out) <= length or out[length - 1:] != expected[:len(out) - length + 1]:
            wrong.append(f"scan_out[{bit}] ({chain_name(bit)}) shows {source_of(bit)}")

    # flop k of a chain holds what entered k pulses before the last, inverted k + 1 times
    position = {}
    for index, chain in enumerate(chains):
        for place, flop in enumerate(chain["flops"]):
            position[flop] = (index, place)
    misplaced = []
    flop_checks = 0
    for cycle, values in sorted(flop_reads.items()):
        before = {clock: pulses[clock][:bisect.bisect_left(pulses[clock], cycle)] for clock in CLOCKS}
        for copy in range(COPIES):
            for number, flop in enumerate(scan_flops):
                index, place = position[flop]
                bit = BLOCK_CHAINS * copy + index
                shifts = before[chains[index]["clock"]]
                if len(shifts) <= place:
                    continue
                value = rows[shifts[-1 - place]]["scan_in"] >> bit & 1 ^ (place + 1) % 2
                flop_checks += 1
                if values[copy * len(scan_flops) + number] != str(value):
                    misplaced.append(f"u_mpe{copy}.{flop} ({chain_name(bit)} flop {place})")

    longest = max(chain["length"] for chain in chains)
    lengths = f"lengths {min(chain['length'] for chain in chains)} to {longest}"
    if not wrong and not misplaced:
        inverted = COPIES * sum(chain["length"] % 2 for chain in chains)
        finish(f"quad-scan-shift: pass, {CHAINS} chains of u_mpe0 to u_mpe{COPIES - 1} shifted at once from the "
               f"tile ports for {LOADS * longest} cycles with one fab_clk pulse in {FAB_SKIP} held back, every "
               f"scan_out showing its own scan_in after the listed length of its chain, {lengths}, {inverted} "
               f"chains inverted by their odd lengths, {len(flop_reads)} reads of {COPIES * len(scan_flops)} "
               f"scan flops in place ({flop_checks} readings)", True)
    shown = "; ".join(wrong[:4]) + (f"; and {len(wrong) - 4} more" if len(wrong) > 4 else "")
    flops = (f"{len(misplaced)} of {flop_checks} flop readings out of place, such as {misplaced[0]}"
             if misplaced else f"all {flop_checks} flop readings in place")
    finish(f"quad-scan-shift: FAIL, {len(wrong)} of {CHAINS} chains wrong at scan_out"
           + (f": {shown}" if wrong else "") + f"; {flops}; {lengths}", False)


try:
    if step == "prepare":
        prepare()
    elif step == "judge":
        judge()
    else:
        raise Failed(f"unknown step {step}")
except Failed as failure:
    finish(f"quad-scan-shift: FAIL, {failure}", False)
