"""Bit-level reader of the structural Verilog that OpenROAD writes, and scan chain tracing."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokenize(text, source):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: unreadable text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    if position != len(text):
        raise NetlistError(f"{source}: unreadable text at the end")
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value = self.tokens[self.index]
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def take_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take_name())
        self.take("(")
        while self.peek() != ")":
            self.take_name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.take_range()
                while True:
                    name = self.take_name()
                    if bits is not None:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.ports[name] = (word, bits)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        instance = Instance(cell, self.take_name())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    # A list of bit names, most significant first
    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.index][0]
        if kind == "number":
            value = self.take()
            if "'" not in value:
                raise NetlistError(f"{self.source}: bare number {value} in a connection")
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width or 32)))]
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bit_names(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            return bit_names(name, module.ranges[name])
        return [name]


def bit_names(name, bits):
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    return Parser(tokenize(text, path), path).modules()


# Port directions of the cell models, from the declarations of each module
MODEL = re.compile(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;()]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)")


def read_model_ports(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in MODEL.finditer(text):
            ports = {}
            for declaration in DECLARATION.finditer((match.group(2) or "") + ";" + match.group(3)):
                direction, bits = declaration.group(1), None
                if declaration.group(2):
                    bits = (int(declaration.group(3)), int(declaration.group(4)))
                for name in re.split(r"\s*,\s*", declaration.group(5).strip().rstrip(",")):
                    if re.fullmatch(r"\w+", name):
                        ports[name] = (direction, bits)
            cells[match.group(1)] = ports
    return cells


class Design:
    """One module with its drivers: every bit name maps to the pin or port that drives it."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.instances = {instance.name: instance for instance in module.instances}
        self.drivers = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in (bit_names(name, bits) if bits else [name]):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances:
            ports = self.cell_ports(instance.cell)
            for pin, nets in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                direction, bits = ports[pin]
                if direction != "output":
                    continue
                for pin_bit, net in zip(pin_bits(pin, bits), nets):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = ("pin", instance, pin_bit)

    def cell_ports(self, cell):
        if cell not in self.cells:
            raise NetlistError(f"no model for cell {cell}")
        return self.cells[cell]

    def pin_net(self, instance, pin_bit):
        pin, index = split_bit(pin_bit)
        nets = instance.pins.get(pin)
        if not nets:
            return None
        bits = self.cell_ports(instance.cell)[pin][1]
        names = pin_bits(pin, bits)
        if len(names) != len(nets):
            raise NetlistError(f"{instance.name}: pin {pin} takes {len(names)} bits, connected to {len(nets)}")
        return nets[names.index(pin_bit)]

    def trace_back(self, net):
        """Follow a net back through buffers and inverters to its first other driver."""
        inversions = 0
        seen = set()
        while True:
            while net in self.alias:
                net = self.alias[net]
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            if net is None:
                return ("open", None), inversions
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            instance = driver[1]
            if BUFFER.match(instance.cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = self.pin_net(instance, "A")
            else:
                return driver, inversions

    def trace_chain(self, scan_out):
        """Stages of the chain that ends on a scan_out bit, from its scan_in side.

        A stage is a scan flop or a bit of a lower level's scan_out. The chain
        ends on an input port, or on a fault that is named in its place."""
        stages = []
        inversions = 0
        net = scan_out
        while True:
            driver, count = self.trace_back(net)
            inversions += count
            if driver[0] == "port":
                return list(reversed(stages)), driver[1], inversions
            if driver[0] != "pin":
                return list(reversed(stages)), f"{driver[0]} net {driver[1]}", inversions
            instance, pin_bit = driver[1], driver[2]
            if SCAN_FLOP.match(instance.cell) and pin_bit == "QN":
                stages.append(("flop", instance.name))
                net = self.pin_net(instance, "SI")
            elif split_bit(pin_bit)[0] == "scan_out" and split_bit(pin_bit)[1] is not None:
                stages.append(("block", instance.name, split_bit(pin_bit)[1]))
                net = self.pin_net(instance, f"scan_in[{split_bit(pin_bit)[1]}]")
            else:
                return (list(reversed(stages)),
                        f"pin {pin_bit} of {instance.name} ({instance.cell})", inversions)
            if len(stages) > 100000:
                return list(reversed(stages)), "a chain of over 100000 stages", inversions


def pin_bits(pin, bits):
    return bit_names(pin, bits) if bits else [pin]


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None
