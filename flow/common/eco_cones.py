#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from eco_signatures import CellFunctions, Prover, Simulation

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.#=]")
REGISTER = re.compile(r"^(S?DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    sys.exit(f"eco_cones: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def db_name(name):
    """Instance name as the database keeps it: brackets escaped, hierarchy dots as they are."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(word):
    if any(c in word for c in "{}"):
        fail(f"name {word} cannot be quoted")
    return "{" + word + "}"


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self._parse(tokens, directions)

    def _parse(self, tokens, directions):
        position = 0

        def statement(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return tokens[start:end], end + 1

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        _, position = statement(position)
        while position < len(tokens):
            word = tokens[position]
            if word == "endmodule":
                break
            body, position = statement(position)
            if word in ("input", "output", "inout"):
                self._declare(body)
            elif word in ("wire", "reg", "assign"):
                if word == "assign":
                    self._assign(body)
            else:
                self._instance(body, directions)
        for name, (cell, pins) in self.instances.items():
            for (pin, bit), net in pins.items():
                if net is None:
                    continue
                key = pin if bit is None else f"{pin}[{bit}]"
                direction = directions.get(cell, {}).get(key)
                if direction is None:
                    fail(f"no direction for {cell}/{key}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, key)
                else:
                    self.loads[net].append((name, key))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)

    def _assign(self, body):
        # The database's netlist joins scan outputs to their nets by assignment; nothing else may.
        if "=" not in body:
            fail(f"cannot read the assignment {' '.join(body)}")
        target = self._nets(body[1:body.index("=")])
        if len(target) != 1 or self.ports.get(target[0]) != "output":
            fail(f"assignment to {target}, which is not one output port")

    def _declare(self, body):
        direction = body[0]
        names = body[1:]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            for name in names[5:]:
                if name == ",":
                    continue
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{plain(name)}[{bit}]"] = direction
        else:
            for name in names:
                if name != ",":
                    self.ports[plain(name)] = direction

    def _instance(self, body, directions):
        cell, name = body[0], plain(body[1])
        pins = {}
        index = 3
        while index < len(body):
            if body[index] != ".":
                index += 1
                continue
            pin = body[index + 1]
            depth = 0
            start = index + 3
            end = start
            while not (depth == 0 and body[end] == ")"):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            nets = self._nets(body[start:end])
            if len(nets) == 1 and f"{pin}[0]" not in directions.get(cell, {}):
                pins[(pin, None)] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[(pin, len(nets) - 1 - offset)] = net
            index = end + 1
        self.instances[name] = (cell, pins)

    @staticmethod
    def _nets(words):
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                nets.append(("const", word))
                index += 1
                continue
            name = plain(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                name = f"{name}[{words[index + 2]}]"
                index += 4
            else:
                index += 1
            nets.append(name)
        if not nets:
            nets.append(None)
        return nets

    def registers(self):
        return {name for name, (cell, _) in self.instances.items() if REGISTER.match(cell)}


def read_directions(path):
    directions = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            master, pin, direction = line.split()
            directions[master][pin] = direction
    return directions


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(re.compile(line))
    return patterns


def read_register_record(path):
    """Instance, pin and polarity of each register bit of the source, from the synthesis record."""
    record = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 5 and fields[1] == "kept":
                    record[fields[0]] = (fields[2], fields[3], fields[4])
    except FileNotFoundError:
        return None
    return record


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--timeout", type=int, default=20000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.masters)
    new = Netlist(args.new, directions)
    old = Netlist(args.old, directions)

    new_record = read_register_record(re.sub(r"\.v$", ".registers.tsv", args.new))
    old_record = read_register_record(re.sub(r"\.v$", ".registers.tsv", args.old))

    # REGISTERS
    new_registers = new.registers()
    old_registers = old.registers()
    added = sorted(new_registers - old_registers)
    dropped = sorted(old_registers - new_registers)
    patterns = read_patterns(args.registers)
    changed = set()
    for pattern in patterns:
        matches = {name for name in new_registers if pattern.search(name)}
        if not matches:
            fail(f"pattern {pattern.pattern} matches no register of the new netlist")
        if matches & set(added):
            fail(f"pattern {pattern.pattern} matches new registers: {sorted(matches & set(added))[:3]}")
        changed |= matches
    changed = sorted(changed)
    print(f"eco_cones: {len(new_registers)} registers in the new netlist, {len(old_registers)} in the old, "
          f"{len(changed)} changed, {len(added)} new, {len(dropped)} dropped")
    if dropped:
        fail(f"registers of the old netlist missing from the new one: {dropped[:5]}")

    # POLARITY
    # Both netlists must read every register at the same pin and with the same sense as the database.
    new_polarity = new_record and {instance: (pin, polarity) for instance, pin, polarity in new_record.values()}
    old_polarity = old_record and {instance: (pin, polarity) for instance, pin, polarity in old_record.values()}

    # START LOGIC
    # A cone net whose function, over the registers, ports and macro pins, equals that of a start net is
    # taken from the database instead of being copied. Functions are compared on one shared draw of
    # random values; the equivalence check of the final netlist proves the result.
    cells = CellFunctions(args.liberty)
    start = Netlist(args.start, directions)
    for netlist in (new, start):
        unknown = {cell for cell, _ in netlist.instances.values()
                   if cell in directions and re.match(r".*ASAP7", cell) and not CLOCK_GATE.match(cell)
                   and cell not in cells.functions
                   and any(d == "OUTPUT" for d in directions[cell].values())}
        if unknown:
            fail(f"no function for the cells {sorted(unknown)[:5]}")

    def register_key(name, cell):
        if REGISTER.match(cell) or CLOCK_GATE.match(cell) or re.match(r"^D[HL]L", cell):
            return re.sub(r"\$_.*$", "", name)
        return None

    new_values = Simulation(new, cells, args.width, 1, register_key)
    start_values = Simulation(start, cells, args.width, 1, register_key)
    start_nets = defaultdict(list)
    for net, source in start.driver.items():
        if source[0] != "cell":
            continue
        value = start_values.value(net)
        if value not in (0, start_values.mask):
            start_nets[value].append(net)
    matched = []
    prover = Prover(args.timeout)
    proved = {}

    def start_copies(net):
        """Start nets proved equal to a net of the new netlist."""
        if net not in proved:
            proved[net] = [candidate for candidate in sorted(start_nets.get(new_values.value(net), []))
                           if prover.equal(new_values, net, start_values, candidate)]
        return proved[net]

    # CONES
    gates = {}
    links = []
    nets = {}
    leaves = defaultdict(int)

    def net_name(net):
        if net not in nets:
            nets[net] = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_.$]', '_', net)}"
        return nets[net]

    def reference(net, endpoint):
        """The database object for a cone input, or the name of a copied net."""
        if net is None:
            return None
        if isinstance(net, tuple):
            fail(f"constant {net[1]} in the cone of {endpoint}")
        source = new.driver.get(net)
        if source is None:
            fail(f"net {net} in the cone of {endpoint} has no driver")
        if source[0] == "port":
            leaves["port"] += 1
            return f"port {tcl(net)}"
        _, name, pin = source
        cell, pins = new.instances[name]
        if REGISTER.match(cell):
            if pin != "QN":
                fail(f"{endpoint} reads {name} at {pin}; the database flops have QN only")
            if new_polarity and old_polarity and name in old_polarity and new_polarity.get(name) != old_polarity[name]:
                fail(f"{name} changes polarity: {old_polarity[name]} to {new_polarity.get(name)}")
            leaves["register"] += 1
            return f"register {tcl(db_name(name))}"
        if cell not in directions or not re.match(r".*ASAP7", cell):
            leaves["macro"] += 1
            return f"macro {tcl(db_name(name))} {tcl(pin)}"
        if CLOCK_GATE.match(cell):
            fail(f"clock gate {name} in the cone of {endpoint}")
        candidates = start_copies(net)
        if candidates:
            matched.append(net)
            leaves["start net"] += 1
            return f"match {{{' '.join(tcl(n) for n in sorted(candidates))}}}"
        if re.match(r"^BUF", cell):
            return reference(pins[("A", None)], endpoint)
        copy(name, endpoint)
        return f"net {tcl(net_name(net))}"

    def copy(name, endpoint):
        if name in gates:
            if endpoint not in gates[name][1]:
                gates[name][1].append(endpoint)
            return
        cell, pins = new.instances[name]
        gates[name] = (cell, [endpoint])
        for (pin, bit), net in sorted(pins.items(), key=lambda item: str(item[0])):
            key = pin if bit is None else f"{pin}[{bit}]"
            if directions[cell][key] == "OUTPUT":
                if net is not None and not isinstance(net, tuple):
                    links.append((f"{args.prefix}_{name}", key, f"net {tcl(net_name(net))}"))
            else:
                links.append((f"{args.prefix}_{name}", key, reference(net, endpoint)))

    endpoints = []
    for name in changed + added:
        d = new.instances[name][1].get(("D", None))
        endpoints.append((name, reference(d, name)))

    prover.close()
    print(f"eco_cones: {prover.counts['unsat']} start nets proved equal, {prover.counts['sat']} refuted, "
          f"{prover.counts['unknown']} undecided")

    # OUTPUT
    with open(args.out, "w") as out:
        out.write(f"set eco_changed {{{' '.join(tcl(db_name(n)) for n in changed)}}}\n")
        out.write(f"set eco_added {{{' '.join(tcl(db_name(n)) for n in added)}}}\n")
        kept = sorted(new_registers & old_registers)
        out.write(f"set eco_registers {{{' '.join(tcl(db_name(n)) for n in kept)}}}\n")
        out.write("set eco_gates {\n")
        for name, (cell, owners) in gates.items():
            owner_list = " ".join(tcl(db_name(o)) for o in owners)
            out.write(f"  {{{tcl(args.prefix + '_' + name)} {cell} {{{owner_list}}}}}\n")
        out.write("}\nset eco_nets {\n")
        for name in nets.values():
            out.write(f"  {tcl(name)}\n")
        out.write("}\nset eco_links {\n")
        for instance, pin, ref in links:
            if ref is not None:
                out.write(f"  {{{tcl(instance)} {pin} {ref}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for name, ref in endpoints:
            out.write(f"  {{{tcl(db_name(name))} {ref}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(gates)} gates and {len(nets)} nets copied; cone inputs: {leaves['register']} "
          f"register outputs, {leaves['port']} ports, {leaves['macro']} macro pins, {leaves['start net']} start nets "
          f"({len(set(matched))} functions)")


if __name__ == "__main__":
    main()
