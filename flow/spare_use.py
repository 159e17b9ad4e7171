import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach
from netlist import Netlist
from spare_reach import (LIST_HEADER, ROLES, SECOND_TIE, SPARE, Failed, centre, chain_flops, flavor_of, function_of,
                         outline, read_def, read_lef, read_list, signal_pins, spare_group, tie_net)

LOW_TIE = re.compile(r"spare_g(\d+)_lo2?$")
PLACE_TOLERANCE_UM = 0.0015


def read_plans(paths):
    taken, renamed, dead = {}, {}, set()
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"no plan {path}")
        plan = json.load(open(path))
        if not isinstance(plan.get("spares"), list):
            raise Failed(f"{path} has no list of spares")
        for spare in plan["spares"]:
            taken[spare["instance"]] = path
        for flop in plan.get("new_flops", []):
            renamed[flop["spare"]] = flop["register"].replace("\\", "")
        dead.update(cell["instance"].replace("\\", "") for cell in plan.get("dead", []))
    return taken, renamed, dead


# A spare is free while it stands as release 1.3 left it: every input on a low tie net of its own
# group and every output open, a tie cell's output on its own tie net. Any other wiring takes it.
def is_free(name, group, master, pins, macros):
    for pin, direction in signal_pins(macros[master]).items():
        net = pins.get(pin) or None
        if direction == "INPUT" or function_of(master) == "TIELO":
            found = LOW_TIE.match(net or "")
            if not found or int(found.group(1)) != group:
                return False
        elif net:
            return False
    return True


class Spares:
    def __init__(self, spares_path, netlist_path, def_path, plan_paths, with_nets=False):
        self.macros = read_lef()
        self.listed = read_list(spares_path)
        self.netlist = Netlist(netlist_path).instances
        self.layout = read_def(def_path, with_nets=with_nets)
        self.planned, self.plan_names, self.dead = read_plans(plan_paths)

        # a taken spare flop carries the name of its new register, and is found by its place
        placed = {}
        for name, (master, place) in self.layout["components"].items():
            if place and master in self.macros:
                x, y = centre(outline(self.layout, self.macros, name))
                placed.setdefault(master, []).append((x, y, name))
        self.current = {}
        for name, spare in self.listed.items():
            if name in self.netlist and name in self.layout["components"]:
                self.current[name] = name
                continue
            found = [other for x, y, other in placed.get(spare["master"], [])
                     if abs(x - spare["x"]) <= PLACE_TOLERANCE_UM and abs(y - spare["y"]) <= PLACE_TOLERANCE_UM]
            if len(found) != 1 or found[0] not in self.netlist:
                raise Failed(f"listed spare {name} is neither in the netlist and DEF nor found at its place "
                             f"({spare['x']:.3f}, {spare['y']:.3f}) as one {spare['master']}")
            self.current[name] = found[0]

        # The plans name the taken spares. The wiring must agree: a spare left as released is free.
        self.wired = set()
        for name, spare in self.listed.items():
            cell, pins = self.netlist[self.current[name]]
            if self.current[name] != name or cell != spare["master"] or spare["master"] not in self.macros \
                    or not is_free(name, spare["group"], spare["master"], pins, self.macros):
                self.wired.add(name)
        self.taken = set(self.planned) & set(self.listed)
        self.free = set(self.listed) - self.taken

    def disagreements(self):
        unplanned = sorted(self.wired - self.taken)
        unwired = sorted(self.taken - self.wired)
        unknown = sorted(set(self.planned) - set(self.listed))
        wrong_names = sorted(f"{spare} as {self.current.get(spare)}" for spare, register in self.plan_names.items()
                             if self.current.get(spare) != register)
        problems = []
        for label, names in (("wired but in no plan", unplanned), ("planned but left as released", unwired),
                             ("planned but not in the spare list", unknown),
                             ("new flops not named for their register", wrong_names)):
            if names:
                problems.append(f"{len(names)} spares {label}, such as {', '.join(names[:3])}")
        return problems

    def check(self):
        problems = self.disagreements()
        if problems:
            raise Failed("; ".join(problems))
        return self


def write_list(args):
    spares = Spares(args.spares, args.netlist, args.def_path, args.plan).check()
    rows = []
    for name, spare in spares.listed.items():
        current = spares.current[name]
        master = spares.layout["components"][current][0]
        x, y = centre(outline(spares.layout, spares.macros, current))
        rows.append((spare["group"], current, master, flavor_of(master), x, y,
                     "free" if name in spares.free else "taken"))
    with open(args.out, "w") as out:
        out.write(f"{'instance':<34} {'cell':<22} {'vt':<4} {'x_um':>9} {'y_um':>9} {'group':>5} state\n")
        for group, name, master, flavor, x, y, state in sorted(rows):
            out.write(f"{name:<34} {master:<22} {flavor:<4} {x:9.3f} {y:9.3f} {group:5d} {state}\n")
    print(f"{len(rows)} spares in {len({row[0] for row in rows})} groups, {len(spares.taken)} taken, "
          f"{len(spares.free)} free")


# the release's spare list with the taken spares left out, for the leakage report
def write_free(args):
    spares = Spares(args.spares, args.netlist, args.def_path, args.plan).check()
    lines = ["\t".join(LIST_HEADER)]
    for name, spare in spares.listed.items():
        if name in spares.free:
            lines.append("\t".join([str(spare["group"]), name, spare["master"], spare["function"], spare["vt"],
                                    f"{spare['x']:.3f}", f"{spare['y']:.3f}", f"{spare['width']:.3f}"]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} free spares of {len(spares.listed)}")


def structure(args):
    spares = Spares(args.spares, args.netlist, args.def_path, args.plan, with_nets=True)
    listed, netlist, layout, macros = spares.listed, spares.netlist, spares.layout, spares.macros
    flops_on_chains = chain_flops(args.chains)
    problems = []

    def note(kind, names):
        if names:
            names = sorted(names)
            problems.append(f"{len(names)} {kind}, such as {', '.join(names[:3])}")

    # the list itself, as released
    groups, wrong = {}, []
    for name, spare in listed.items():
        found = SPARE.match(name)
        if not found or int(found.group(1)) != spare["group"] \
                or {**ROLES, **SECOND_TIE}.get(found.group(2)) != spare["master"] \
                or function_of(spare["master"]) != spare["function"] or flavor_of(spare["master"]) != spare["vt"]:
            wrong.append(name)
        groups.setdefault(spare["group"], set()).add(found.group(2) if found else name)
    note("listed spares of another name, master, function or Vt than their role's", wrong)
    note("groups without exactly the 17 roles, and tielo2 in two rows",
         [f"group {group}" for group, roles in groups.items()
          if roles != set(ROLES) and roles != set(ROLES) | set(SECOND_TIE)])
    split_groups = {group for group, roles in groups.items() if "tielo2" in roles}

    # every spare, taken or free, keeps its master and place: a metal-only change
    for label, instances in (("netlist", {name: cell for name, (cell, _) in netlist.items()}),
                             ("DEF", {name: master for name, (master, _) in layout["components"].items()})):
        found = {name: cell for name, cell in instances.items() if name.startswith("spare_g")}
        note(f"spare_g* cells in the {label} but not listed", set(found) - set(listed))
        note(f"spares of another master in the {label}",
             [name for name in listed if instances.get(spares.current[name]) != listed[name]["master"]])
    misplaced = []
    for name, spare in listed.items():
        x, y = centre(outline(layout, macros, spares.current[name]))
        if max(abs(x - spare["x"]), abs(y - spare["y"])) > PLACE_TOLERANCE_UM:
            misplaced.append(name)
    note("spares placed otherwise than listed", misplaced)

    # free spares as released: tie nets and open outputs in the netlist and in the DEF
    def_pins = {}
    for net, (use, pins) in layout["nets"].items():
        for instance, pin in pins:
            if instance.startswith("spare_g"):
                def_pins[instance, pin] = net
    clocked, tie_users, off_tie = set(), {}, {}
    for name in sorted(spares.free):
        spare = listed[name]
        group, pins = spare["group"], netlist[name][1]
        role = SPARE.match(name).group(2)
        for pin, direction in signal_pins(macros[spare["master"]]).items():
            expected = None
            if direction == "INPUT":
                expected = tie_net(group, role, group in split_groups)
                kind = "free spare inputs off their row's low tie net"
            elif spare["function"] == "TIELO":
                expected = f"spare_g{group}_{'lo2' if role == 'tielo2' else 'lo'}"
                kind = "free TIELO outputs off their row's tie net"
            else:
                kind = "free spare outputs connected"
            for where, net in (("netlist", pins.get(pin) or None), ("DEF", def_pins.get((name, pin)))):
                if net != expected:
                    off_tie.setdefault(f"{kind} in the {where}", []).append(f"{name}/{pin} on {net or 'nothing'}")
            net = pins.get(pin)
            if net and net in layout["nets"] and layout["nets"][net][0] == "CLOCK":
                clocked.add(name)
            if expected:
                tie_users.setdefault(expected, set()).add((name, pin))
    for kind, pins in off_tie.items():
        note(kind, pins)
    note("free spares on a clock net", clocked)

    # The low tie nets of the free spares carry nothing but spares of their own group, taken
    # ones included, since a patch may hold an unused input of a stand-in at the group's low.
    # The one exception is an input of a cell that a plan leaves dead, which the patch ties low.
    owner = {net: int(LOW_TIE.match(net).group(1)) for net in tie_users}
    strangers, dead_tied = set(), set()
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if net in owner and spare_group(name) != owner[net]:
                (dead_tied if name in spares.dead else strangers).add(f"{name}/{pin} on {net}")
    for net in owner:
        for instance, pin in layout["nets"].get(net, ("", []))[1]:
            if spare_group(instance) != owner[net] and instance not in spares.dead:
                strangers.add(f"{instance}/{pin} on {net} in the DEF")
    note("pins of other cells on the spares' tie nets", strangers)

    free_flops = [name for name in spares.free if listed[name]["function"] == "SDFH"]
    note("spare flops on a scan chain", [f"{name} on chain {flops_on_chains[name]}" for name in free_flops
                                         if name in flops_on_chains])
    problems += spares.disagreements()

    counts = {}
    for name in spares.free:
        counts[listed[name]["vt"]] = counts.get(listed[name]["vt"], 0) + 1
    renamed = sum(1 for name in spares.taken if spares.current[name] != name)
    figure = (f"{len(groups)} groups, {len(listed)} spares alike in the list, netlist and DEF in master and place, "
              f"{len(spares.taken)} taken as the ECO's plans give ({renamed} renamed for their register), "
              f"{len(spares.free)} free ({', '.join(f'{vt} {count}' for vt, count in sorted(counts.items()))}) "
              f"with every input on its group's tie net and outputs open, "
              f"{len(free_flops)} free spare flops on no chain and no clock"
              + (f", {len(dead_tied)} inputs of dead cells tied low there as the plans give ({', '.join(sorted(dead_tied))})"
                 if dead_tied else ""))
    if problems:
        return False, f"spare-structure: FAIL, {'; '.join(problems)}"
    return True, f"spare-structure: pass, {figure}"


# The release's reach check, with the taken spares counted as placed cells of the design and
# every group's place taken from its free spares alone.
def reach(args):
    spares = Spares(args.spares, args.netlist, args.def_path, args.plan).check()
    released = spare_reach.read_def

    def free_only(path, with_nets=False):
        layout = released(path, with_nets)
        layout["components"] = {(f"taken_{name}" if name in spares.taken else name): value
                                for name, value in layout["components"].items()}
        return layout

    spare_reach.read_def = free_only
    passed, line = spare_reach.reach(args)
    return passed, line.replace(" groups,", f" groups of {len(spares.free)} free spares,", 1)


# a copy of the netlist with the D input of the first free spare flop on the next group's tie
# net, and a copy of the chain list with that flop at the head of chain 0
def damage(args):
    spares = Spares(args.spares, args.netlist, args.def_path, args.plan)
    flops = sorted((spares.listed[name]["group"], name) for name in spares.free
                   if spares.listed[name]["function"] == "SDFH")
    if not flops:
        raise Failed("no free spare flop to damage")
    group, flop = flops[0]
    text = open(args.netlist).read()
    pattern = re.compile(rf"(\b{re.escape(flop)}\s*\([^;]*?\.D\()spare_g{group}_lo(2?)\)", re.S)
    text, count = pattern.subn(rf"\1spare_g{group + 1}_lo)", text, count=1)
    if count != 1:
        raise Failed(f"no D input of {flop} on its tie net in {args.netlist}")
    Path(args.damaged_netlist).write_text(text)
    lines = open(args.chains).read().splitlines(keepends=True)
    Path(args.damaged_chains).write_text(lines[0] + f"  {flop}\n" + "".join(lines[1:]))
    print(f"{flop}/D on spare_g{group + 1}_lo, {flop} at the head of chain 0")
    return True, None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("list", "free", "structure", "reach", "damage"):
        sub = commands.add_parser(command)
        sub.add_argument("spares")
        sub.add_argument("netlist")
        sub.add_argument("def_path")
        sub.add_argument("--plan", action="append", required=True)
        if command in ("list", "free"):
            sub.add_argument("out")
        elif command == "structure":
            sub.add_argument("chains")
            sub.add_argument("verdict")
        elif command == "reach":
            sub.add_argument("verdict")
            sub.add_argument("--report")
            sub.add_argument("--limit", type=float, default=spare_reach.REACH_UM)
            sub.add_argument("--leave-out-worst", action="store_true")
        else:
            for name in ("chains", "damaged_netlist", "damaged_chains"):
                sub.add_argument(name)
    args = parser.parse_args()

    if args.command in ("list", "free", "damage"):
        try:
            {"list": write_list, "free": write_free, "damage": damage}[args.command](args)
        except (Failed, OSError, ValueError, KeyError) as error:
            sys.exit(f"spare use: {error}")
        return

    name = f"spare-{args.command}"
    try:
        passed, line = structure(args) if args.command == "structure" else reach(args)
    except (Failed, OSError, ValueError, IndexError, KeyError) as error:
        passed, line = False, f"{name}: FAIL, {error}"
    print(line)
    Path(args.verdict).write_text(line + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
