import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco"))
import layout
import liberty
from cut import Failed, Logic, Side, flavour_libraries, read_timing

GUARD_PS = 30.0
REACH_UM = 25.0
SPARE_INPUTS = 2
FLAVOURS = ("R", "L", "SL")
LISTED = 10
TWIN = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Units whose cells are all control, and units of which only some registers are. In the packet
# FIFOs the words and the output word are storage, in the front end only the pulse detector is
# control, and in the fit sequencer the scaling stages are left out as not tappable.
CONTROL_UNITS = ("u_cmd", "u_res")
PARTIAL_UNITS = ("u_cmd_fifo", "u_res_fifo", "u_frontend", "u_fitseq")
FIFO_STORAGE = re.compile(r"g_word\[\d+\]\.value|out_data$")
PULSE_STATE = {"sample_valid", "sample_event_en", "sample_spike_reject", "sample_above_hi", "sample_below_lo",
               "in_pulse", "pulse_held", "event_valid"}
SCALING_STAGES = {"shift", "round_bit", "word2", "rounded3", "lane_p", "total"}
RESET_UNITS = ("u_core_rst_core", "u_fab_rst_core", "u_fab_rst_fab", "u_core_rst_fab")
SCAN_PINS = ("SI", "SE")
CLOCK_PORTS = ("core_clk", "fab_clk")


def unit_prefix(instance):
    match = re.match(r"(u_\w+|gen_lane\[\d+\])\.", instance)
    if match is None:
        return None
    return "reset" if match.group(1) in RESET_UNITS else match.group(1)


def register_name(instance):
    return re.sub(r"\[\d+\]$", "", instance.split(".", 1)[1].split("$")[0])


def register_class(unit, instance):
    name = register_name(instance)
    if unit in ("u_cmd_fifo", "u_res_fifo"):
        return "storage" if FIFO_STORAGE.match(name) else "control"
    if unit == "u_frontend":
        return "control" if name in PULSE_STATE else "data"
    if unit == "u_fitseq":
        if name in SCALING_STAGES:
            return "scaling"
        return "data" if name == "lane_tap" else "control"
    return "control" if unit in CONTROL_UNITS else "data"


class Scope:
    """Nets of the control units whose every load is control too, and the nets left out as not tappable."""

    def __init__(self, logic, cells):
        self.logic = logic
        self.cells = cells
        self.instances = logic.netlist.instances
        self.unit_cache = {}
        self.tag_cache = {}
        self.clock_cache = {}

    def inputs(self, instance):
        cell, pins = self.instances[instance]
        model = self.cells[cell]
        return [self.logic.resolve(net) for pin, net in pins.items() if pin in model.inputs and pin not in SCAN_PINS]

    def combinational(self, instance):
        model = self.cells.get(self.instances[instance][0])
        return model is not None and not model.sequential

    # A value of every net, found from its driver, or for a driver that is a combinational cell
    # from the values of its inputs. The walk is kept off the stack because adders run deep.
    def through(self, net, cache, leaf, combine):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in cache:
                stack.pop()
                continue
            driver = self.logic.drivers.get(net)
            value = leaf(net, driver)
            if value is not None:
                cache[net] = value
                stack.pop()
                continue
            waiting = [source for source in self.inputs(driver[0]) if source not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            cache[net] = combine(driver[0], [cache[source] for source in self.inputs(driver[0])])
            stack.pop()
        return cache[net]

    # A cell that the flow added without a unit prefix, such as a repair or hold buffer, takes the
    # unit of the cells that drive its inputs, leaving out ports and the reset terms.
    def unit(self, instance):
        prefix = unit_prefix(instance)
        if prefix is not None or not self.combinational(instance):
            return prefix

        def leaf(net, driver):
            if driver is None:
                return "none"
            if unit_prefix(driver[0]) is not None or not self.combinational(driver[0]):
                return unit_prefix(driver[0]) or "none"
            return None

        units = {self.through(net, self.unit_cache, leaf, self.combine_units) for net in self.inputs(instance)}
        return self.combine_units(instance, units)

    @staticmethod
    def combine_units(instance, units):
        units = set(units) - {"none"}
        if units == {"reset"}:
            return "reset"
        units.discard("reset")
        return units.pop() if len(units) == 1 else "none"

    # registers of a partial unit that are not control, and SRAM outputs, behind each net
    def tags(self, net):
        def leaf(net, driver):
            if driver is None:
                return frozenset()
            instance = driver[0]
            if instance in self.logic.macros:
                return frozenset({"sram"})
            if instance in self.logic.registers:
                unit = unit_prefix(instance)
                kind = register_class(unit, instance)
                return frozenset() if kind == "control" or unit not in PARTIAL_UNITS else frozenset({(unit, kind)})
            if not self.combinational(instance):
                return frozenset()
            return None

        return self.through(net, self.tag_cache, leaf, lambda instance, values: frozenset().union(*values))

    def is_clock(self, net):
        def leaf(net, driver):
            if driver is None:
                return net in CLOCK_PORTS
            model = self.cells.get(self.instances[driver[0]][0])
            if model is None or driver[0] in self.logic.registers:
                return False
            if model.sequential:
                return True
            return None if len(model.inputs) == 1 else False

        return self.through(net, self.clock_cache, leaf, lambda instance, values: values[0])

    def cell_class(self, instance):
        unit = self.unit(instance)
        if instance in self.logic.macros:
            return unit, "sram"
        if unit not in CONTROL_UNITS and unit not in PARTIAL_UNITS:
            return unit, "other"
        if instance in self.logic.registers:
            return unit, register_class(unit, instance)
        if unit in CONTROL_UNITS:
            return unit, "control"
        carried = frozenset().union(*(self.tags(net) for net in self.inputs(instance)))
        if unit == "u_fitseq" and (unit, "scaling") in carried:
            return unit, "scaling"
        if "sram" in carried or any(tag[0] == unit for tag in carried if tag != "sram"):
            return unit, "data"
        return unit, "control"

    def nets(self):
        inside, left_out = [], []
        outputs = {port for port, direction in self.logic.netlist.ports.items() if direction == "output"}
        for net, (instance, pin) in sorted(self.logic.drivers.items()):
            if self.is_clock(net):
                continue
            loads = [(load, load_pin) for load, load_pin in self.logic.loads.get(net, []) if load_pin not in SCAN_PINS]
            unit, kind = self.cell_class(instance)
            row = {"net": net, "unit": unit, "driver": f"{instance}/{pin}", "cell": self.instances[instance][0],
                   "loads": len(loads), "inherited": unit_prefix(instance) is None}
            if kind == "sram":
                left_out.append(dict(row, reason="SRAM output"))
            elif unit == "reset":
                stage = instance in self.logic.registers
                left_out.append(dict(row, reason="reset synchronizer stage" if stage else "reset block term"))
            elif kind == "scaling":
                left_out.append(dict(row, reason="fit sequencer scaling stage"))
            elif kind == "control" and loads and net not in outputs \
                    and all(self.cell_class(load)[1] == "control" for load, _ in loads):
                inside.append(row)
        return inside, left_out


def spare_masters(path):
    masters = set()
    for line in open(path):
        words = line.split()
        if len(words) == 3 and TWIN.search(words[1]) and not words[1].startswith("TIE"):
            masters.add(words[1])
    if not masters:
        raise Failed(f"{path} names no spare masters")
    return masters


def twin(master, flavour):
    return TWIN.sub(f"_ASAP7_75t_{flavour}", master)


def load_design(netlist, spares_tcl):
    names = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M))
    masters = spare_masters(spares_tcl)
    wanted = {twin(name, flavour) for name in names | masters for flavour in FLAVOURS if TWIN.search(name)}
    cells = liberty.read_cells(flavour_libraries("SS"), wanted | names)
    missing = sorted(masters - set(cells))
    if missing:
        raise Failed(f"no Liberty for spare {missing[0]}")
    spares = set(re.findall(r"\b(spare_g\d+_\w+)\b", open(netlist).read()))
    logic = Logic(netlist, cells, 8, 1, spares)

    # one spare input at the far end of the reach, as the cut rates a tap, taken twice
    _, capacitance = layout.wire_figures()
    one = capacitance * REACH_UM + max(max(cells[master].inputs.values()) for master in masters)
    return logic, cells, SPARE_INPUTS * one


# Side.estimate reads the driver's master from the netlist, so the twin is put in its place for
# the look-up and the present master put back.
def cost(side, row, master, budget, load_flavour=None):
    instance = row["driver"].rsplit("/", 1)[0]
    instances = side.logic.netlist.instances
    changed = {instance: instances[instance]}
    if load_flavour:
        for load, _ in side.logic.loads.get(row["net"], []):
            twin_master = twin(instances[load][0], load_flavour)
            if load not in changed and TWIN.search(instances[load][0]) and twin_master in side.cells:
                changed[load] = instances[load]
                instances[load] = (twin_master, instances[load][1])
    instances[instance] = (master, changed[instance][1])
    try:
        rating = side.estimate(row["net"], budget)
    finally:
        instances.update(changed)
    if "estimated_delay_ps" not in rating:
        raise Failed(f"{row['net']} at {row['driver']} ({master}) cannot be rated: {rating.get('note')}")
    return rating


def write_scope(inside, left_out, scope_path, left_path):
    with open(scope_path, "w") as out:
        out.write("net\tunit\tdriver\tcell\tloads\n")
        for row in inside:
            out.write(f"{row['net']}\t{row['unit']}\t{row['driver']}\t{row['cell']}\t{row['loads']}\n")
    with open(left_path, "w") as out:
        out.write("net\tdriver\tcell\treason\n")
        for row in left_out:
            out.write(f"{row['net']}\t{row['driver']}\t{row['cell']}\t{row['reason']}\n")


def summary(inside, left_out):
    units = Counter(row["unit"] for row in inside)
    inherited = Counter(row["unit"] for row in inside if row["inherited"])
    reasons = Counter(row["reason"] for row in left_out)
    lines = [f"{len(inside)} nets in scope"]
    lines += [f"  {unit:<12}{count:6d}  ({inherited[unit]} driven by cells without a unit prefix)"
              for unit, count in sorted(units.items())]
    lines += [f"{len(left_out)} nets not tappable"] + [f"  {reason:<30}{count:6d}" for reason, count in sorted(reasons.items())]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("use", choices=["scope", "table", "check"])
    parser.add_argument("netlist")
    parser.add_argument("--timing", help="setup timing of every cell output at SS")
    parser.add_argument("--spares-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "spares.tcl"))
    parser.add_argument("--scope", help="nets in scope, written")
    parser.add_argument("--left-out", help="nets not tappable, written")
    parser.add_argument("--table", help="tap cost of each driver pin and flavour, written")
    parser.add_argument("--verdict")
    parser.add_argument("--report")
    parser.add_argument("--tightest", help="driver instances of the tightest nets that are not RVT, written")
    parser.add_argument("--guard", type=float, default=GUARD_PS)
    parser.add_argument("--unliftable", help="driver pins that the Vt swap's setup repair could not lift")
    arguments = parser.parse_args()
    try:
        logic, cells, budget = load_design(arguments.netlist, arguments.spares_script)
        inside, left_out = Scope(logic, cells).nets()
        if arguments.unliftable:
            lines = open(arguments.unliftable).read().splitlines()
            if not lines or lines[0].split("\t")[0] != "pin":
                raise Failed(f"{arguments.unliftable} has no header line")
            unliftable = {line.split("\t")[0] for line in lines[1:]}
            left_out += [dict(row, reason="no swap lifts it") for row in inside if row["driver"] in unliftable]
            inside = [row for row in inside if row["driver"] not in unliftable]
        if not inside:
            raise Failed(f"no net of {arguments.netlist} in scope")
        print(summary(inside, left_out))
        if arguments.scope:
            write_scope(inside, left_out, arguments.scope, arguments.left_out or os.devnull)
        if arguments.use == "scope":
            return
        if not arguments.timing:
            raise Failed("no timing table given")
        side = Side(logic, cells, read_timing(arguments.timing), arguments.guard)

        if arguments.use == "table":
            rows = 0
            with open(arguments.table + ".new", "w") as out:
                out.write("pin\tnet\tmaster\tcost_ps\n")
                for row in inside:
                    for flavour in FLAVOURS:
                        master = twin(row["cell"], flavour)
                        if master not in cells:
                            raise Failed(f"no {master} in the Liberty for {row['driver']}")
                        # the swap may take the loads to RVT, whose next stage is slower
                        worst = max(cost(side, row, master, budget)["estimated_delay_ps"],
                                    cost(side, row, master, budget, "R")["estimated_delay_ps"])
                        out.write(f"{row['driver']}\t{row['net']}\t{master}\t{worst:.1f}\n")
                        rows += 1
            os.replace(arguments.table + ".new", arguments.table)
            print(f"reserve table: {rows} rows for {len(inside)} nets, {budget:.2f} fF a tap")
            return

        ratings = []
        for row in inside:
            rating = cost(side, row, row["cell"], budget)
            if rating["estimated_side_slack_ps"] is not None:
                ratings.append((rating["estimated_side_slack_ps"], row, rating))
        ratings.sort(key=lambda entry: entry[0])
        failing = [entry for entry in ratings if not entry[2]["allowed"]]
        lines = [f"Setup reserve of {arguments.netlist} on {arguments.timing}",
                 f"tap of {budget:.2f} fF ({SPARE_INPUTS} spare inputs at {REACH_UM:.0f} um), guard band {arguments.guard:.0f} ps at SS",
                 summary(inside, left_out), f"{len(ratings)} rated, {len(inside) - len(ratings)} unconstrained",
                 f"{len(failing)} under the guard band", "",
                 "net\tunit\tdriver\tcell\tslack_ps\tcost_ps\tleft_ps"]
        for left, row, rating in ratings[:max(LISTED, len(failing))]:
            lines.append(f"{row['net']}\t{row['unit']}\t{row['driver']}\t{row['cell']}\t{rating['base_side_slack_ps']:+.1f}"
                         f"\t{rating['estimated_delay_ps']:.1f}\t{left:+.1f}")
        if arguments.report:
            open(arguments.report, "w").write("\n".join(lines) + "\n")
        for left, row, rating in ratings[:LISTED]:
            print(f"  {row['net']} at {row['driver']} ({row['cell']}): {rating['base_side_slack_ps']:+.1f} ps, "
                  f"{rating['estimated_delay_ps']:.1f} ps for the tap, {left:+.1f} ps left")
        # the drivers that would keep least once swapped to RVT, for the negative check
        if arguments.tightest:
            swapped = [(left - cost(side, row, twin(row["cell"], "R"), budget)["estimated_delay_ps"]
                        + rating["estimated_delay_ps"], row) for left, row, rating in ratings if not row["cell"].endswith("_R")]
            chosen = {}
            for _, row in sorted(swapped, key=lambda entry: entry[0]):
                if len(chosen) < LISTED:
                    chosen.setdefault(row["driver"].rsplit("/", 1)[0], twin(row["cell"], "R"))
            with open(arguments.tightest, "w") as out:
                out.writelines(f"{instance}\t{master}\n" for instance, master in chosen.items())
        worst = ratings[0] if ratings else None
        where = f", worst {worst[1]['net']} at {worst[1]['driver']} ({worst[1]['cell']}) {worst[0]:+.1f} ps" if worst else ""
        if failing:
            verdict = (f"reserve: FAIL, {len(failing)} of {len(inside)} nets in scope under {arguments.guard:+.0f} ps at SS "
                       f"after a tap of {budget:.1f} fF{where}")
        else:
            verdict = (f"reserve: pass, 0 of {len(inside)} nets in scope under {arguments.guard:+.0f} ps at SS "
                       f"after a tap of {budget:.1f} fF{where}")
        print(verdict)
        if arguments.verdict:
            open(arguments.verdict, "w").write(verdict + "\n")
        if failing:
            sys.exit(1)
    except (Failed, OSError, ValueError, KeyError) as failure:
        verdict = f"reserve: FAIL, {failure}"
        print(verdict)
        if arguments.verdict:
            open(arguments.verdict, "w").write(verdict + "\n")
        sys.exit(1)


if __name__ == "__main__":
    main()
