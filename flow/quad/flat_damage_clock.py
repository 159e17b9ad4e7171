import re
import sys

source, damaged, instance, pin = sys.argv[1:5]
text = open(source).read()
found = re.search(rf"\b{instance}\s*\((.*?)\);", text, re.S)
if not found:
    sys.exit(f"no instance {instance} in {source}")
ports, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}()", found.group(1))
if count != 1:
    sys.exit(f"{instance} has {count} connections of {pin}")
open(damaged, "w").write(text[:found.start(1)] + ports + text[found.end(1):])
print(f"damage: {instance}/{pin} left unconnected in {damaged}")
