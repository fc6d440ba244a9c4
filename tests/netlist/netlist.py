import re

TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            found.append(("id", escaped[1:]))
        elif name is not None:
            found.append(("id", name))
        elif constant is not None:
            found.append(("const", constant))
        elif number is not None:
            found.append(("num", int(number)))
        else:
            found.append(("sym", symbol))
    return found


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(d * 4 if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(d * 3 if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", None)

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise SyntaxError(f"expected {value!r}, found {item[1]!r} at token {self.index}")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.peek()[0] != "end" and self.peek()[1] != value:
            self.index += 1
        self.take(value)

    def range(self):
        self.take("[")
        msb = self.take()[1]
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.take()[1]
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                msb, lsb = self.range()
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            return module.bits(value)
        raise SyntaxError(f"unexpected {value!r} in an expression at token {self.index}")

    def declaration(self, module, direction):
        ranged = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            ranged = self.range()
        while True:
            name = self.take()[1]
            if ranged is not None:
                module.ranges[name] = ranged
            if direction is not None:
                module.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module, cell):
        name = self.take()[1]
        instance = Instance(cell, name)
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = []
            if self.peek()[1] != ")":
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = instance

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.index += 1
                continue
            self.take("module")
            module = Module(self.take()[1])
            self.skip_to(";")
            while self.peek()[1] != "endmodule":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, value)
                elif value == "wire":
                    self.take()
                    self.declaration(module, None)
                elif value == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                elif kind == "id":
                    self.take()
                    self.instance(module, value)
                else:
                    raise SyntaxError(f"unexpected {value!r} at token {self.index} of {module.name}")
            self.take("endmodule")
            found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


class Model:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.kind = None
        self.negative_edge = False


MODEL_BLOCK = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PRIMITIVE_BLOCK = re.compile(r"\bprimitive\b.*?\bendprimitive\b", re.S)
SPECIFY_BLOCK = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b((?:\s+(?:wire|reg|logic|signed))*)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?((?:(?!\b(?:input|output|inout)\b)[^;()])*)")
GATE = re.compile(r"\b(\w+)\s*\(([^;]*)\)\s*;")


# port directions and widths of every model, and whether a cell is a buffer,
# an inverter or a scan flop
def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        text = PRIMITIVE_BLOCK.sub(" ", text)
        for match in MODEL_BLOCK.finditer(text):
            model = Model(match.group(1))
            body = match.group(2)
            model.negative_edge = re.search(r"negedge\s+CLK\s*=>", body) is not None
            body = SPECIFY_BLOCK.sub(" ", body)
            for direction in DIRECTION.finditer(body):
                width = (int(direction.group(4)), int(direction.group(5))) if direction.group(3) else None
                for name in re.split(r"[\s,]+", direction.group(6).strip()):
                    if re.fullmatch(r"[A-Za-z_]\w*", name) and name not in ("wire", "reg", "logic"):
                        model.directions[name] = direction.group(1)
                        model.widths[name] = width
            gates = [(gate.group(1), [p.strip() for p in gate.group(2).split(",")]) for gate in GATE.finditer(body)]
            ports = set(model.directions)
            if ports == {"Y", "A"} and model.directions["Y"] == "output" and len(gates) == 1:
                if gates[0] == ("buf", ["Y", "A"]):
                    model.kind = "buffer"
                elif gates[0] == ("not", ["Y", "A"]):
                    model.kind = "inverter"
            if {"SI", "SE", "CLK"} <= ports and ("QN" in ports or "Q" in ports):
                model.kind = "scan_flop"
            models[model.name] = model
    return models


def module_as_model(module):
    model = Model(module.name)
    for name, direction in module.ports.items():
        model.directions[name] = direction
        model.widths[name] = module.ranges.get(name)
    model.kind = "block"
    return model


def pin_bits(model, pin):
    width = model.widths.get(pin)
    if width is None:
        return [pin]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
