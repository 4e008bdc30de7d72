import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(.)", re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, other = match.groups()
        if escaped or constant or name or number or other:
            yield escaped or constant or name or number or other


def bit(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin name to its list of nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # port name to direction
        self.ranges = {}  # bus name to (msb, lsb)
        self.instances = []
        self.assigns = []  # (net, net) pairs, driven bit first

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit(name, index) for index in range(msb, lsb + step, step)]


# STRUCTURAL NETLISTS
class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {item}")
        self.at += 1
        return item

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

    def expression(self, module):
        item = self.peek()
        if item == ")":
            return []
        if item == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression(module)
                if self.take() == "}":
                    return nets
        if "'" in item:
            self.take()
            width, value = item.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            index = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if index >= low else 1
                return [bit(name, value) for value in range(index, low + step, step)]
            self.take("]")
            return [bit(name, index)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in DIRECTIONS or item == "wire":
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if item != "wire":
                        module.ports[name] = item
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            else:
                instance = Instance(item, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read(), path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.skip_statement()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# LIBRARY PORTS
def read_port_directions(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for unit in re.finditer(r"\b(module|primitive)\s+(\w+)(.*?)\bend\1\b", text, re.S):
        directions = {}
        for statement in re.finditer(r"\b(input|output|inout)\b([^;]*);", unit.group(3)):
            names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", statement.group(2))
            for name in re.findall(r"[A-Za-z_]\w*", names):
                directions[name] = statement.group(1)
        ports[unit.group(2)] = directions
    return ports


# CONNECTIVITY
# The structural modules, with the ports of every cell, macro and block that they use.
class Design:
    def __init__(self, netlists, libraries):
        self.modules = {}
        self.ports = {}
        for path in libraries:
            self.ports.update(read_port_directions(path))
        for path in netlists:
            for name, module in read_netlist(path).items():
                self.modules[name] = module
                self.ports[name] = module.ports
        self.drivers = {}

    def direction(self, master, pin):
        if master not in self.ports:
            raise NetlistError(f"no model of {master}")
        if pin not in self.ports[master]:
            raise NetlistError(f"{master} has no pin {pin}")
        return self.ports[master][pin]

    # Each net to what drives it: ('port', net), ('assign', net) or ('pin', instance, pin, position), where
    # position counts the pin's nets from the most significant.
    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for net in module.bits(port):
                    drivers[net] = ("port", net)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                if self.direction(instance.master, pin) != "output":
                    continue
                for position, net in enumerate(nets):
                    if net in drivers:
                        raise NetlistError(f"{name}: net {net} has two drivers")
                    drivers[net] = ("pin", instance, pin, position)
        self.drivers[name] = drivers
        return drivers
