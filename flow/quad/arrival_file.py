import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "fab_clk")
HEADER = "# written by make quad-arrival from the block's final netlist and extraction, not by hand"

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="one session's results for each corner, ss.txt, tt.txt and ff.txt")
parser.add_argument("output", type=Path)
parser.add_argument("--against", type=Path, help="the committed file, which must equal the one written")
parser.add_argument("--verdict", type=Path)
parser.add_argument("--name", default="quad-arrival")
arguments = parser.parse_args()


def last_error(log):
    if not log.exists():
        return "no log"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    errors = [line for line in lines if re.match(r"(\[ERROR|Error)", line)]
    return errors[-1] if errors else (lines[-1] if lines else "empty log")


def read_corner(corner):
    path = arguments.folder / f"{corner.lower()}.txt"
    if not path.exists():
        raise ValueError(f"the {corner} session wrote no results ({last_error(path.with_suffix('.log'))})")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: incomplete")
    found, slew = {}, None
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2 and fields[1] == corner:
            continue
        if fields[0] == "pin_slew" and len(fields) == 2:
            slew = fields[1]
        elif fields[0] == "arrival" and len(fields) == 3 and fields[1] in CLOCKS and fields[1] not in found:
            found[fields[1]] = float(fields[2])
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    for clock in CLOCKS:
        if clock not in found:
            raise ValueError(f"{path}: no arrival of {clock}")
        if found[clock] <= 0:
            raise ValueError(f"{clock} reaches no register at {corner} ({found[clock]} ps)")
    return found, slew


def figures_of(text):
    """{(clock, corner): ps} from a file of this form."""
    figures = {}
    for clock, body in re.findall(r"^\s*(\w+)\s*\{([^}]*)\}\s*$", text, re.M):
        pairs = body.split()
        for corner, value in zip(pairs[0::2], pairs[1::2]):
            figures[clock, corner] = float(value)
    return figures


def text_of(arrivals):
    rows = [f"    {clock} {{{' '.join(f'{corner} {arrivals[corner][clock]:.1f}' for corner in CORNERS)}}}" for clock in CLOCKS]
    return "\n".join([HEADER, "set block_arrival {", *rows, "}"]) + "\n"


def summary(figures):
    return ", ".join(f"{clock} {'/'.join(f'{figures[clock, corner]:.1f}' for corner in CORNERS)}" for clock in CLOCKS) \
        + " ps at SS/TT/FF"


def finish(verdict, status):
    print(verdict)
    if arguments.verdict:
        arguments.verdict.write_text(verdict + "\n")
    sys.exit(status)


try:
    arrivals, slews = {}, set()
    for corner in CORNERS:
        arrivals[corner], slew = read_corner(corner)
        slews.add(slew)
    if len(slews) != 1 or None in slews:
        raise ValueError(f"the sessions disagree on the clock pins' slew: {sorted(map(str, slews))}")
except ValueError as error:
    finish(f"{arguments.name}: FAIL, {error}", 1)

written = text_of(arrivals)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(written)
measured = figures_of(written)
basis = f"clock pins at {slews.pop()} ps"

if arguments.against is None:
    finish(f"{arguments.name}: {summary(measured)} written to {arguments.output} ({basis})", 0)

if not arguments.against.exists():
    finish(f"{arguments.name}: FAIL, no committed file {arguments.against}", 1)
committed_text = arguments.against.read_text()
if committed_text == written:
    finish(f"{arguments.name}: pass, {arguments.against} is what the final layout gives: {summary(measured)} ({basis})", 0)

committed = figures_of(committed_text)
apart = [f"{clock} {corner} {committed[clock, corner]:.1f} committed, {measured[clock, corner]:.1f} measured"
         for clock in CLOCKS for corner in CORNERS
         if (clock, corner) in committed and committed[clock, corner] != measured[clock, corner]]
missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in committed]
if missing:
    apart.append(f"the committed file lacks {', '.join(missing)}")
if not apart:
    apart.append("the text differs though every figure is equal")
finish(f"{arguments.name}: FAIL, {arguments.against} differs from the final layout: {'; '.join(apart)} ({basis}; "
       f"make quad-arrival writes it again)", 1)
