"""Reader for the flat structural Verilog that Yosys and OpenROAD write."""

import re

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

# Output pins of the kit's cells and of the two macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        return bits

    def connectivity(self):
        """Nets after assigns are merged: net -> list of (instance, pin), and driver per net."""
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a != b:
                # Keep a port name as the representative of its net
                if b in self.port_names():
                    parent[a] = b
                else:
                    parent[b] = a
        loads = {}
        drivers = {}
        for inst in self.instances:
            for pin, nets in inst.pins.items():
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    net = find(net)
                    if pin in OUTPUT_PINS:
                        drivers.setdefault(net, []).append((inst, pin, index))
                    else:
                        loads.setdefault(net, []).append((inst, pin, index))
        return find, loads, drivers

    def port_names(self):
        names = set(self.port_bits("input")) | set(self.port_bits("output"))
        return names


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "other":
            raise NetlistError(f"unexpected character {value!r}")
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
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

    def expand(self, name, netlist):
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, netlist):
        """A connection: a net, a bit or slice of a bus, a constant or a concatenation."""
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        token = self.take()
        if "'" in token:
            size, _, digits = token.partition("'")
            count = int(size) if size else 32
            return [None] * count
        if token.isdigit():
            return [None] * 32
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return self.expand(token, netlist)


def read(path, top=None):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        name = parser.take()
        netlist = Netlist(name)
        modules[name] = netlist
        parser.skip_statement()
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = parser.range() if parser.peek() == "[" else None
                while True:
                    signal = parser.take()
                    if keyword != "wire":
                        netlist.ports[signal] = (keyword, width)
                    if width is not None:
                        netlist.widths[signal] = width
                    if parser.take() == ";":
                        break
                continue
            if keyword == "assign":
                left = parser.expression(netlist)
                parser.take("=")
                right = parser.expression(netlist)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {name}")
                for a, b in zip(left, right):
                    if a is not None and b is not None:
                        netlist.aliases.append((a, b))
                    elif a is not None:
                        netlist.aliases.append((a, a))
                continue
            cell = keyword
            if parser.peek() == "#":
                raise NetlistError(f"parameterized instance of {cell} in {name}")
            instance = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression(netlist)
                parser.take(")")
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            netlist.instances.append(Instance(instance, cell, pins))
    if not modules:
        raise NetlistError(f"no module in {path}")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise NetlistError(f"module {top} not found in {path}")
    if len(modules) > 1:
        raise NetlistError(f"{path} is not flat: modules {', '.join(modules)}")
    return modules[top]

