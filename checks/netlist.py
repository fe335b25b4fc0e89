import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            found.append(match.group(kind))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Every bit of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.direction.get(port)) for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins        # pin name -> list of net bits, most significant first


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise NetlistError(f"expected {expected!r} but found {item!r} near token {self.index}")
        self.index += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected a module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{module.name}: unexpected {separator!r} in a declaration")

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on an instance of {master} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if re.fullmatch(r"\d*'.*", item):
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{item}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{item}[{first}]"]
        return module.bits(item)


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * width if digit in "xXzZ?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    count = int(size) if size else len(bits)
    bits = bits.rjust(count, "0")[-count:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read(path):
    with open(path) as stream:
        return Reader(stream.read()).modules()


def cell_pins(path):
    """Pin directions of every module in a cell model file: master -> {pin: direction}."""
    found = {}
    current = None
    with open(path) as stream:
        for line in stream:
            module = re.match(r"\s*module\s+(\\?[\w$]+)", line)
            port = re.match(r"\s*(input|output|inout)\b([^;,)]*)", line)
            if module:
                current = found.setdefault(module.group(1), {})
            elif port and current is not None:
                names = re.findall(r"\\\S+|[A-Za-z_][\w$]*", port.group(2))
                if names:
                    current[names[-1]] = port.group(1)
    return found


class Connectivity:
    """Nets of one module, with assign aliases merged."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            self.union(target, source)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (instance, pin, len(bits) - 1 - offset)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append(entry)
        self.inputs = {self.find(bit): bit for bit in module.port_bits("input")}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A constant stays the root of the merged net
            if first.startswith("1'b") or second.startswith("1'b"):
                first, second = (first, second) if first.startswith("1'b") else (second, first)
            self.parent[second] = first
