import gzip
import hashlib
import random
import re
import subprocess

FUNCTION = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)|\bpin\s*\(\s*\"?(\w+)\"?\s*\)|(?<![\w])function\s*:\s*\"([^\"]*)\"")
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()])")


# FUNCTIONS
# Liberty order: inversion first, then XOR, then AND, then OR.
def parse_or(tokens):
    terms = []
    while True:
        term, tokens = parse_and(tokens)
        terms.append(term)
        if not tokens or tokens[0] != "+":
            break
        tokens = tokens[1:]
    return (terms[0] if len(terms) == 1 else ("or", terms)), tokens


def parse_and(tokens):
    terms = []
    while True:
        term, tokens = parse_xor(tokens)
        terms.append(term)
        if not tokens or tokens[0] != "*":
            break
        tokens = tokens[1:]
    return (terms[0] if len(terms) == 1 else ("and", terms)), tokens


def parse_xor(tokens):
    terms = []
    while True:
        term, tokens = parse_unary(tokens)
        terms.append(term)
        if not tokens or tokens[0] != "^":
            break
        tokens = tokens[1:]
    return (terms[0] if len(terms) == 1 else ("xor", terms)), tokens


def parse_unary(tokens):
    if not tokens:
        raise ValueError("function ends early")
    token = tokens[0]
    if token == "!":
        inner, rest = parse_unary(tokens[1:])
        return ("not", inner), rest
    if token == "(":
        inner, rest = parse_or(tokens[1:])
        if not rest or rest[0] != ")":
            raise ValueError("unbalanced parentheses")
        return inner, rest[1:]
    if token in ("0", "1"):
        return ("const", int(token)), tokens[1:]
    return ("var", token), tokens[1:]


def leaves(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return leaves(tree[1])
    return set().union(*(leaves(term) for term in tree[1]))


def python(tree):
    kind = tree[0]
    if kind == "var":
        return f"value[{tree[1]!r}]"
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"~({python(tree[1])})"
    operator = {"or": " | ", "and": " & ", "xor": " ^ "}[kind]
    return "(" + operator.join(python(term) for term in tree[1]) + ")"


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(term, names) for term in tree[1])})"


class CellFunctions:
    """Output functions of the library cells, compiled to operations on bit vectors."""

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            cell = pin = None
            for match in FUNCTION.finditer(text):
                if match.group(1):
                    cell, pin = match.group(1), None
                elif match.group(2):
                    pin = match.group(2)
                elif cell and pin:
                    self.functions.setdefault(cell, {})[pin] = self._compile(match.group(3))

    @staticmethod
    def _compile(text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read the function {text!r}")
            tokens.append(match.group(1))
            position = match.end()
        tree, rest = parse_or(tokens)
        if rest:
            raise ValueError(f"cannot read the function {text!r}")
        inputs = sorted(leaves(tree))
        code = compile(f"({python(tree)}) & mask", text, "eval")
        return inputs, code, tree

    def combinational(self, cell):
        """Pin functions of a cell whose outputs depend on its inputs alone, else None."""
        pins = self.functions.get(cell)
        if not pins:
            return None
        for inputs, _, _ in pins.values():
            if any(name in ("IQ", "IQN", "IQNN") or name.startswith("IQ") for name in inputs):
                return None
        return pins


class Simulation:
    """Values of every net of a netlist for one shared draw of register, port and macro values."""

    def __init__(self, netlist, cells, width, seed, register_key):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.register_key = register_key
        self.values = {}

    def _draw(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        return random.Random(int.from_bytes(digest[:8], "big")).getrandbits(self.width)

    def source(self, net):
        """The draw that gives a net its value, as a key and whether the net carries its complement, or None
        for a net driven by logic."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}", False
        kind, name, pin = driver
        if kind == "port":
            return f"port:{name}", False
        cell = self.netlist.instances[name][0]
        if self.cells.combinational(cell) is None:
            key = self.register_key(name, cell)
            if key is None:
                return f"macro:{name}:{pin}", False
            return f"register:{key}", pin != "Q"
        return None

    def _source(self, net):
        source = self.source(net)
        if source is None:
            return None
        key, inverted = source
        value = self._draw(key)
        return (~value) & self.mask if inverted else value

    def value(self, net):
        if isinstance(net, tuple):
            return self.mask if net[1].endswith("1") else 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self._source(current)
            if source is not None:
                self.values[current] = source
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[name]
            inputs, code, _ = self.cells.combinational(cell)[pin]
            pending = []
            value = {}
            for input_name in inputs:
                input_net = pins.get((input_name, None))
                if input_net is None:
                    raise ValueError(f"{name} has no net on {input_name}")
                if isinstance(input_net, tuple):
                    value[input_name] = self.mask if input_net[1].endswith("1") else 0
                elif input_net in self.values:
                    value[input_name] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                if len(stack) > 200000:
                    raise ValueError(f"combinational loop through {current}")
                stack.extend(pending)
                continue
            self.values[current] = eval(code, {}, {"value": value, "mask": self.mask})
            stack.pop()
        return self.values[net]


class Prover:
    """Proves nets of two netlists equal, over the shared registers, ports and macro pins, with an SMT
    solver. An answer other than unsat counts as not proved."""

    def __init__(self, timeout_ms):
        try:
            self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            text=True, bufsize=1)
        except OSError as error:
            raise RuntimeError(f"no SMT solver: {error}")
        self._send("(set-option :print-success false)")
        self._send(f"(set-option :timeout {timeout_ms})")
        self.defined = set()
        self.declared = set()
        self.counts = {"unsat": 0, "sat": 0, "unknown": 0}

    def _send(self, text):
        self.process.stdin.write(text + "\n")

    @staticmethod
    def _symbol(text):
        return "|" + text.replace("|", "/").replace("\\", "/") + "|"

    def _define(self, simulation, prefix, net):
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = self._symbol(f"{prefix}:{current}")
            if symbol in self.defined:
                stack.pop()
                continue
            source = simulation.source(current) if not isinstance(current, tuple) else None
            if isinstance(current, tuple):
                self._send(f"(define-fun {symbol} () Bool {'true' if current[1].endswith('1') else 'false'})")
                self.defined.add(symbol)
                stack.pop()
                continue
            if source is not None:
                key, inverted = source
                leaf = self._symbol(f"in:{key}")
                if leaf not in self.declared:
                    self._send(f"(declare-const {leaf} Bool)")
                    self.declared.add(leaf)
                self._send(f"(define-fun {symbol} () Bool {f'(not {leaf})' if inverted else leaf})")
                self.defined.add(symbol)
                stack.pop()
                continue
            _, name, pin = simulation.netlist.driver[current]
            cell, pins = simulation.netlist.instances[name]
            inputs, _, tree = simulation.cells.combinational(cell)[pin]
            names = {}
            pending = []
            for input_name in inputs:
                input_net = pins[(input_name, None)]
                input_symbol = self._symbol(f"{prefix}:{input_net}")
                names[input_name] = input_symbol
                if input_symbol not in self.defined:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            self._send(f"(define-fun {symbol} () Bool {smt(tree, names)})")
            self.defined.add(symbol)
            stack.pop()

    def equal(self, first, first_net, second, second_net):
        self._define(first, "new", first_net)
        self._define(second, "start", second_net)
        self._send("(push 1)")
        self._send(f"(assert (not (= {self._symbol('new:' + str(first_net))} {self._symbol('start:' + str(second_net))})))")
        self._send("(check-sat)")
        answer = self.process.stdout.readline().strip()
        self._send("(pop 1)")
        if answer not in self.counts:
            raise RuntimeError(f"the SMT solver answered {answer!r}")
        self.counts[answer] += 1
        return answer == "unsat"

    def close(self):
        self.process.stdin.close()
        self.process.wait()
