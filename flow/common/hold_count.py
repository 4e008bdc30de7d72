#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TILE_LEF = os.environ.get("TILE_LEF", str(Path(__file__).resolve().parents[2] / "build/tsc_tile/views/tsc_tile.lef"))
LEFS = [str(KIT_LEF / "asap7sc7p5t_28_L_1x_220121a.lef"), str(KIT_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef"),
        str(KIT_LEF / "fakeram_256x64.lef"), TILE_LEF]
HOLD_PATTERN = r"(eco\d+_)?hold\d+"

BUFFER = re.compile(r"BUF")
DELAY = re.compile(r"HB\d")
INVERTER = re.compile(r"(CK)?INV")
SCAN_FLOP = re.compile(r"SDFH")

CLASSES = [("scan_link", "scan link (SI of a scan flop)"),
           ("pass_entry", "pass-through entry register"),
           ("converter_input", "converter input register"),
           ("output_port", "output port"),
           ("sram_input", "SRAM input"),
           ("tile_input", "tile input"),
           ("other", "other")]
RANK = {name: index for index, (name, _) in enumerate(CLASSES)}
LINKS = [("within", "within one leaf"),
         ("crossing", "crossing leaves"),
         ("from_tile", "from a tile's scan output"),
         ("from_port", "from a scan input port"),
         ("other", "from any other pin")]


def verdict(passed, detail):
    print(f"CHECK hold_cells {'PASS' if passed else 'FAIL'} {detail}")
    sys.exit(0 if passed else 1)


def fail(detail):
    verdict(False, detail)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"missing input {path}: {error.strerror}")


# LEF

def read_lef(path, macros):
    name = macro = pin = None
    with open_input(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = macros[name] = {"area": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None


# DEF

class Design:
    def __init__(self):
        self.name = "?"
        self.masters = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    declared = {}
    found = Counter()
    section = None
    statement = []
    start = 0
    wiring = False
    ended = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # Sections
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design.name = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";" or words[0] in declared:
                        fail(f"{path} line {number}: unparsed statement: {line.strip()}")
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if not statement and words[0] == "END":
                if words[1:] != [section]:
                    fail(f"{path} line {number}: unparsed statement in {section}: {line.strip()}")
                section = None
                continue

            # Statements
            # A net's wiring is skipped once its connections are read, to keep the 84 MB top fast.
            if not statement:
                start = number
                wiring = False
            if not wiring:
                if section == "NETS" and "+" in words:
                    words = words[:words.index("+")]
                    wiring = True
                statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            if statement and statement[-1] == ";":
                statement.pop()
            found[section] += 1
            if not read_statement(design, section, statement):
                fail(f"{path} line {start}: unparsed statement in {section}: {' '.join(statement)[:120]}")
            statement = []

    if section is not None:
        fail(f"{path} ends inside its {section} section, truncated")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    for name, count in declared.items():
        if found[name] != count:
            fail(f"{path} declares {count} {name} and holds {found[name]}")
    if not ended:
        fail(f"{path} has no END DESIGN, truncated")
    return design


def read_statement(design, section, words):
    if len(words) < 2 or words[0] != "-":
        return False
    name = plain(words[1])
    if section == "COMPONENTS":
        if len(words) < 3 or words[2] == "+":
            return False
        design.masters[name] = words[2]
    elif section == "PINS":
        if "DIRECTION" not in words[:-1]:
            return False
        design.ports[name] = words[words.index("DIRECTION") + 1]
    else:
        connections = []
        for index in range(2, len(words), 4):
            group = words[index:index + 4]
            if len(group) != 4 or group[0] != "(" or group[3] != ")":
                return False
            inst = "PIN" if group[1] == "PIN" else plain(group[1])
            connections.append((inst, plain(group[2])))
        design.nets[name] = connections
        for connection in connections:
            design.net_of[connection] = name
    return True


# CONNECTIVITY

class Netlist:
    def __init__(self, design, macros, hold_pattern):
        self.design = design
        self.macros = macros
        self.hold = hold_pattern
        self.driver = {}
        self.loads = {}
        for net, connections in design.nets.items():
            loads = []
            for inst, pin in connections:
                # An input port drives its net and an output port loads it, the reverse of a cell's pins.
                direction = self.direction(inst, pin)
                if inst == "PIN":
                    direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
                if direction == "OUTPUT":
                    self.driver.setdefault(net, (inst, pin))
                elif direction == "INPUT":
                    loads.append((inst, pin))
            self.loads[net] = loads

    def direction(self, inst, pin):
        if inst == "PIN":
            if pin not in self.design.ports:
                fail(f"net pin {pin} is not in the PINS section")
            return self.design.ports[pin]
        master = self.design.masters.get(inst)
        if master is None:
            fail(f"net pin {inst}/{pin} names no component")
        pins = self.macros[master]["pins"]
        if pin not in pins:
            fail(f"{inst} ({master}) has no pin {pin} in the LEFs")
        return pins[pin]

    def master(self, inst):
        return "" if inst == "PIN" else self.design.masters[inst]

    def pin_pair(self, inst):
        pins = self.macros[self.master(inst)]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def kind(self, inst):
        if inst == "PIN" or not self.pin_pair(inst):
            return None
        master = self.master(inst)
        if self.hold.fullmatch(inst):
            return "hold"
        if BUFFER.match(master):
            return "buffer"
        if DELAY.match(master):
            return "delay"
        if INVERTER.match(master):
            return "inverter"
        return None

    def input_net(self, inst):
        return self.design.net_of.get((inst, self.pin_pair(inst)[0]))

    def output_net(self, inst):
        return self.design.net_of.get((inst, self.pin_pair(inst)[1]))

    def clock_leaf(self, inst, pin):
        net = self.design.net_of.get((inst, pin))
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven net {net}"
        return driver[0] if driver[0] != "PIN" else f"port {driver[1]}"


# HOLD CELLS

def pad_class(netlist, inst, pin):
    if inst == "PIN":
        return "output_port"
    master = netlist.master(inst)
    if SCAN_FLOP.match(master) and pin == "SI":
        return "scan_link"
    if inst.startswith("pass_entry"):
        return "pass_entry"
    if inst.startswith("in_reg"):
        return "converter_input"
    if master == "fakeram_256x64":
        return "sram_input"
    if master == "tsc_tile":
        return "tile_input"
    return "other"


def padded_pins(netlist, cell):
    ends = []
    seen = {cell}
    frontier = [(netlist.output_net(cell), 0)]
    while frontier:
        net, depth = frontier.pop()
        for inst, pin in netlist.loads.get(net, []):
            if inst in seen:
                continue
            if netlist.kind(inst) in ("hold", "buffer", "delay"):
                seen.add(inst)
                frontier.append((netlist.output_net(inst), depth + 1))
            else:
                ends.append((depth, inst, pin))
    return ends


def count_hold_cells(netlist):
    cells = sorted(inst for inst in netlist.design.masters if netlist.hold.fullmatch(inst))
    counts = Counter()
    area = Counter()
    masters = Counter()
    forks = Counter()
    for cell in cells:
        master = netlist.master(cell)
        if not (BUFFER.match(master) or DELAY.match(master)) or not netlist.pin_pair(cell):
            fail(f"{cell} matches the hold pattern but is a {master}, not a buffer or delay cell")
        if netlist.macros[master]["area"] is None:
            fail(f"{master} has no SIZE in the LEFs")
        masters[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        ends = padded_pins(netlist, cell)

        # A fork to pins of several classes goes to the pin behind the most cells, because hold repair built
        # the chain for that pin and the shorter branches leave it early. On a tie the class listed first wins.
        ranked = [(-depth, RANK[pad_class(netlist, inst, pin)]) for depth, inst, pin in ends]
        chosen = CLASSES[min(ranked, default=(0, RANK["other"]))[1]][0]
        if len({rank for _, rank in ranked}) > 1:
            forks[chosen] += 1
        counts[chosen] += 1
        area[chosen] += netlist.macros[master]["area"]
    return cells, counts, area, masters, forks


# SCAN LINKS

def count_scan_links(netlist):
    links = Counter()
    passed = {name: Counter() for name, _ in LINKS}
    undriven = []
    flops = sorted(inst for inst, master in netlist.design.masters.items() if SCAN_FLOP.match(master))
    for flop in flops:
        cells = Counter()
        seen = set()
        driver = netlist.driver.get(netlist.design.net_of.get((flop, "SI")))
        while driver and driver[0] not in seen and netlist.kind(driver[0]):
            seen.add(driver[0])
            cells[netlist.kind(driver[0])] += 1
            driver = netlist.driver.get(netlist.input_net(driver[0]))
        if driver is None:
            undriven.append(flop)
            continue

        inst, pin = driver
        if inst == "PIN":
            link = "from_port"
        elif netlist.master(inst) == "tsc_tile":
            link = "from_tile"
        elif pin in ("QN", "Q") and "CLK" in netlist.macros[netlist.master(inst)]["pins"]:
            same = netlist.clock_leaf(inst, "CLK") == netlist.clock_leaf(flop, "CLK")
            link = "within" if same else "crossing"
        else:
            link = "other"
        links[link] += 1
        passed[link] += cells
    return flops, links, passed, undriven


# REPORT

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells and scan links of a routed top DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", help="LEF to read instead of the kit, SRAM and tile LEFs")
    parser.add_argument("--hold-pattern", default=HOLD_PATTERN, help="regular expression for a hold cell's name")
    parser.add_argument("--max", action="append", default=[], metavar="NAME=VALUE", help="upper bound on a figure")
    args = parser.parse_args()

    bounds = {}
    for text in args.max:
        name, _, value = text.partition("=")
        try:
            bounds[name] = float(value)
        except ValueError:
            fail(f"bound {text} is not NAME=NUMBER")
    try:
        hold_pattern = re.compile(args.hold_pattern)
    except re.error as error:
        fail(f"hold pattern {args.hold_pattern}: {error}")

    # Reading
    macros = {}
    for path in args.lef or LEFS:
        read_lef(path, macros)
    design = read_def(args.def_file)
    unknown = sorted({master for master in design.masters.values() if master not in macros})
    if unknown:
        more = f" and {len(unknown) - 5} more" if len(unknown) > 5 else ""
        fail(f"no LEF macro for {' '.join(unknown[:5])}{more}")
    netlist = Netlist(design, macros, hold_pattern)

    # Counting
    cells, counts, area, masters, forks = count_hold_cells(netlist)
    flops, links, passed, undriven = count_scan_links(netlist)
    if not cells:
        fail(f"no cell of {args.def_file} matches the hold pattern {hold_pattern.pattern}")
    if not flops:
        fail(f"no scan flop in {args.def_file}")

    figures = {}
    for name, _ in CLASSES:
        figures[f"hold_cells.{name}"] = counts[name]
    figures["hold_cells.total"] = len(cells)
    for name, _ in CLASSES:
        figures[f"hold_area_um2.{name}"] = round(area[name], 3)
    figures["hold_area_um2.total"] = round(sum(area.values()), 3)
    for name, _ in LINKS:
        figures[f"scan_links.{name}"] = links[name]
        figures[f"scan_links.{name}.hold_cells"] = passed[name]["hold"]
        figures[f"scan_links.{name}.buffers"] = passed[name]["buffer"] + passed[name]["delay"]
        figures[f"scan_links.{name}.inverters"] = passed[name]["inverter"]
    figures["scan_links.total"] = sum(links.values())
    figures["scan_flops.undriven_si"] = len(undriven)
    unknown = sorted(set(bounds) - set(figures))
    if unknown:
        fail(f"bound on an unknown figure: {' '.join(unknown)}")

    # Readable report
    print(f"Hold cells of {design.name} in {args.def_file}, named {hold_pattern.pattern}")
    print()
    rows = [[label, counts[name], f"{area[name]:.3f}", forks[name]] for name, label in CLASSES]
    rows.append(["total", len(cells), f"{sum(area.values()):.3f}", sum(forks.values())])
    print(table(["Padded pin", "Cells", "Area (um2)", "Forked to other classes"], rows))
    print()
    print("Masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    named_alike = Counter(re.sub(r"\d+", "N", inst) for inst in design.masters
                          if "hold" in inst and not hold_pattern.fullmatch(inst))
    if named_alike:
        print("Named alike, not counted: " + ", ".join(f"{name} {count}" for name, count in named_alike.most_common()))
    print()
    print(f"Scan links into the SI pins of {len(flops)} scan flops")
    print()
    rows = [[label, links[name], passed[name]["hold"], passed[name]["buffer"] + passed[name]["delay"],
             passed[name]["inverter"]] for name, label in LINKS]
    rows.append(["total"] + [sum(row[i] for row in rows) for i in range(1, 5)])
    print(table(["Link", "Links", "Hold cells", "Other buffers and delay cells", "Inverters"], rows))
    if undriven:
        print(f"\n{len(undriven)} SI pins without a driver, the first on {undriven[0]}")
    print()
    for name, value in figures.items():
        print(f"HOLD {name} {value}")

    # Bounds
    over = [f"{name} {figures[name]} over the bound of {bound:g}" for name, bound in bounds.items()
            if figures[name] > bound]
    if over:
        fail(", ".join(over))
    if bounds:
        verdict(True, ", ".join(f"{name} {figures[name]} within {bound:g}" for name, bound in bounds.items()))
    verdict(True, f"{len(cells)} hold cells and {figures['scan_links.total']} scan links, no bound given")


if __name__ == "__main__":
    main()
