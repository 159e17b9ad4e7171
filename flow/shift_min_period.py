import re
import sys

# The shift model is written with scan_en free, so that it carries the scan enable's arcs. Its
# session then times every functional path with the scan enable in either state, and the least
# period of core_clk came out 31 ps above the functional one (909.30 against 878.43 ps at SS),
# on the interpolator's adder. The tile times its functional mode with the shift models, so
# each clock's least period is taken from the func model of the same corner. In shift mode the
# functional paths capture nothing and the period is 10 ns.
func_path, shift_path = sys.argv[1:3]
PERIOD = re.compile(r'(related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*'
                    r'values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)')

func_periods = {match.group(2): (match.group(3), match.group(5)) for match in PERIOD.finditer(open(func_path).read())}
if not func_periods:
    sys.exit(f"shift_min_period: no least period in {func_path}")
text = open(shift_path).read()
found = set()


def replace(match):
    clock = match.group(2)
    if clock not in func_periods:
        sys.exit(f"shift_min_period: {func_path} has no least period for {clock}")
    found.add(clock)
    rise, fall = func_periods[clock]
    print(f"shift_min_period: {clock} {match.group(3)} -> {rise} ps")
    return match.group(1) + rise + match.group(4) + fall + match.group(6)


text = PERIOD.sub(replace, text)
if found != set(func_periods):
    sys.exit(f"shift_min_period: {shift_path} has least periods for {sorted(found)}, the func model for {sorted(func_periods)}")
open(shift_path, "w").write(text)
