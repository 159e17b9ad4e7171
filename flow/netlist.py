import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bhd][0-9a-fA-FxzXZ]+|//[^\n]*|/\*.*?\*/|[().,;{}=]", re.S)


def name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        tokens = [t for t in TOKEN.findall(open(path).read()) if not t.startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "inout"):
                position += 1
                width = None
                if tokens[position].startswith("["):
                    high, low = map(int, tokens[position][1:-1].split(":"))
                    width = range(min(high, low), max(high, low) + 1)
                    position += 1
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        port = name(tokens[position])
                        bits = [f"{port}[{bit}]" for bit in width] if width else [port]
                        for bit in bits:
                            self.ports[bit] = token
                    position += 1
            elif token in ("wire", "module", "endmodule"):
                while token != "endmodule" and tokens[position] != ";":
                    position += 1
            elif token == "assign":
                self.assigns.append((name(tokens[position + 1]), name(tokens[position + 3])))
                position += 4
            elif position + 2 < len(tokens) and tokens[position + 2] == "(":
                cell, instance = token, name(tokens[position + 1])
                pins = {}
                position += 3
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == "{":
                            nets = []
                            position += 1
                            while tokens[position] != "}":
                                if tokens[position] != ",":
                                    nets.append(name(tokens[position]))
                                position += 1
                            for bit, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{bit}]"] = net
                            position += 2
                        elif tokens[position] == ")":
                            position += 1
                        else:
                            pins[pin] = name(tokens[position])
                            position += 2
                    else:
                        position += 1
                self.instances[instance] = (cell, pins)
            position += 1

    def loads(self):
        result = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not is_output(cell, pin):
                    result.setdefault(net, []).append((instance, pin))
        return result

    def drivers(self):
        result = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(cell, pin):
                    result[net] = (instance, pin)
        return result


def is_output(cell, pin):
    if cell.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "YS", "YC")
