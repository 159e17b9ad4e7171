import argparse
import os
import sys

PARTS = ("stim", "cmd", "exp", "steps")
END_STEP = "0" * 24


class Mismatch(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise Mismatch("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        raise Mismatch("%s does not end in a newline" % path)
    return lines[:-1]


def locked_prefix(path, part):
    lines = lines_of(path)
    if part != "steps":
        return lines
    if not lines or lines[-1] != END_STEP:
        raise Mismatch("%s does not finish with an end step" % path)
    return lines[:-1]


def added_lines(locked_path, extended_path, part):
    prefix = locked_prefix(locked_path, part)
    lines = lines_of(extended_path)
    for number, (locked, extended) in enumerate(zip(prefix, lines), 1):
        if locked != extended:
            raise Mismatch("%s line %d differs from the locked %s: %s, locked %s"
                           % (extended_path, number, locked_path, extended, locked))
    if len(lines) < len(prefix):
        raise Mismatch("%s has %d lines, fewer than the locked prefix of %d"
                       % (extended_path, len(lines), len(prefix)))
    added = lines[len(prefix):]
    if part == "steps":
        if len(added) < 2 or added[-1] != END_STEP:
            raise Mismatch("%s adds no steps closed by an end step" % extended_path)
        if END_STEP in added[:-1]:
            raise Mismatch("%s ends before its last step" % extended_path)
    return len(added)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("locked", help="folder of the locked cases")
    parser.add_argument("extended", help="folder of the extended cases")
    parser.add_argument("verdict")
    parser.add_argument("--suffix", default="_spike")
    arguments = parser.parse_args()

    name = "eco-prefix"
    try:
        cases = sorted(entry[:-len(".steps")] for entry in os.listdir(arguments.extended)
                       if entry.endswith(arguments.suffix + ".steps"))
        if not cases:
            raise Mismatch("no case ending in %s in %s" % (arguments.suffix, arguments.extended))
        summaries = []
        for case in cases:
            released = case[:-len(arguments.suffix)]
            counts = []
            for part in PARTS:
                locked_path = os.path.join(arguments.locked, "%s.%s" % (released, part))
                extended_path = os.path.join(arguments.extended, "%s.%s" % (case, part))
                counts.append("%d %s" % (added_lines(locked_path, extended_path, part), part))
            summaries.append("%s extends %s by %s" % (case, released, ", ".join(counts)))
        verdict = "%s: pass, %d cases start with their locked files exactly: %s" % (
            name, len(cases), "; ".join(summaries))
        status = 0
    except (Mismatch, OSError) as error:
        verdict = "%s: FAIL, %s" % (name, error)
        status = 1

    with open(arguments.verdict, "w") as handle:
        handle.write(verdict + "\n")
    print(verdict)
    return status


if __name__ == "__main__":
    sys.exit(main())
