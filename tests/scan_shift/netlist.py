"""Reader for flat structural Verilog netlists, with every connection taken to single bits."""
import re

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\"[^\"]*\")"
    r"|(.)",
    re.S,
)
ESCAPED, NUMBER, IDENT, STRING, PUNCT = 1, 2, 3, 4, 5

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


class NetlistError(Exception):
    pass


# A bit is "net" or "net[i]". An escaped name keeps its backslash, so "\\a[3]"
# and "a[3]" stay apart. Constants are "1'b0", "1'b1", "1'bx" or "1'bz".
class Instance:
    __slots__ = ("master", "name", "pins", "span")

    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        # where the statement stands in the source text
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def width(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        return 1 if msb is None else abs(msb - lsb) + 1

    def bits(self, name):
        msb, lsb = self.ranges.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.directions.get(name) == direction:
                result.extend(self.bits(name))
        return result


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind is None:
            continue
        tokens.append((kind, match.group(kind), match.start(), match.end()))
    return tokens


def constant_bits(literal):
    text = literal.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        width = int(size) if size else 32
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([f"1'b{'x' if digit == 'x' else 'z'}"] * per_digit)
        else:
            value = int(digit, 16)
            bits.extend("1'b1" if (value >> i) & 1 else "1'b0" for i in range(per_digit - 1, -1, -1))
    width = int(size) if size else len(bits)
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in ("1'bx", "1'bz") else "1'b0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[-width:]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text)
        self.position = 0

    def error(self, message):
        if self.position < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.position][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (0, "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == 0:
            self.error("unexpected end of file")
        if value is not None and token[1] != value:
            self.error(f"expected '{value}', found '{token[1]}'")
        self.position += 1
        return token

    def name(self):
        kind, value, _, _ = self.take()
        if kind not in (ESCAPED, IDENT):
            self.error(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, _, _ = self.take()
        if kind != NUMBER or "'" in value:
            self.error(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek()[0]:
            if self.take()[1] == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.error("parameterized modules are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.error("ANSI port lists are not expected in a netlist")
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, start, _ = self.peek()
            if kind == 0:
                self.error(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in KEYWORDS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif kind in (IDENT, ESCAPED):
                self.instance(module)
            else:
                self.error(f"unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        while self.peek()[1] in KEYWORDS or self.peek()[1] == "signed":
            self.take()
        bits_range = self.range() if self.peek()[1] == "[" else (None, None)
        while True:
            name = self.name()
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if bits_range[0] is not None or name not in module.ranges:
                module.ranges[name] = bits_range
            if self.peek()[1] == "=":
                self.error("net declaration assignments are not expected")
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.error(f"unexpected '{separator}' in a declaration")

    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[0] == NUMBER and self.peek(1)[1] == "{":
                    count = self.integer()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error(f"unexpected '{separator}' in a concatenation")
        if kind == NUMBER:
            self.take()
            return constant_bits(value)
        if kind in (IDENT, ESCAPED):
            name = self.name()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.integer()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{name}[{msb}]"]
            return module.bits(name)
        self.error(f"unexpected '{value}' in an expression")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                if len(right) > len(left):
                    right = right[-len(left):]
                else:
                    right = ["1'b0"] * (len(left) - len(right)) + right
            module.assigns.extend(zip(left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.error(f"unexpected '{separator}' in an assignment")

    def instance(self, module):
        start = self.peek()[2]
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = []
        positional = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.name()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{positional}"
                bits = self.expression(module)
            positional += 1
            pins.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[3]
        if name in module.instances:
            self.error(f"instance {name} appears twice in {module.name}")
        module.instances[name] = Instance(master, name, pins, (start, end))


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules(), text


def expand_pins(instance, definition):
    """Bit-level pins of an instance: {pin bit: net bit}.

    definition is the instantiated Module when known; a bus pin of an unknown
    module counts down from its width minus one.
    """
    result = {}
    for pin, bits in instance.pins:
        if definition is not None and pin in definition.ranges:
            pin_bits = definition.bits(pin)
        elif len(bits) == 1:
            pin_bits = [pin]
        else:
            pin_bits = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
        if bits and len(bits) != len(pin_bits):
            raise NetlistError(f"{instance.name}: pin {pin} has {len(pin_bits)} bits, connection {len(bits)}")
        for pin_bit, net_bit in zip(pin_bits, bits):
            result[pin_bit] = net_bit
    return result
