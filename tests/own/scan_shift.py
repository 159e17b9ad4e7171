import glob
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from netlist import Netlist

here = os.path.dirname(os.path.abspath(__file__))
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SPARE = re.compile(r"spare_g\d+_")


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


def flop_reader(path, flops):
    reads = "".join(f"        values[{index}] = {reference}.QN;\n" for index, (_, reference) in enumerate(flops))
    names = ",\n".join(f'        "{name}"' for name, _ in flops)
    open(path, "w").write(
        f"localparam int FLOPS = {len(flops)};\n"
        f"localparam string NAMES [FLOPS] = '{{\n{names}}};\n"
        f"task automatic read_flops(output logic values [FLOPS]);\n{reads}endtask\n")


# The build depends on the netlist alone, so a second chain list reuses it.
def build(sources, headers, work, top, binary_name, jobs=4):
    digest = hashlib.sha256()
    for path in sources + headers:
        digest.update(open(path, "rb").read())
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, binary_name)
    stamp = os.path.join(work, "build.sha256")
    if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
        if os.path.exists(stamp):
            os.remove(stamp)
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
                        "--top-module", top, "-I" + work, "-CFLAGS", "-O0", "--Mdir", objects,
                        "-o", binary_name, *sources], check=True, stdout=subprocess.DEVNULL)
        open(stamp, "w").write(digest.hexdigest())
    return binary


def main():
    netlist_path, chains_path, work, verdict_path = sys.argv[1:5]
    taken = set(sys.argv[5].split(",")) if len(sys.argv) > 5 else set()
    data = os.path.splitext(verdict_path)[0]
    os.makedirs(work, exist_ok=True)

    def finish(line, passed):
        print(line)
        open(verdict_path, "w").write(line + "\n")
        sys.exit(0 if passed else 1)

    try:
        chains = read_chains(chains_path, 16)
        netlist = Netlist(netlist_path)
        scan_flops = listed_scan_flops(netlist, chains, taken)
        spares = spare_flops(netlist, taken)
        unclocked_spares(netlist, spares)
        listed = [flop for chain in chains for flop in chain["flops"]]

        # lengths and places, read by the testbench at run time
        place = {flop: (index << 16) | position for index, chain in enumerate(chains)
                 for position, flop in enumerate(chain["flops"])}
        open(data + "_lengths.mem", "w").write("".join(f"{chain['length']:x}\n" for chain in chains))
        open(data + "_places.mem", "w").write("".join(f"{place[flop]:x}\n" for flop in scan_flops))

        instances = list(netlist.instances.values())
        models, known, read = cell_models({cell for cell, _ in instances}, work)
        logic = os.path.join(work, "final_logic.v")
        open(logic, "w").write(without_unmodelled(open(netlist_path).read(), instances, known, read))

        # every scan flop's output, in netlist order
        header = os.path.join(work, "scan_flops.svh")
        flop_reader(header, [(flop, f"dut.\\{flop} ") for flop in scan_flops])

        binary = build([logic, *models, os.path.join(here, "scan_shift_tb.sv")], [header], work,
                       "scan_shift_tb", "scan_shift")
    except Failed as failure:
        finish(f"scan-shift: FAIL, {failure}", False)

    result = subprocess.run([binary, f"+lengths={data}_lengths.mem", f"+places={data}_places.mem"],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    lengths = f"lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}"
    if result.returncode == 0 and re.search(r"^SHIFT PASS", result.stdout, re.M):
        finish(f"scan-shift: pass, 16 chains and {len(listed)} flops shifted and read in place, {lengths}, "
               f"parity by length, {len(spares)} spare flops off every chain and unclocked"
               + (f", {len(taken)} taken by the ECO on their chains" if taken else ""), True)
    summary = re.search(r"^SHIFT FAIL.*", result.stdout, re.M)
    finish(f"scan-shift: FAIL, {summary.group(0) if summary else 'simulation ended without a verdict'} ({lengths})", False)


if __name__ == "__main__":
    main()
