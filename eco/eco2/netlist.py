"""Gate-level netlists of rrm read as cells and nets, and simulated on random words."""

import gzip
import random
import re
from pathlib import Path

# Liberty functions

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    tokens = [name or symbol for name, symbol in TOKEN.findall(text) if (name or symbol).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!",):
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = postfix(node)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unread function text {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask & ~evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Library:
    """Combinational functions of the kit's cells; sequential cells and macros stay boundaries."""

    def __init__(self, paths):
        self.functions = {}
        self.sequential = set()
        self.directions = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w.]+)"?\s*\)', block).group(1)
            directions = {}
            functions = {}
            for pin_block in re.split(r"\n\s*(?:pin|bus)\s*\(", block)[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', pin_block).group(1)
                direction = re.search(r"\n\s*direction\s*:\s*(\w+)", pin_block)
                if direction:
                    directions[pin] = direction.group(1)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_block)
                if function and directions.get(pin) == "output":
                    functions[pin] = function.group(1)
            self.directions[name] = directions
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", block):
                self.sequential.add(name)
            else:
                self.functions[name] = {pin: parse_function(text) for pin, text in functions.items()}

    def is_combinational(self, master):
        functions = self.functions.get(master)
        return bool(functions) and set(functions) == set(self.outputs(master))

    def outputs(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "output"]


def kit_libraries(lib_dir, corner="TT", flavours=("R", "L", "SL")):
    paths = []
    for flavour in flavours:
        paths += sorted(Path(lib_dir).glob(f"asap7sc7p5t_*_{flavour}VT_{corner}_nldm_*.lib*"))
    return [path for path in paths if "FAKE" not in path.name]


# Netlists

IDENTIFIER = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxzXZ]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for groups in IDENTIFIER.findall(text + " "):
        if groups[0]:
            # escaped names keep their brackets escaped, as OpenROAD's database does
            yield groups[0].replace("[", "\\[").replace("]", "\\]")
        else:
            yield next(group for group in groups if group)


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        self.read(Path(path).read_text())

    def read(self, text):
        tokens = list(tokens_of(text))
        position = 0
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

    def bits(self, name, low_high=None):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, items):
        bits = []
        position = 0
        while position < len(items):
            item = items[position]
            if item in ("{", "}", ","):
                position += 1
                continue
            if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
                bits.append(f"{item}[{items[position + 2]}]")
                position += 4
                continue
            if re.match(r"\d+'b", item):
                digits = item.split("'b")[1]
                bits += [f"1'b{digit}" for digit in digits]
            elif re.match(r"\d+'h", item):
                width = int(item.split("'")[0])
                value = int(item.split("'h")[1], 16)
                bits += [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
            else:
                bits += self.bits(item)
            position += 1
        return bits

    def statement(self, words):
        if not words:
            return
        keyword = words[0]
        if keyword == "module":
            return
        if keyword == "endmodule":
            words = words[1:]
            if not words:
                return
            keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                if width is not None:
                    self.widths[name] = width
                if keyword != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            equal = words.index("=")
            left = self.expand(words[1:equal])
            right = self.expand(words[equal + 1:])
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        master, name = words[0], words[1]
        pins = {}
        position = words.index("(", 2) + 1
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.expand(words[start:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position = end + 1
            else:
                position += 1
        self.instances[name] = Instance(name, master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def register_name(instance_name):
    """A flop's register: its instance name without the mapper's cell suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance_name)


class Simulation:
    """Random words on every boundary (sequential outputs, macro outputs, inputs) and the
    combinational nets computed from them. Boundary values are keyed by name, so that two
    netlists given the same seed see the same values at registers of the same name."""

    def __init__(self, netlist, library, words=8192, seed=1, held=None):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << words) - 1
        self.words = words
        self.seed = seed
        self.held = held or {}
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.boundary_keys = {}
        self.index()
        self.run()

    # Patterns in eight equal groups, each with its own chance of a 1, so
    # that wide ANDs and ORs (a prefix OR of 64 flags, say) take both
    # values often enough to tell functions apart
    BIASES = ((1, "and"), (2, "and"), (4, "and"), (8, "and"), (1, "or"), (2, "or"), (4, "or"), (8, "or"))

    def boundary_value(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        generator = random.Random(f"{self.seed}:{key}")
        group = self.words // len(self.BIASES)
        value = 0
        for index, (count, kind) in enumerate(self.BIASES):
            word = generator.getrandbits(group)
            for _ in range(count - 1):
                other = generator.getrandbits(group)
                word = word & other if kind == "and" else word | other
            value |= word << (index * group)
        return value

    def index(self):
        netlist = self.netlist
        for instance in netlist.instances.values():
            outputs = set(self.library.outputs(instance.master))
            for pin, net in instance.pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                if instance.master not in self.library.directions:
                    raise ValueError(f"no Liberty for {instance.master} ({instance.name})")
                if base in outputs:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)

    def key_of(self, instance, pin):
        if instance is None:
            return pin
        if self.library.is_combinational(instance.master):
            return None
        return f"{register_name(instance.name)}/{pin}"

    def run(self):
        order = []
        state = {}
        for net in list(self.drivers):
            self.visit(net, state, order)
        for net in order:
            instance, pin = self.drivers[net]
            key = self.key_of(instance, pin)
            if key is not None:
                self.values[net] = self.boundary_value(key)
                self.boundary_keys[net] = key
                continue
            inputs = {}
            for input_pin, input_net in instance.pins.items():
                if input_pin != pin:
                    inputs[input_pin] = self.value(input_net)
            self.values[net] = evaluate(self.library.functions[instance.master][pin], inputs, self.mask)

    def value(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("1'b"):
            return self.mask if net.endswith("1") else 0
        return self.values.get(net, 0)

    def visit(self, net, state, order):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current):
                continue
            if current not in self.drivers:
                continue
            state[current] = 1
            stack.append((current, True))
            instance, pin = self.drivers[current]
            if self.key_of(instance, pin) is not None:
                continue
            for input_pin, input_net in instance.pins.items():
                if input_pin == pin:
                    continue
                input_net = self.netlist.resolve(input_net)
                if not state.get(input_net):
                    stack.append((input_net, False))

    def endpoints(self):
        """Next-state and output functions: sequential and macro inputs, and output ports."""
        result = {}
        for instance in self.netlist.instances.values():
            if self.library.is_combinational(instance.master):
                continue
            if instance.master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            for pin, net in instance.pins.items():
                net = self.netlist.resolve(net)
                if self.drivers.get(net, (None, None))[0] is instance and self.drivers[net][1] == pin:
                    continue
                if pin in ("CLK", "clk", "SE", "SI") or pin.startswith("clk"):
                    continue
                result[f"{register_name(instance.name)}/{pin}"] = (instance, pin, net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                result[port] = (None, port, self.netlist.resolve(port))
        return result
