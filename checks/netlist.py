"""Reader for the flat structural Verilog that synthesis and the layout write."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise ValueError(f"cannot read {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port name -> direction
        self.widths = {}        # bus name -> (msb, lsb)
        self.instances = {}     # instance name -> (master, {pin bit: net})
        self.aliases = {}       # net -> net, from assign statements

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port, kind in self.ports.items() if direction in (None, kind)
                for bit in self.bits(port)]

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else None

    def take(self, expected=None):
        value = self.stream[self.at][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.at}")
        self.at += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # a list of bits, most significant first, as the connection names them
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.stream[self.at]
        self.at += 1
        if kind == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)|(\d+)", value)
            if match.group(4):
                width, digits, base = 32, match.group(4), "d"
            else:
                width = int(match.group(1)) if match.group(1) else 32
                base, digits = match.group(2).lower(), match.group(3).replace("_", "").lower()
            if base == "b":
                digits = digits.rjust(width, "0")[-width:]
                return [f"1'b{digit}" for digit in digits]
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        with open(path) as file:
            reader = Reader(file.read())
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            reader.skip_statement()
            while reader.peek() != "endmodule":
                word = reader.take()
                if word in ("input", "output", "inout", "wire"):
                    width = reader.range() if reader.peek() == "[" else None
                    while True:
                        name = reader.take()
                        if width:
                            module.widths[name] = width
                        if word != "wire":
                            module.ports[name] = word
                        if reader.take() == ";":
                            break
                elif word == "assign":
                    left = reader.expression(module)
                    reader.take("=")
                    right = reader.expression(module)
                    reader.take(";")
                    for target, source in zip(left, right):
                        module.aliases[target] = source
                elif word in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
                    reader.skip_statement()
                else:
                    master = word
                    if reader.peek() == "#":
                        raise ValueError(f"parameterized instance of {master} in {module.name}")
                    name = reader.take()
                    pins = {}
                    reader.take("(")
                    while reader.peek() != ")":
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        bits = reader.expression(module) if reader.peek() != ")" else []
                        reader.take(")")
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]" if len(bits) > 1 else pin] = net
                        if reader.peek() == ",":
                            reader.take(",")
                    reader.take(")")
                    reader.take(";")
                    module.instances[name] = (master, pins)
            reader.take("endmodule")
            for name, (master, pins) in module.instances.items():
                for pin, net in pins.items():
                    pins[pin] = module.resolve(net)
            modules[module.name] = module
    return modules


CELL = re.compile(r"^(?P<function>[A-Za-z0-9]+?)(?P<size>x[0-9p]+[a-zA-Z]*)?_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")


def threshold(master):
    match = CELL.match(master)
    return match.group("vt") if match else None


def is_cell(master):
    return threshold(master) is not None


def model_ports(paths):
    """Directions of every pin of the cell models, by module."""
    ports = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            directions = {}
            parts = re.split(r"\b(input|output|inout)\b", body)
            for direction, declared in zip(parts[1::2], parts[2::2]):
                declared = re.split(r"[;)]", declared)[0]
                declared = re.sub(r"\b(logic|wire|reg|signed)\b|\[[^\]]*\]", " ", declared)
                for pin in re.findall(r"\w+", declared):
                    directions[pin] = direction
            ports[name] = directions
    return ports


def pin_direction(models, master, pin):
    """Direction of a cell's pin; the kit models one threshold voltage for all three."""
    model = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master)
    if model not in models:
        raise SystemExit(f"no model for {master}")
    return models[model].get(pin, "input")
