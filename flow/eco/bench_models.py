import os
import sys

root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(root, "flow"))
sys.path.insert(0, os.path.join(root, "tests", "own"))
from netlist import Netlist
from scan_shift import Failed, cell_models, without_unmodelled


def main():
    netlist_path, work = sys.argv[1:3]
    os.makedirs(work, exist_ok=True)
    netlist = Netlist(netlist_path)
    instances = list(netlist.instances.values())
    try:
        models, known, read = cell_models({cell for cell, _ in instances}, work)
        logic = os.path.join(work, "netlist.v")
        open(logic, "w").write(without_unmodelled(open(netlist_path).read(), instances, known, read))
    except Failed as failure:
        sys.exit(f"bench models: {failure}")

    # the SRAM model of the testbench, the cells, then the netlist
    sram = os.path.join(root, "tb", "models", "fakeram_256x64.v")
    files = [sram] + [path for path in models if os.path.abspath(path) != os.path.abspath(sram)] + [logic]
    open(os.path.join(work, "files.f"), "w").write("".join(os.path.relpath(path) + "\n" for path in files))
    print(f"bench models: {len(instances)} cells of {netlist_path}, typical Liberty of {read}")


if __name__ == "__main__":
    main()
