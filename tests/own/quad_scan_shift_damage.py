import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# scan_in bits 3 and 4 of u_mpe2 swapped at the tile ports
instance = re.search(r"\bu_mpe2\s*\(", text)
if not instance:
    sys.exit(f"{source}: no instance u_mpe2")
end = text.index(";", instance.end())
pin = re.compile(r"\.scan_in\s*\(\s*([^()]*?)\s*\)").search(text, instance.end(), end)
if not pin:
    sys.exit(f"{source}: no scan_in connection on u_mpe2")

expression = pin.group(1)
sliced = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
if sliced:
    name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
    bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
elif expression.startswith("{") and expression.endswith("}"):
    bits = [bit.strip() for bit in expression[1:-1].split(",")]
else:
    sys.exit(f"{source}: u_mpe2 scan_in is neither a slice nor a concatenation: {expression}")
if len(bits) != 16:
    sys.exit(f"{source}: u_mpe2 scan_in has {len(bits)} bits, not 16")

bits[-4], bits[-5] = bits[-5], bits[-4]
damaged = "{" + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits) + "}"
open(target, "w").write(text[:pin.start(1)] + damaged + text[pin.end(1):])
print(f"u_mpe2 scan_in[3] from {bits[-4]}, scan_in[4] from {bits[-5]}")
