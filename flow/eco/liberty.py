import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[^\s(){};:,"\\]+|[(){};:,]|\\')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def parse_group(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token in (";", "\\"):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # a simple attribute holds one token, and some lines end without a semicolon
            group.attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] not in (",", "\\"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(token, args)
                position = parse_group(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[token] = args
        else:
            position += 1
    return position


def cell_blocks(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
        yield match.group(1), match.end()


def block_end(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return start + brace.start()
    raise ValueError("unbalanced braces")


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        default = re.search(r"^\s*default_max_transition\s*:\s*([\d.]+)", text, re.M)
        for name, start in cell_blocks(text):
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            end = block_end(text, start)
            group = Group("cell", [name])
            parse_group(TOKEN.findall(text[start:end]), 0, group)
            cells[name] = Cell(name, group)
            cells[name].default_max_transition = float(default.group(1)) if default else None
    return cells


class Table:
    def __init__(self, group):
        self.slews = [float(value) for value in group.attributes["index_1"][0].split(",")]
        self.loads = [float(value) for value in group.attributes["index_2"][0].split(",")]
        self.values = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]

    def __call__(self, slew, load):
        def bracket(axis, value):
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            low, high = axis[index], axis[index + 1]
            return index, (value - low) / (high - low)
        row, along_slew = bracket(self.slews, slew)
        column, along_load = bracket(self.loads, load)
        corner = self.values
        low = corner[row][column] + (corner[row][column + 1] - corner[row][column]) * along_load
        high = corner[row + 1][column] + (corner[row + 1][column + 1] - corner[row + 1][column]) * along_load
        return low + (high - low) * along_slew


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.default_max_transition = None
        self.inputs = {}
        self.outputs = {}
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
        self.arcs = {}
        self.senses = {}
        self.setups = {}
        self.max_capacitance = {}
        self.max_transition = {}
        for pin in group.find("pin"):
            pin_name = pin.args[0]
            direction = pin.attributes.get("direction")
            for limit, table in (("max_capacitance", self.max_capacitance), ("max_transition", self.max_transition)):
                if limit in pin.attributes:
                    table[pin_name] = float(pin.attributes[limit])
            if direction == "input":
                self.inputs[pin_name] = float(pin.attributes.get("capacitance", "0") or 0)
                for timing in pin.find("timing"):
                    if timing.attributes.get("timing_type") == "setup_rising" and timing.find("rise_constraint"):
                        self.setups.setdefault(pin_name, []).append(
                            {edge: Table(timing.find(f"{edge}_constraint")[0]) for edge in ("rise", "fall")})
            elif direction == "output":
                self.outputs[pin_name] = pin.attributes.get("function")
                for timing in pin.find("timing"):
                    related = timing.attributes.get("related_pin")
                    tables = {kind: Table(timing.find(kind)[0]) for kind in
                              ("cell_rise", "cell_fall", "rise_transition", "fall_transition") if timing.find(kind)}
                    if related and len(tables) == 4 and (related, pin_name) not in self.arcs:
                        self.arcs[(related, pin_name)] = tables
                        self.senses[(related, pin_name)] = timing.attributes.get("timing_sense", "non_unate")
        # A flop output is written as a function of the value at D, found from next_state with
        # the scan enable low, because the kit stores the inverse of D in some flops.
        for ff in group.find("ff"):
            state, inverse = (ff.args + [None, None])[:2]
            next_state = compile_function(ff.attributes["next_state"])
            stored = {value: evaluate(next_state, {pin: value if pin == "D" else 0 for pin in pins_of(next_state)}, 1)
                      for value in (0, 1)}
            inverted = stored == {0: 1, 1: 0}
            if stored not in ({0: 0, 1: 1}, {0: 1, 1: 0}):
                raise ValueError(f"{name}: next_state {ff.attributes['next_state']} does not follow D")
            for output, function in self.outputs.items():
                if function in (state, inverse):
                    self.outputs[output] = "!@D" if (function == inverse) != inverted else "@D"

    def delay(self, related, output, slew, load):
        tables = self.arcs[(related, output)]
        delay = max(tables["cell_rise"](slew, load), tables["cell_fall"](slew, load))
        transition = max(tables["rise_transition"](slew, load), tables["fall_transition"](slew, load))
        return delay, transition

    # Each edge's arrival and transition at the output, from those of both input edges. A unate
    # arc takes the one input edge that causes the output edge, any other arc takes the later.
    def propagate(self, related, output, edges, load):
        tables = self.arcs[(related, output)]
        sense = self.senses[(related, output)]
        result = {}
        for edge in ("rise", "fall"):
            other = "fall" if edge == "rise" else "rise"
            causes = {"positive_unate": [edge], "negative_unate": [other]}.get(sense, [edge, other])
            arrival = max(edges[cause][0] + tables[f"cell_{edge}"](edges[cause][1], load) for cause in causes)
            transition = max(tables[f"{edge}_transition"](edges[cause][1], load) for cause in causes)
            result[edge] = (arrival, transition)
        return result

    # setup of each data edge at a rising clock, the worst of the conditional arcs
    def setup(self, pin, edges, clock_slew):
        if pin not in self.setups:
            raise ValueError(f"no setup arc at {pin}")
        return {edge: max(arc[edge](edges[edge][1], clock_slew) for arc in self.setups[pin]) for edge in ("rise", "fall")}

    # the transition limit at an input pin, the pin's own or the library's default
    def transition_limit(self, pin):
        limit = self.max_transition.get(pin, self.default_max_transition)
        if limit is None:
            raise ValueError(f"{self.name} gives no max_transition at {pin}")
        return limit

    def worst_delay(self, output, slew, load):
        return max(self.delay(related, pin, slew, load) for related, pin in self.arcs if pin == output)

    # The drive resistance is the slope of the worst delay over load, taken across the added load
    # from the present one, so that a table's bend within that span is counted.
    def drive(self, output, slew, load, added):
        related = [pin for pin, out in self.arcs if out == output]
        if not related or added <= 0:
            raise ValueError(f"no delay arc to {output}" if not related else f"added load {added} fF")
        before = [self.delay(pin, output, slew, load) for pin in related]
        after = [self.delay(pin, output, slew, load + added) for pin in related]
        resistance = (max(delay for delay, _ in after) - max(delay for delay, _ in before)) / added
        transition = max(slope for _, slope in after) - max(slope for _, slope in before)
        return resistance, transition


# Liberty function syntax: ! and postfix ' negate, * & and juxtaposition are AND, + | are OR, ^ is XOR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_@][\w@\[\]]*|[01]|[!'*&+|^()])")


def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(node) for node in tree[1:]))


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"
