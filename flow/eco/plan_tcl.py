import json
import sys

# The plan as a Tcl dict, for the layout sessions, whose Tcl has no JSON reader.


def quote(text):
    text = str(text)
    if text and all(c.isalnum() or c in "_./-:$" for c in text):
        return text
    return "{" + text.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}") + "}"


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(quote(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return quote(value)


plan = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as output:
    output.write(tcl(plan)[1:-1] + "\n")
