import re
import sys
from pathlib import Path

folder, report_path, verdict_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
unannotated_max = int(sys.argv[4])

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
VIEWS = ("flat", "model")
COPIES = range(4)


def expected_figures(mode):
    names = ["row"]
    for copy in COPIES:
        names += [f"adc{copy}_in", f"ifm{copy}_in", f"ifm{copy}_ready", f"packet{copy}_in",
                  f"packet{copy}_out", f"scan{copy}_in", f"scan{copy}_out"]
    names += ["trace_in", "trace_out"]
    if mode == "shift":
        names.append("scan_en")
    return names + ["trace01", "trace12", "trace23"]


def last_error(log):
    if not log.exists():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    return errors[-1] if errors else (lines[-1] if lines else "empty log")


def run_cost(path):
    if not path.exists():
        return None
    found = re.search(r"seconds (\S+) kilobytes (\d+)", path.read_text())
    return (float(found.group(1)), int(found.group(2)) / 1024 ** 2) if found else None


def read_session(path):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "end":
        return None
    session = {"figures": {}, "nets": []}
    for line in lines[:-1]:
        fields = line.split("\t")
        key = fields[0]
        if key == "figure" and len(fields) == 6:
            setup, hold = (None if value == "none" else float(value) for value in fields[2:4])
            session["figures"][fields[1]] = (setup, hold, fields[4], fields[5])
        elif key == "annotation" and len(fields) == 4:
            session["loaded"], session["partial"], session["unannotated"] = map(int, fields[1:])
        elif key == "unannotated_net":
            session["nets"].append(fields[1])
        elif key == "reference" and len(fields) == 3:
            session.setdefault("references", []).append(f"{fields[1]} {fields[2]}")
        elif key == "port" and len(fields) == 4:
            session.setdefault("ports", {})[fields[1]] = fields[2:]
        elif key in ("session", "netlist", "tile_spef"):
            session[key] = fields[1:]
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    for key in ("session", "netlist", "tile_spef", "loaded"):
        if key not in session:
            raise ValueError(f"{path}: no {key} line")
    return session


def show(value):
    return "-" if value is None else f"{value:+.1f}"


problems = []
unread = []
unannotated = []
sessions = {}
for mode in MODES:
    for corner in CORNERS:
        for view in VIEWS:
            name = f"{view}_{mode}_{corner}"
            label = f"{view} {mode} {corner.upper()}"
            try:
                session = read_session(folder / f"{name}.txt")
            except ValueError as error:
                problems.append(str(error))
                continue
            if session is None:
                problems.append(f"{label} did not finish ({last_error(folder / f'{name}.log')})")
                continue
            session["cost"] = run_cost(folder / f"{name}.time")
            sessions[name] = session
            if session["tile_spef"] == ["none"]:
                unread.append(label)
            count = session["loaded"] + session["partial"]
            if count > unannotated_max:
                unannotated.append((count, label))
            for figure in expected_figures(mode):
                if figure not in session["figures"]:
                    problems.append(f"{label} reports no figure {figure}")
                elif view == "flat":
                    setup, hold = session["figures"][figure][:2]
                    for kind, slack in (("setup", setup), ("hold", hold)):
                        if slack is None:
                            problems.append(f"{label} times no {kind} path for {figure}")
                        elif slack < 0:
                            problems.append(f"{label} {figure} {kind} {slack:+.1f} ps")

# inputs missing in many sessions are named once, ahead of the slacks
inputs = []
if unread:
    inputs.append(f"no tile parasitics in {len(unread)} sessions")
if unannotated:
    count, label = max(unannotated)
    inputs.append(f"up to {count} nets without parasitics ({label}), more than {unannotated_max}")
problems = inputs + problems

lines = []
for session in sessions.values():
    lines += [f"tile netlist {session['netlist'][0]}", ""]
    break
worst = {}
for mode in MODES:
    for corner in CORNERS:
        flat = sessions.get(f"flat_{mode}_{corner}")
        model = sessions.get(f"model_{mode}_{corner}")
        lines.append(f"{mode} {corner.upper()}")
        for view, session in (("flat", flat), ("model", model)):
            if session is None:
                lines.append(f"  {view}: did not finish")
                continue
            cost = session["cost"]
            cost_text = f"{cost[0]:.0f} s, {cost[1]:.2f} GB" if cost else "no time record"
            lines.append(f"  {view}: {cost_text}, tile parasitics {session['tile_spef'][0]}, "
                         f"{session['loaded']} loaded nets unannotated, {session['partial']} partly annotated")
            if view == "flat":
                for reference in session.get("references", []):
                    lines.append(f"    budgets from {reference}")
            for net in session["nets"][:3]:
                lines.append(f"    unannotated {net}")
        lines.append("")
        lines.append(f"  {'figure':<12} {'setup flat':>11} {'setup model':>12} {'hold flat':>10} {'hold model':>11}")
        for figure in expected_figures(mode):
            values = []
            for index in (0, 1):
                for session in (flat, model):
                    entry = session["figures"].get(figure) if session else None
                    values.append(entry[index] if entry else None)
            lines.append(f"  {figure:<12} {show(values[0]):>11} {show(values[1]):>12} "
                         f"{show(values[2]):>10} {show(values[3]):>11}")
            if flat and figure in flat["figures"]:
                for index, kind in ((0, "setup"), (1, "hold")):
                    slack = flat["figures"][figure][index]
                    key = (kind, corner)
                    if slack is not None and (key not in worst or slack < worst[key][0]):
                        worst[key] = (slack, mode, flat["figures"][figure][index + 2])
        lines.append("")

for kind in ("setup", "hold"):
    for corner in CORNERS:
        if (kind, corner) in worst:
            slack, mode, endpoint = worst[(kind, corner)]
            lines.append(f"worst flat {kind} at {corner.upper()}: {slack:+.1f} ps ({mode}, {endpoint})")

figures = ", ".join(f"{kind} {corner.upper()} {worst[(kind, corner)][0]:+.1f} ps"
                    for kind in ("setup", "hold") for corner in CORNERS if (kind, corner) in worst)
if problems:
    verdict = f"quad-flat: FAIL, {'; '.join(problems[:12])}" + (f"; and {len(problems) - 12} more" if len(problems) > 12 else "")
    if figures:
        verdict += f" (flat worst {figures})"
else:
    verdict = f"quad-flat: pass, flat worst {figures}, over {len(sessions)} sessions"
lines += ["", verdict]
report_path.write_text("\n".join(lines) + "\n")
verdict_path.write_text(verdict + "\n")
print(verdict)
sys.exit(1 if problems else 0)
