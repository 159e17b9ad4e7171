import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# scan_in of u_mpe1 chain 5 and of u_mpe2 chain 9 trade nets at the copies' pins
SWAP = (("u_mpe1", 5), ("u_mpe2", 9))


def scan_in_bits(instance):
    found = re.search(rf"\b{instance}\s*\(", text)
    if not found:
        sys.exit(f"{source}: no instance {instance}")
    pin = re.compile(r"\.scan_in\s*\(\s*([^()]*?)\s*\)").search(text, found.end(), text.index(";", found.end()))
    if not pin:
        sys.exit(f"{source}: no scan_in connection on {instance}")
    expression = pin.group(1)
    sliced = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expression)
    if sliced:
        name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
        bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    elif expression.startswith("{") and expression.endswith("}"):
        bits = [bit.strip() for bit in expression[1:-1].split(",")]
    else:
        sys.exit(f"{source}: {instance} scan_in is neither a slice nor a concatenation: {expression}")
    if len(bits) != 16:
        sys.exit(f"{source}: {instance} scan_in has {len(bits)} bits, not 16")
    return pin, bits[::-1]


(first, first_chain), (second, second_chain) = SWAP
first_pin, first_bits = scan_in_bits(first)
second_pin, second_bits = scan_in_bits(second)
first_net, second_net = first_bits[first_chain], second_bits[second_chain]
first_bits[first_chain], second_bits[second_chain] = second_net, first_net


def joined(bits):
    return "{" + ", ".join(bit + " " if bit.startswith("\\") else bit for bit in bits[::-1]) + "}"


# the later connection is replaced first, so the earlier one keeps its offsets
edits = sorted([(first_pin, first_bits), (second_pin, second_bits)], key=lambda edit: edit[0].start(1), reverse=True)
for pin, bits in edits:
    text = text[:pin.start(1)] + joined(bits) + text[pin.end(1):]
open(target, "w").write(text)
print(f"{first} scan_in[{first_chain}] from {second_net}, {second} scan_in[{second_chain}] from {first_net}")
