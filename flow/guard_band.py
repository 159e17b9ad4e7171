import math
import sys
from pathlib import Path

from leakage import WINDOW, SessionError, read_session, setup_figures, worst

MODES = ("func", "shift")
GUARD = 30.0
TOLERANCE = 0.05
LISTED = 10


def setup_misses(start, final):
    misses = []
    for name, (start_setup, start_hold) in start["endpoints"].items():
        if math.isfinite(start_setup) and not math.isfinite(final["endpoints"].get(name, (math.inf, 0))[0]):
            misses.append((-math.inf, name, None, start_setup))
    for name, (setup, hold) in final["endpoints"].items():
        start_setup = start["endpoints"].get(name, (math.inf, math.inf))[0]
        required = min(GUARD, start_setup - TOLERANCE)
        if math.isfinite(setup) and setup < required:
            misses.append((setup, name, setup, start_setup))
    return sorted(misses)


def describe(miss):
    _, name, setup, start_setup = miss
    if setup is None:
        return f"{name} unconstrained (start {start_setup:+.1f} ps)"
    if math.isfinite(start_setup):
        return f"{name} {setup:+.1f} ps (start {start_setup:+.1f} ps)"
    return f"{name} {setup:+.1f} ps"


def judge(folder, report_path):
    Path(report_path).unlink(missing_ok=True)
    sessions = {}
    for layout in ("start", "final"):
        for corner in ("ss", "ff"):
            for mode in MODES:
                sessions[layout, corner, mode] = read_session(folder, f"{layout}_{corner}_{mode}")

    for layout in ("start", "final"):
        unjudged = sorted(set().union(*(session["unjudged"] for key, session in sessions.items() if key[0] == layout)))
        if unjudged:
            return f"guard-band: FAIL, {len(unjudged)} cells of the {layout} layout cannot be timed, such as {unjudged[0]}"

    problems = []
    lines = [f"Guard band of {sessions['final', 'ss', 'func']['layout']} against "
             f"{sessions['start', 'ss', 'func']['layout']}, worst slack in ps", ""]
    lines.append(f"{'mode':8}{'check':16}{'start':>12}{'final':>12}")
    figures = []
    for mode in MODES:
        setup = {layout: setup_figures(sessions[layout, "ss", mode]) for layout in ("start", "final")}
        lines.append(f"{mode:8}{'setup SS':16}{setup['start'][0]:+12.1f}{setup['final'][0]:+12.1f}")
        lines.append(f"{mode:8}{f'within {WINDOW:.0f} ps':16}{setup['start'][1]:12d}{setup['final'][1]:12d}")
        figures.append(f"{mode} SS setup {setup['final'][0]:+.1f} ps ({setup['final'][1]} within {WINDOW:.0f} ps)")
    holds = []
    for mode in MODES:
        hold = {}
        for corner in ("ss", "ff"):
            start = worst(hold for setup, hold in sessions["start", corner, mode]["endpoints"].values())
            final = worst(hold for setup, hold in sessions["final", corner, mode]["endpoints"].values())
            lines.append(f"{mode:8}{'hold ' + corner.upper():16}{start:+12.1f}{final:+12.1f}")
            hold[corner] = final
            if final < start - TOLERANCE:
                problems.append(f"{mode} hold at {corner.upper()} {final:+.1f} ps, below the start's {start:+.1f} ps")
        holds.append(f"{mode} SS {hold['ss']:+.1f} FF {hold['ff']:+.1f} ps")
    figures.append("hold " + ", ".join(holds))

    for mode in MODES:
        misses = setup_misses(sessions["start", "ss", mode], sessions["final", "ss", mode])
        if misses:
            lines += ["", f"{mode} endpoints under +{GUARD:.0f} ps at SS and worse than the start"]
            lines += [describe(miss) for miss in misses]
            problems.append(f"{len(misses)} {mode} endpoints under +{GUARD:.0f} ps at SS and worse than the start: "
                            + ", ".join(describe(miss) for miss in misses[:LISTED]))
    Path(report_path).write_text("\n".join(lines) + "\n")

    figure = ", ".join(figures)
    if problems:
        return f"guard-band: FAIL, {figure}: {', '.join(problems)}"
    return f"guard-band: pass, {figure}"


def main():
    folder, report_path, verdict_path = sys.argv[1:4]
    try:
        line = judge(folder, report_path)
    except SessionError as error:
        line = f"guard-band: FAIL, {error}"
    print(line)
    Path(verdict_path).write_text(line + "\n")
    sys.exit(0 if line.startswith("guard-band: pass") else 1)


if __name__ == "__main__":
    main()
