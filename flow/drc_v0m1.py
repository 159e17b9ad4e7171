import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYER_LINE = re.compile(r"^(\w+) = input\(\d+, \d+\)$")


class Failed(Exception):
    pass


def deck_rules(deck):
    """The layer lines and the V0 and M1 sections of the flow's deck, read where it lies."""
    text = ElementTree.parse(deck).getroot().findtext("text")
    if not text:
        raise Failed(f"no script in {deck}")
    lines = text.splitlines()
    starts = {line.strip(): at for at, line in enumerate(lines) if re.match(r"^###\s+\w+\s*$", line)}
    try:
        section = lines[starts["###   V0"] + 1:starts["###   M2"]]
    except KeyError as missing:
        raise Failed(f"section {missing} not found in {deck}")
    layers = {found.group(1): line for line in lines if (found := LAYER_LINE.match(line))}
    return layers, section


def needed_lines(section, judged):
    """The lines that output the judged rules and the assignments that they read, in the deck's order."""
    assigned = {}
    for at, line in enumerate(section):
        if found := re.match(r"^(\w+) = ", line):
            assigned[found.group(1)] = at
    wanted = set()
    for rule in judged:
        lines = [at for at, line in enumerate(section) if re.search(rf'\.output\("{re.escape(rule)}[" ]', line)]
        if not lines:
            raise Failed(f"rule {rule} not in the V0 and M1 sections of the deck")
        wanted.update(lines)
    pending = list(wanted)
    while pending:
        for name in re.findall(r"\b\w+\b", section[pending.pop()]):
            if name in assigned and assigned[name] not in wanted:
                wanted.add(assigned[name])
                pending.append(assigned[name])
    return [section[at] for at in sorted(wanted)]


def rule_of(name, description):
    text = description if not name.strip() or " : " in name else name
    rule = (text or name).split(" : ")[0].strip().strip("'")
    half = len(rule) // 2
    return rule[:half] if len(rule) % 2 == 0 and rule[:half] == rule[half:] else rule


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    rules = {}
    for category in root.iter("category"):
        rules[category.findtext("name")] = rule_of(category.findtext("name") or "", category.findtext("description") or "")
    markers = {rule: [] for rule in rules.values()}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in rules:
            raise Failed(f"marker of unknown category {name!r} in {report}")
        for value in item.iter("value"):
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", value.text or "")]
            if not points:
                raise Failed(f"unread marker {value.text!r} in {report}")
            xs, ys = zip(*points)
            markers[rules[name]].append((min(xs), min(ys), max(xs), max(ys)))
    return {rule: joined(boxes) for rule, boxes in markers.items()}


def joined(boxes):
    """One marker for the parts that tile borders cut from one shape."""
    merged = []
    for box in sorted(set(boxes)):
        for at, other in enumerate(merged):
            if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                merged[at] = (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))
                break
        else:
            merged.append(box)
    return merged


def run(args):
    deck = Path(args.deck or Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/drc/asap7.lydrc")
    gds = Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        raise Failed(f"no GDS {gds}")
    layers, section = deck_rules(deck)
    section = needed_lines(section, args.judge)
    used = set(re.findall(r"\b\w+\b", "\n".join(section))) | {"v0", "m1"}
    if not {"v0", "m1"} <= set(layers):
        raise Failed(f"layers v0 and m1 not defined in {deck}")
    layers = [line for name, line in layers.items() if name in used]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    script = work / "v0m1.drc"
    report = work / "v0m1.lyrdb"
    log = work / "v0m1.log"
    report.unlink(missing_ok=True)
    head = ["source($in_gds, $top_cell)",
            'report("V0 and M1 rules", $report_file)',
            f"threads({args.threads})",
            "verbose(false)"]
    # Tiles run flat side by side. The deck's hierarchical mode had not finished the block in 10
    # minutes, nor the flat mode without tiles in 30.
    if args.window:
        x0, y0, x1, y1 = args.window
        head.append(f"clip({x0}.um, {y0}.um, {x1}.um, {y1}.um)")
    else:
        head += [f"tiles({args.tile:g}.um)", "tile_borders(1.um)"]
    counts = ['puts "shapes v0 #{v0.count} m1 #{m1.count}"']
    script.write_text("\n".join(head + layers + counts + section) + "\n")

    command = ["klayout", "-b", "-r", str(script), "-rd", f"in_gds={gds.resolve()}",
               "-rd", f"report_file={report.resolve()}", "-rd", f"top_cell={args.top}"]
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    if status != 0:
        raise Failed(f"klayout exited with {status}, log in {log}")
    shapes = re.search(r"^shapes v0 (\d+) m1 (\d+)$", log.read_text(), re.M)
    if not shapes or int(shapes.group(1)) == 0 or int(shapes.group(2)) == 0:
        raise Failed(f"no V0 or M1 shapes read from {gds}, log in {log}")
    if not report.is_file():
        raise Failed(f"no report {report}")
    markers = read_markers(report)

    missing = [rule for rule in args.judge if rule not in markers]
    if missing:
        raise Failed(f"rules {', '.join(missing)} not in the report {report}")
    with open(work / "v0m1_markers.txt", "w") as listing:
        for rule in sorted(markers):
            for box in markers[rule]:
                listing.write(f"{rule} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
    others = ", ".join(f"{rule} {len(boxes)}" for rule, boxes in sorted(markers.items())
                       if boxes and rule not in args.judge) or "none"
    print(f"{args.name}: {int(shapes.group(1)):,} V0 and {int(shapes.group(2)):,} M1 shapes, {seconds:.0f} s; "
          f"markers of rules not judged: {others}")

    place = "window " + " ".join(f"{value:g}" for value in args.window) if args.window else "whole die"
    found = [(rule, box) for rule in args.judge for box in markers[rule]]
    if found:
        shown = "; ".join(f"{rule} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
                          for rule, box in found[:5])
        return False, f"{args.name}: FAIL, {shown} in {gds.name} ({place}), {len(found)} in all"
    return True, f"{args.name}: pass, no marker of {', '.join(args.judge)} in {gds.name} ({place}, {seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("verdict")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", default="drc-v0m1")
    parser.add_argument("--judge", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20)
    args = parser.parse_args()
    try:
        passed, line = run(args)
    except (Failed, OSError, ValueError, ElementTree.ParseError) as error:
        passed, line = False, f"{args.name}: FAIL, {error}"
    print(line)
    Path(args.verdict).parent.mkdir(parents=True, exist_ok=True)
    Path(args.verdict).write_text(line + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
