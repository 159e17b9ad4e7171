import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from netlist import Netlist

here = os.path.dirname(os.path.abspath(__file__))
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SPARE = re.compile(r"spare_g\d+_")
CHAINS = 16


class Failed(Exception):
    pass


def read_chains(path, count):
    chains = []
    for line in open(path):
        header = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
        if header:
            index, clock, length, port_in, port_out = header.groups()
            if not index == port_in == port_out or int(index) != len(chains):
                raise Failed(f"chain {index} header is out of order or crosses ports")
            chains.append({"clock": clock, "length": int(length), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    if len(chains) != count:
        raise Failed(f"{len(chains)} chains listed, not {count}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise Failed(f"chain {index} lists {len(chain['flops'])} flops under a length of {chain['length']}")
    return chains


# Spare flops that an ECO took are scan flops like any other, on a chain and clocked.
def spare_flops(netlist, taken=()):
    return sorted(name for name, (cell, _) in netlist.instances.items()
                  if cell.startswith("SDF") and SPARE.match(name) and name not in taken)


def listed_scan_flops(netlist, chains, taken=()):
    spares = set(spare_flops(netlist, taken))
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                        if cell.startswith("SDF") and name not in spares)
    listed = [flop for chain in chains for flop in chain["flops"]]
    chained_spares = [flop for flop in listed if flop in spares]
    if chained_spares:
        raise Failed(f"{len(chained_spares)} spare flops on a chain, such as {chained_spares[0]}")
    unknown = [flop for flop in listed if flop not in set(scan_flops)]
    missing = set(scan_flops) - set(listed)
    if unknown or missing or len(set(listed)) != len(listed):
        example = (unknown or sorted(missing) or [""])[0]
        raise Failed(f"chain list and netlist disagree: {len(unknown)} listed flops not in the netlist, "
                     f"{len(missing)} scan flops unlisted, {len(listed) - len(set(listed))} repeated (e.g. {example})")
    return scan_flops


# A spare flop must have every input, its clock included, on a net driven low by a tie cell.
def unclocked_spares(netlist, spares):
    low = {pins.get("L") for cell, pins in netlist.instances.values() if cell.startswith("TIELO")}
    for name in spares:
        pins = netlist.instances[name][1]
        for pin in ("CLK", "D", "SI", "SE"):
            if pins.get(pin) not in low:
                raise Failed(f"spare flop {name} has {pin} on {pins.get(pin) or 'nothing'}, not on a low tie net")


def cell_models(cell_types, work):
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")

    # typical Liberty of each flavour in use
    used = set()
    for cell in cell_types:
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if match and match.group(1) in FLAVORS:
            used.add(match.group(1))
    libraries = []
    for tag in sorted(used):
        found = sorted(glob.glob(f"{library}/asap7sc7p5t_*_{FLAVORS[tag]}_TT_nldm_*.lib*"))
        if not found:
            raise Failed(f"no typical Liberty for {FLAVORS[tag]} in {library}")
        libraries += found
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    cells = os.path.join(work, "cells.v")
    subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], check=True)
    models = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))
    project_models = sorted(glob.glob("tb/models/*.v"))
    for path in project_models:
        models |= set(re.findall(r"^module (\w+)", open(path).read(), re.M))

    # The clock gate has no function in the Liberty, and its project model is written for LVT
    # only. Flavours share function and pins, so a renamed copy serves each other flavour.
    copies = os.path.join(work, "flavor_copies.v")
    copied = ""
    for path in project_models:
        for model in re.finditer(r"^module (\w+_ASAP7_75t_)(\w+)\b.*?^endmodule\n", open(path).read(), re.M | re.S):
            for tag in sorted(used):
                name = model.group(1) + tag
                if name not in models:
                    copied += model.group(0).replace(model.group(1) + model.group(2), name, 1)
                    models.add(name)
    open(copies, "w").write(copied)
    read = ", ".join(FLAVORS[tag] for tag in sorted(used)) or "none"
    return [cells, *project_models, copies], models, read


# Fill, decap and tap cells have no ports, so they are left out of the simulated copy.
def without_unmodelled(text, instances, models, read):
    unmodelled = {cell for cell, _ in instances} - models
    for cell in sorted(unmodelled):
        if any(pins for kind, pins in instances if kind == cell):
            raise Failed(f"no model for {cell} in the typical Liberty ({read}) or in tb/models")
    if unmodelled:
        text = re.sub(r"^[ \t]*(%s)[ \t]+\S+[ \t]*\([ \t]*\);\n" % "|".join(sorted(unmodelled)), "", text, flags=re.M)
    return text


def prepare(netlist_path, chains_path, work, taken):
    os.makedirs(work, exist_ok=True)
    for stale in ("result.txt", "sim.log", "program.json"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    for path in (netlist_path, chains_path):
        if not os.path.isfile(path):
            raise Failed(f"no {path}")

    chains = read_chains(chains_path, CHAINS)
    netlist = Netlist(netlist_path)
    scan_flops = listed_scan_flops(netlist, chains, taken)
    spares = spare_flops(netlist, taken)
    unclocked_spares(netlist, spares)

    # lengths and places, read by the testbench at run time
    place = {flop: (index << 16) | position for index, chain in enumerate(chains)
             for position, flop in enumerate(chain["flops"])}
    open(os.path.join(work, "lengths.mem"), "w").write("".join(f"{chain['length']:x}\n" for chain in chains))
    open(os.path.join(work, "places.mem"), "w").write("".join(f"{place[flop]:x}\n" for flop in scan_flops))

    instances = list(netlist.instances.values())
    models, known, read = cell_models({cell for cell, _ in instances}, work)
    logic = os.path.join(work, "final_logic.v")
    open(logic, "w").write(without_unmodelled(open(netlist_path).read(), instances, known, read))

    # every scan flop's output, in netlist order
    reads = "".join(f"        values[{index}] = dut.\\{flop} .QN;\n" for index, flop in enumerate(scan_flops))
    open(os.path.join(work, "scan_flops.svh"), "w").write(
        f"localparam int FLOPS = {len(scan_flops)};\n"
        f"task automatic read_flops(output logic [FLOPS-1:0] values);\n{reads}endtask\n")

    bench = os.path.relpath(os.path.join(here, "scan_shift_tb.sv"))
    sources = [f"+incdir+{work}", bench, logic, *models]
    open(os.path.join(work, "files.f"), "w").write("".join(f"{source}\n" for source in sources))
    json.dump({"chains": chains, "scan_flops": scan_flops, "spares": len(spares), "taken": len(taken)},
              open(os.path.join(work, "program.json"), "w"))
    print(f"{len(scan_flops)} scan flops on {CHAINS} chains, {len(spares)} spare flops, models from {read}")


def read_result(path, flop_count):
    wrong = {}
    misplaced = []
    done = None
    for line in open(path):
        chain = re.fullmatch(r"chain (\d+) wrong (\d+)", line.strip())
        flop = re.fullmatch(r"flop (\d+) holds ([01xz]) expected ([01])", line.strip())
        end = re.fullmatch(r"done (\d+) (\d+) (\d+)", line.strip())
        if done is None and chain:
            wrong[int(chain.group(1))] = int(chain.group(2))
        elif done is None and flop:
            misplaced.append((int(flop.group(1)), flop.group(2), flop.group(3)))
        elif done is None and end:
            done = [int(field) for field in end.groups()]
        else:
            raise Failed(f"unparsed line in the result: {line.strip()[:60]}")
    if done is None:
        raise Failed("the result has no end")
    chains_wrong, flop_errors, flops = done
    if flops != flop_count or chains_wrong != len(wrong) or len(misplaced) != min(flop_errors, 10):
        raise Failed(f"the result disagrees with itself or the netlist: {flops} flops read of {flop_count}, "
                     f"{chains_wrong} chains wrong with {len(wrong)} listed, "
                     f"{flop_errors} flops wrong with {len(misplaced)} listed")
    return wrong, misplaced, flop_errors


def judge(work, status):
    if not os.path.exists(os.path.join(work, "program.json")):
        raise Failed(f"no program in {work}")
    program = json.load(open(os.path.join(work, "program.json")))
    chains, scan_flops = program["chains"], program["scan_flops"]
    result = os.path.join(work, "result.txt")
    if status != 0 or not os.path.exists(result):
        raise Failed(f"simulation ended with exit {status}{'' if os.path.exists(result) else ' and no result'}, "
                     f"log in {work}/sim.log")
    wrong, misplaced, flop_errors = read_result(result, len(scan_flops))

    position = {flop: (index, place) for index, chain in enumerate(chains) for place, flop in enumerate(chain["flops"])}
    lengths = f"lengths {min(chain['length'] for chain in chains)} to {max(chain['length'] for chain in chains)}"
    if not wrong and not flop_errors:
        return (f"scan-shift: pass, {CHAINS} chains and {len(scan_flops)} flops shifted and read in place, {lengths}, "
                f"parity by length, {program['spares']} spare flops off every chain and unclocked"
                + (f", {program['taken']} taken by the ECO on their chains" if program["taken"] else ""), True)

    shown = ", ".join(f"chain {index} ({count} bits)" for index, count in sorted(wrong.items()))
    line = f"scan-shift: FAIL, {len(wrong)} of {CHAINS} chains wrong at scan_out" + (f": {shown}" if wrong else "")
    if flop_errors:
        index, holds, expected = misplaced[0]
        chain, place = position[scan_flops[index]]
        line += (f"; {flop_errors} flop readings out of place, such as {scan_flops[index]} "
                 f"(chain {chain} flop {place}) holding {holds} for {expected}")
    return line + f" ({lengths})", False


# A run of the whole check in one call, as the ECO procedure makes, reaches the simulator through
# make and its recipe.
def simulate(work):
    root = os.path.normpath(os.path.join(here, "..", ".."))
    command = ["make", "-C", root, "--no-print-directory", "scan-shift-simulate",
               f"SCAN_SHIFT_WORK={os.path.relpath(os.path.abspath(work), root)}"]
    return subprocess.run(command).returncode


def main():
    arguments = sys.argv[1:]
    step = arguments.pop(0) if arguments[:1] in (["prepare"], ["judge"]) else "whole"
    netlist_path, chains_path, work, verdict_path = arguments[:4]
    extra = arguments[4] if len(arguments) > 4 else ""

    def finish(line, passed):
        print(line)
        open(verdict_path, "w").write(line + "\n")
        sys.exit(0 if passed else 1)

    try:
        if step == "judge":
            finish(*judge(work, int(extra)))
        taken = set(extra.split(",")) - {""}
        prepare(netlist_path, chains_path, work, taken)
        if step == "whole":
            finish(*judge(work, simulate(work)))
    except Failed as failure:
        finish(f"scan-shift: FAIL, {failure}", False)


if __name__ == "__main__":
    main()
