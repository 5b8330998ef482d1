"""Reader for flat structural Verilog netlists as OpenROAD and Yosys write them.

A net bit is named as in the source: a bit of a declared vector as
"name[3]", an escaped identifier with its backslash and without the
terminating space ("\\u_core.count[3]"), a constant as "1'b0" or "1'b1".
Anything the reader does not understand raises NetlistError, so that a
check built on it can never pass on a netlist it has not read.
"""

import re


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        # pin bit ("A", "scan_in[3]") -> net bit
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        # port -> (direction, msb, lsb), msb/lsb None for a scalar
        self.ports = {}
        # wire -> (msb, lsb) for vectors
        self.vectors = {}
        self.instances = []
        # (lhs bit, rhs bit)
        self.assigns = []

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]

    def direction(self, pin_bit):
        base = pin_bit.split("[")[0]
        if base not in self.ports:
            raise NetlistError("module %s has no port %s" % (self.name, base))
        return self.ports[base][0]


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError("%s:%d: cannot read %r" % (path, line, text[position:position + 30]))
        kind = match.lastgroup
        if kind not in ("space", "comment", "directive", "attribute"):
            tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def constant_bits(literal):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)$", literal)
    if not match:
        raise NetlistError("unsized constant %s in a connection" % literal)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError("constant %s holds x or z" % literal)
    value = int(digits, base)
    return ["1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return (None, None)

    def take(self, value=None):
        if self.index >= len(self.tokens):
            raise NetlistError("%s: unexpected end of file" % self.path)
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            raise NetlistError("%s: expected %r, found %r near token %d" % (self.path, value, token[1], self.index))
        self.index += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError("%s: expected a name, found %r" % (self.path, value))
        return value

    def take_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                found.append(self.module())
            elif value in ("primitive", "table"):
                raise NetlistError("%s: user-defined primitives are not read" % self.path)
        return found

    def module(self):
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            raise NetlistError("%s: module %s has parameters" % (self.path, module.name))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                    continue
                module.port_order.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, ansi=False)
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.wire(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError("%s: module %s: cannot read %r" % (self.path, module.name, value))

    def declaration(self, module, ansi):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            msb, lsb = self.take_range()
        while True:
            name = self.take_name()
            module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if ansi:
                module.port_order.append(name)
            if self.peek()[1] == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            break
        if ansi:
            if self.peek()[1] == ",":
                self.take(",")
        else:
            self.take(";")

    def wire(self, module):
        self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            msb, lsb = self.take_range()
        while True:
            name = self.take_name()
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if self.peek()[1] == "=":
                raise NetlistError("%s: wire %s has an initial assignment" % (self.path, name))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def expression(self, module):
        """Bits of one connection expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "escaped":
            self.take()
            return [value]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
                self.take("]")
                return ["%s[%d]" % (value, high)]
            if value in module.vectors:
                msb, lsb = module.vectors[value]
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (value, index) for index in range(msb, lsb + step, step)]
            return [value]
        raise NetlistError("%s: module %s: cannot read the expression at %r" % (self.path, module.name, value))

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == "#":
            raise NetlistError("%s: instance of %s has parameters" % (self.path, cell))
        name = self.take_name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text, path), path).modules():
            modules[module.name] = module
    return modules


# Port declarations of cell models, which may hold behavioural code that the
# netlist parser does not read
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg|signed)\s+)*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"((?:(?!input\b|output\b|inout\b)[A-Za-z_]\w*)(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def read_cell_ports(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for declaration in DECLARATION.finditer(match.group(2)):
                direction = declaration.group(1)
                msb = int(declaration.group(2)) if declaration.group(2) else None
                lsb = int(declaration.group(3)) if declaration.group(3) else None
                for name in re.split(r"\s*,\s*", declaration.group(4).strip()):
                    module.ports[name] = (direction, msb, lsb)
                    module.port_order.append(name)
            cells[module.name] = module
    return cells


class Design:
    """Modules of a netlist with the port directions of every cell."""

    def __init__(self, netlist_paths, cell_paths):
        self.modules = read_modules(netlist_paths)
        self.cells = read_cell_ports(cell_paths)
        for name, module in self.modules.items():
            self.cells[name] = module
        self.views = {}

    def definition(self, cell):
        if cell not in self.cells:
            raise NetlistError("no model or netlist defines cell %s" % cell)
        return self.cells[cell]

    def pin_bits(self, instance):
        """Pin bit -> net bit for every connected pin bit of an instance."""
        definition = self.definition(instance.cell)
        mapped = {}
        for pin, bits in instance.connections.items():
            if pin not in definition.ports:
                raise NetlistError("%s %s has no pin %s" % (instance.cell, instance.name, pin))
            if not bits:
                continue
            pins = definition.port_bits(pin)
            if len(pins) != len(bits):
                raise NetlistError("%s.%s: %d bits on a %d-bit pin" % (instance.name, pin, len(bits), len(pins)))
            for pin_bit, net in zip(pins, bits):
                mapped[pin_bit] = net
        return mapped

    def view(self, module_name):
        """Connectivity of one module: drivers and loads of every net bit."""
        if module_name in self.views:
            return self.views[module_name]
        module = self.modules[module_name]
        view = ModuleView(module)
        for port in module.port_order:
            direction = module.ports[port][0]
            for bit in module.port_bits(port):
                if direction == "input":
                    view.add_driver(bit, ("port", bit, None))
                elif direction == "output":
                    view.loads.setdefault(bit, []).append(("port", bit, None))
                else:
                    raise NetlistError("module %s has an inout port %s" % (module_name, port))
        for instance in module.instances:
            definition = self.definition(instance.cell)
            pins = self.pin_bits(instance)
            view.pins[instance.name] = pins
            view.instances[instance.name] = instance
            for pin_bit, net in pins.items():
                direction = definition.direction(pin_bit)
                if direction == "output":
                    view.add_driver(net, ("cell", instance.name, pin_bit))
                elif direction == "input":
                    view.loads.setdefault(net, []).append(("cell", instance.name, pin_bit))
                elif direction == "inout" and definition.name.startswith("sg13g2_IOPad"):
                    # An input pad's pad pin is its input, an output pad's its output
                    if "c2p" in definition.ports:
                        view.add_driver(net, ("cell", instance.name, pin_bit))
                    else:
                        view.loads.setdefault(net, []).append(("cell", instance.name, pin_bit))
                else:
                    raise NetlistError("%s %s: pin %s is %s" % (instance.cell, instance.name, pin_bit, direction))
        for left, right in module.assigns:
            view.add_driver(left, ("assign", right, None))
            view.loads.setdefault(right, []).append(("assign", left, None))
        self.views[module_name] = view
        return view


class ModuleView:
    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.instances = {}

    def add_driver(self, net, driver):
        if net.startswith("1'b"):
            raise NetlistError("module %s: a constant is driven by %s" % (self.module.name, driver[1]))
        if net in self.drivers:
            raise NetlistError("module %s: net %s has two drivers, %s and %s"
                               % (self.module.name, net, self.drivers[net][1], driver[1]))
        self.drivers[net] = driver

    def driver(self, net):
        if net.startswith("1'b"):
            return ("constant", net, None)
        return self.drivers.get(net)
