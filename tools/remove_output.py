#!/usr/bin/env python3
import re
import sys


def remove_output(text, top, port):
    header = re.compile(r"(module\s+%s\s*\()([^;]*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in found.group(2).split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    text = text[:found.start(2)] + ", ".join(names) + text[found.end(2):]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
    text, count = declaration.subn(lambda match: f"wire{match.group(1)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_output.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(remove_output(text, top, port))


if __name__ == "__main__":
    main()
