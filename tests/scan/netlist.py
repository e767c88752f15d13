import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, port):
        width = self.width.get(port)
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.position]
        if expected is not None and item != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        # Bits, most significant first
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", item):
            self.take()
            size, value = item.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, 16 if base == "h" else 10))[2:]
            digits = digits.rjust(int(size), "0")
            return [f"1'b{digit}" for digit in digits]
        name = plain(self.take())
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.width:
            return module.port_bits(name)
        return [name]

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(plain(item))
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if width is not None:
                        module.width[name] = width
                    if item != "wire":
                        module.direction[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases.extend(zip(left, right))
            else:
                master = plain(item)
                if self.peek() == "#":
                    raise ValueError(f"netlist: parameters on {master} are not read")
                name = plain(self.take())
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = plain(self.take())
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, connections))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise ValueError(f"netlist: unexpected {self.peek()!r} outside a module")
            module = self.module()
            found[module.name] = module
        return found


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            found.update(Parser(handle.read()).modules())
    return found


# KIT CELL MODELS
def read_cell_pins(paths):
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            pins = {}
            for line in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in line.group(2).split(","):
                    pins[pin.strip()] = line.group(1)
            cells[match.group(1)] = pins
    return cells


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# FLAT VIEW
class Flat:
    """Every leaf cell of the design, with nets joined across the hierarchy."""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.expand(modules, self.top, "", None)
        self.loads = {}
        self.drivers = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, modules, module, prefix, bindings):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return prefix + bit

        if bindings is not None:
            for inner, outer in bindings:
                self.join(net(inner), outer)
        for left, right in module.aliases:
            self.join(net(left), net(right))
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                child_prefix = f"{prefix}{name}/"
                pairs = []
                for pin, bits in connections.items():
                    inner = child.port_bits(pin)
                    if len(inner) != len(bits):
                        raise ValueError(f"netlist: {prefix}{name}.{pin} has {len(bits)} bits, {master} has {len(inner)}")
                    pairs.extend((bit, net(outer)) for bit, outer in zip(inner, bits))
                self.expand(modules, child, child_prefix, [(b, o) for b, o in pairs])
            else:
                pins = {}
                for pin, bits in connections.items():
                    pins[pin] = [net(bit) for bit in bits]
                self.cells.append((master, prefix + name, pins))

    def index(self, directions):
        for position, (master, name, pins) in enumerate(self.cells):
            known = directions.get(base_name(master))
            for pin, bits in pins.items():
                direction = known.get(pin) if known else None
                for bit in bits:
                    root = self.find(bit)
                    if direction == "output":
                        self.drivers.setdefault(root, []).append((position, pin))
                    else:
                        self.loads.setdefault(root, []).append((position, pin))
