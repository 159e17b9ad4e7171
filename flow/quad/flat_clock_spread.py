import re
import sys
from pathlib import Path

folder, report_path, verdict_path = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
spread_max = float(sys.argv[4])

CORNERS = ("ss", "ff")
CLOCKS = ("core_clk", "fab_clk")


def last_error(log):
    if not log.exists():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    return errors[-1] if errors else (lines[-1] if lines else "empty log")


def read_corner(path):
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "end":
        return None
    corner = {"arrivals": {}}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 5:
            early, late = (None if value == "none" else float(value) for value in fields[3:5])
            corner["arrivals"].setdefault(fields[1], []).append((fields[2], early, late))
        elif fields[0] in ("corner", "tile_spef") and len(fields) == 2:
            corner[fields[0]] = fields[1]
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    if "tile_spef" not in corner or any(len(corner["arrivals"].get(clock, [])) != 4 for clock in CLOCKS):
        raise ValueError(f"{path}: incomplete")
    return corner


problems = []
lines = [f"{'corner':<7} {'pin':<16} {'early':>8} {'late':>8}"]
spreads = []
for name in CORNERS:
    label = name.upper()
    try:
        corner = read_corner(folder / f"spread_func_{name}.txt")
    except ValueError as error:
        problems.append(str(error))
        continue
    if corner is None:
        problems.append(f"the {label} session did not finish ({last_error(folder / f'spread_func_{name}.log')})")
        continue
    if corner["tile_spef"] == "none":
        problems.append(f"no tile parasitics at {label}")
    for clock in CLOCKS:
        pins = corner["arrivals"][clock]
        for pin, early, late in pins:
            shown = ["-" if value is None else f"{value:.1f}" for value in (early, late)]
            lines.append(f"{label:<7} {pin:<16} {shown[0]:>8} {shown[1]:>8}")
            if early is None or late is None:
                problems.append(f"{pin} has no propagated arrival at {label}")
        early_values = [early for _, early, _ in pins if early is not None]
        late_values = [late for _, _, late in pins if late is not None]
        if len(early_values) < 2 or len(late_values) < 2:
            continue
        early_spread = max(early_values) - min(early_values)
        late_spread = max(late_values) - min(late_values)
        spread = max(early_spread, late_spread)
        spreads.append((spread, clock, label, early_spread, late_spread))
        if spread > spread_max:
            problems.append(f"{clock} spread at {label} {spread:.1f} ps over {spread_max:g} ps")

lines += ["", f"{'corner':<7} {'clock':<9} {'early spread':>13} {'late spread':>12}"]
for spread, clock, label, early_spread, late_spread in spreads:
    lines.append(f"{label:<7} {clock:<9} {early_spread:>13.1f} {late_spread:>12.1f}")

figures = ", ".join(f"{clock} {label} {spread:.1f} ps" for spread, clock, label, _, _ in spreads)
if problems:
    verdict = f"quad-clock-spread: FAIL, {'; '.join(problems)}"
else:
    verdict = f"quad-clock-spread: pass, spread {figures}, at most {spread_max:g} ps"
lines += ["", verdict]
report_path.write_text("\n".join(lines) + "\n")
verdict_path.write_text(verdict + "\n")
print(verdict)
sys.exit(1 if problems else 0)
