import hashlib
import json
import os
import re
import sys

# The hold goals of an ECO are the base layout's own signed-off hold in each mode at SS and FF.
# They are read from that layout's sign-off report, which must be a PASS and must have read the
# final DEF as it is now. Each figure must agree with its item of the slack check. The goals are
# written as a table for the timing sessions and as goals for the trial's sign-off.
report_path, def_path, output, verdict = sys.argv[1:5]
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
GUARD_NS = float(os.environ.get("ECO_SETUP_GUARD_PS", "30")) / 1000


def finish(line, passed):
    if not passed:
        for suffix in (".tsv", ".toml"):
            if os.path.exists(output + suffix):
                os.remove(output + suffix)
    open(verdict, "w").write(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    open(path + ".new", "w").write(text)
    os.replace(path + ".new", path)


try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    finish(f"eco-hold-goals: FAIL, no sign-off report of the base: {error}", False)
if report.get("verdict") != "PASS":
    finish(f"eco-hold-goals: FAIL, {report_path} is not a PASS ({report.get('verdict')})", False)

digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
read_digest = report.get("inputs", {}).get(def_path)
if read_digest != digest:
    finish(f"eco-hold-goals: FAIL, {report_path} did not read {def_path} as it is now "
           f"({(read_digest or 'not read')[:16]} against {digest[:16]})", False)

figures = report.get("figures", {})
items = {item.get("name"): item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
goals = {}
for mode in MODES:
    for corner in CORNERS:
        key = f"hold_slack_{mode}_{corner}_ns"
        value = figures.get(key)
        if not isinstance(value, (int, float)):
            finish(f"eco-hold-goals: FAIL, no figure {key} in {report_path}", False)
        item = items.get(f"hold/{mode}/{corner}")
        match = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", (item or {}).get("text", ""))
        if item is None or item.get("status") != "pass" or match is None:
            finish(f"eco-hold-goals: FAIL, no passing slack item hold/{mode}/{corner} in {report_path}", False)
        if abs(float(match.group(1)) - value) > 1e-5:
            finish(f"eco-hold-goals: FAIL, {key} {value} differs from the slack item hold/{mode}/{corner} "
                   f"({match.group(1)} ns)", False)
        goals[(mode, corner)] = value

# Setup at SS keeps the guard band, or the base's own signed-off setup where that is less: the
# guard-band check lets an endpoint that was under the guard before the Vt swap stay there.
setup_goals = {}
for mode in MODES:
    key = f"setup_slack_{mode}_SS_ns"
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        finish(f"eco-hold-goals: FAIL, no figure {key} in {report_path}", False)
    setup_goals[mode] = min(GUARD_NS, value)

table = "".join(f"{mode}\t{corner.lower()}\t{value * 1000:.3f}\n" for (mode, corner), value in goals.items())
write_if_changed(output + ".tsv", table)
toml = "".join(f"[[goal]]\nfigure = \"hold_slack_{mode}_{corner}_ns\"\nmin = {value}\n\n"
               for (mode, corner), value in goals.items())
toml += "".join(f"[[goal]]\nfigure = \"setup_slack_{mode}_SS_ns\"\nmin = {value}\n\n"
                for mode, value in setup_goals.items())
write_if_changed(output + ".toml", toml.rstrip("\n") + "\n")
summary = ", ".join(f"{mode} {corner} {value * 1000:+.1f} ps" for (mode, corner), value in goals.items())
summary = f"hold {summary}; setup " + ", ".join(f"{mode} SS {value * 1000:+.1f} ps" for mode, value in setup_goals.items())
finish(f"eco-hold-goals: pass, {summary} from {report_path} ({report['verdict']}, {os.path.basename(def_path)} "
       f"{digest[:16]})", True)
