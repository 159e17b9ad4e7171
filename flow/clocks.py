import os
import re
import sys

reports, verdict_path = sys.argv[1:3]
skew_max = float(os.environ.get("CLOCK_SKEW_MAX", 30))
insertion_max = {"core_clk": 340.0, "fab_clk": 340.0}
advance_range = {"ss": (40.0, 80.0), "ff": (24.0, 48.0)}

problems, figures = [], []
for corner in ("ss", "ff"):
    text = open(os.path.join(reports, f"final_clocks_{corner}.txt")).read()
    if not text.startswith(f"corner {corner}"):
        raise SystemExit(f"{corner} report is not for its corner")
    for clock in ("core_clk", "fab_clk"):
        match = re.search(rf"^{clock} flop count (\d+) latency_min_ps (\S+) latency_max_ps (\S+) "
                          rf"latency_mean_ps \S+ spread_ps (\S+)$", text, re.M)
        if not match:
            raise SystemExit(f"no flop latencies for {clock} at {corner}")
        count, insertion, skew = int(match.group(1)), float(match.group(3)), float(match.group(4))
        figures.append(f"{clock} {corner.upper()} skew {skew:.1f} insertion {insertion:.1f}")
        if skew > skew_max:
            problems.append(f"{clock} skew {skew:.1f} ps at {corner.upper()} over {skew_max:.0f}")
        if insertion > insertion_max[clock]:
            problems.append(f"{clock} insertion {insertion:.1f} ps at {corner.upper()} over {insertion_max[clock]:.0f}")
    match = re.search(r"^core_clk sram_advance_ps (\S+)$", text, re.M)
    if not match:
        raise SystemExit(f"no SRAM clock advance at {corner}")
    advance = float(match.group(1))
    low, high = advance_range[corner]
    figures.append(f"SRAM advance {corner.upper()} {advance:.1f}")
    if not low <= advance <= high:
        problems.append(f"SRAM advance {advance:.1f} ps at {corner.upper()} outside {low:.0f} to {high:.0f}")

verdict = f"FAIL, {'; '.join(problems)}" if problems else "pass"
line = f"clocks: {verdict}; {', '.join(figures)} (ps)"
print(line)
open(verdict_path, "w").write(line + "\n")
sys.exit(1 if problems else 0)
