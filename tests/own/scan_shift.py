import glob
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from netlist import Netlist

netlist_path, chains_path, work, verdict_path = sys.argv[1:5]
here = os.path.dirname(os.path.abspath(__file__))
library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
data = os.path.splitext(verdict_path)[0]
os.makedirs(work, exist_ok=True)


def finish(line, passed):
    print(line)
    open(verdict_path, "w").write(line + "\n")
    sys.exit(0 if passed else 1)


# chain list
chains = []
for line in open(chains_path):
    header = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
    if header:
        index, clock, length, port_in, port_out = header.groups()
        if not index == port_in == port_out or int(index) != len(chains):
            finish(f"scan-shift: FAIL, chain {index} header is out of order or crosses ports", False)
        chains.append({"clock": clock, "length": int(length), "flops": []})
    elif line.strip():
        chains[-1]["flops"].append(line.strip().replace("\\", ""))
if len(chains) != 16:
    finish(f"scan-shift: FAIL, {len(chains)} chains listed, not 16", False)
for index, chain in enumerate(chains):
    if len(chain["flops"]) != chain["length"]:
        finish(f"scan-shift: FAIL, chain {index} lists {len(chain['flops'])} flops under a length of {chain['length']}", False)

# every scan flop of the netlist listed once
netlist = Netlist(netlist_path)
scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF"))
listed = [flop for chain in chains for flop in chain["flops"]]
unknown = [flop for flop in listed if flop not in set(scan_flops)]
missing = set(scan_flops) - set(listed)
if unknown or missing or len(set(listed)) != len(listed):
    example = (unknown or sorted(missing) or [""])[0]
    finish(f"scan-shift: FAIL, chain list and netlist disagree: {len(unknown)} listed flops not in the netlist, "
           f"{len(missing)} scan flops unlisted, {len(listed) - len(set(listed))} repeated (e.g. {example})", False)

# lengths and places, read by the testbench at run time
place = {flop: (index << 16) | position for index, chain in enumerate(chains)
         for position, flop in enumerate(chain["flops"])}
open(data + "_lengths.mem", "w").write("".join(f"{chain['length']:x}\n" for chain in chains))
open(data + "_places.mem", "w").write("".join(f"{place[flop]:x}\n" for flop in scan_flops))

# cell models from the typical Liberty of each flavour in the netlist
flavors = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
used = set()
for cell, _ in netlist.instances.values():
    match = re.search(r"_ASAP7_75t_(\w+)$", cell)
    if match and match.group(1) in flavors:
        used.add(match.group(1))
libraries = []
for tag in sorted(used):
    found = sorted(glob.glob(f"{library}/asap7sc7p5t_*_{flavors[tag]}_TT_nldm_*.lib*"))
    if not found:
        finish(f"scan-shift: FAIL, no typical Liberty for {flavors[tag]} in {library}", False)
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

# Fill, decap and tap cells have no ports, so they are left out of the simulated copy.
unmodelled = {cell for cell, _ in netlist.instances.values()} - models
for cell in sorted(unmodelled):
    if any(pins for kind, pins in netlist.instances.values() if kind == cell):
        read = ", ".join(flavors[tag] for tag in sorted(used)) or "none"
        finish(f"scan-shift: FAIL, no model for {cell} in the typical Liberty ({read}) or in tb/models", False)
logic = os.path.join(work, "final_logic.v")
text = open(netlist_path).read()
if unmodelled:
    text = re.sub(r"^ (%s) \S+ \(\);\n" % "|".join(sorted(unmodelled)), "", text, flags=re.M)
open(logic, "w").write(text)

# every scan flop's output, in netlist order
reads = "".join(f"        values[{index}] = dut.\\{flop} .QN;\n" for index, flop in enumerate(scan_flops))
names = ",\n".join(f'        "{flop}"' for flop in scan_flops)
open(os.path.join(work, "scan_flops.svh"), "w").write(
    f"localparam int FLOPS = {len(scan_flops)};\n"
    f"localparam string NAMES [FLOPS] = '{{\n{names}}};\n"
    f"task automatic read_flops(output logic values [FLOPS]);\n{reads}endtask\n")

# The build depends on the netlist alone, so a second chain list reuses it.
sources = [logic, cells, *project_models, copies, os.path.join(here, "scan_shift_tb.sv")]
digest = hashlib.sha256()
for path in sources + [os.path.join(work, "scan_flops.svh")]:
    digest.update(open(path, "rb").read())
build = os.path.join(work, "obj")
binary = os.path.join(build, "scan_shift")
stamp = os.path.join(work, "build.sha256")
if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()):
    if os.path.exists(stamp):
        os.remove(stamp)
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                    "--top-module", "scan_shift_tb", "-I" + work, "-CFLAGS", "-O0", "--Mdir", build,
                    "-o", "scan_shift", *sources], check=True, stdout=subprocess.DEVNULL)
    open(stamp, "w").write(digest.hexdigest())

result = subprocess.run([binary, f"+lengths={data}_lengths.mem", f"+places={data}_places.mem"],
                        capture_output=True, text=True, timeout=300)
print(result.stdout)
lengths = f"lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}"
if result.returncode == 0 and re.search(r"^SHIFT PASS", result.stdout, re.M):
    finish(f"scan-shift: pass, 16 chains and {len(listed)} flops shifted and read in place, {lengths}, "
           "parity by length", True)
summary = re.search(r"^SHIFT FAIL.*", result.stdout, re.M)
finish(f"scan-shift: FAIL, {summary.group(0) if summary else 'simulation ended without a verdict'} ({lengths})", False)
