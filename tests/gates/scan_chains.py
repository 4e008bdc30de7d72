#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Design, NetlistError

FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


def bit_index(net):
    match = re.search(r"\[(\d+)\]$", net)
    return int(match.group(1)) if match else 0


class Chain:
    def __init__(self, number):
        self.number = number
        self.length = 0
        self.parity = 0
        self.segments = []  # flops and block chains, from scan_in on
        self.clocks = set()


class Tracer:
    def __init__(self, design, scan_in="scan_in", scan_out="scan_out"):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traced = {}

    def blocks(self, module):
        return [instance for instance in module.instances if instance.master in self.design.modules]

    def single(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise NetlistError(f"{instance.name} ({instance.master}) has no net on {pin}")
        return nets[0]

    def block_net(self, instance, port, inner):
        inner_bits = self.design.modules[instance.master].bits(port)
        nets = instance.pins.get(port, [])
        if len(nets) != len(inner_bits):
            raise NetlistError(f"{instance.name}: {len(nets)} nets on {port}, {len(inner_bits)} bits")
        return nets[inner_bits.index(inner)]

    # The port that clocks a net, through buffers, inverters and clock gates.
    def clock_root(self, name, net):
        drivers = self.design.driver_map(name)
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return f"undriven {net}"
            if driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, _ = driver
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = self.single(instance, "A")
            elif CLOCK_GATE.match(instance.master):
                net = self.single(instance, "CLK")
            else:
                return f"{instance.name} ({instance.master})"
        return f"no root within 64 cells of {net}"

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.design.modules[name]
        drivers = self.design.driver_map(name)
        chains = []
        for out_bit in sorted(module.bits(self.scan_out), key=bit_index):
            chain = Chain(bit_index(out_bit))
            in_bit = out_bit.replace(self.scan_out, self.scan_in, 1)
            net = out_bit
            seen = set()
            while True:
                if net in seen:
                    raise NetlistError(f"{name} chain {chain.number}: loop at net {net}")
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    raise NetlistError(f"{name} chain {chain.number}: net {net} is undriven or tied")
                if driver[0] == "port":
                    if net != in_bit:
                        raise NetlistError(f"{name} chain {chain.number}: reaches port {net}, not {in_bit}")
                    break
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                _, instance, pin, position = driver
                if FLOP.match(instance.master) and pin == "QN":
                    chain.length += 1
                    chain.parity ^= 1
                    chain.segments.append(instance)
                    chain.clocks.add(self.clock_root(name, self.single(instance, "CLK")))
                    net = self.single(instance, "SI")
                elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                    chain.parity ^= 1 if INVERTER.match(instance.master) else 0
                    net = self.single(instance, "A")
                elif instance.master in self.design.modules and pin == self.scan_out:
                    inner_out = self.design.modules[instance.master].bits(pin)[position]
                    inner = self.trace(instance.master)[bit_index(inner_out)]
                    chain.length += inner.length
                    chain.parity ^= inner.parity
                    chain.segments.append((instance, inner.number))
                    for clock in inner.clocks:
                        chain.clocks.add(self.clock_root(name, self.block_net(instance, clock, clock)))
                    net = self.block_net(instance, self.scan_in, inner_out.replace(self.scan_out, self.scan_in, 1))
                else:
                    raise NetlistError(f"{name} chain {chain.number}: net {net} comes from {instance.name} "
                                       f"({instance.master}) pin {pin}, which is no scan path")
            chain.segments.reverse()
            if len(chain.clocks) != 1:
                raise NetlistError(f"{name} chain {chain.number}: clocks {sorted(chain.clocks)}")
            chains.append(chain)

        # COVERAGE
        on_chains = [segment for chain in chains for segment in chain.segments]
        flops = [instance for instance in module.instances if REGISTER.match(instance.master)]
        plain = [instance.name for instance in flops if not FLOP.match(instance.master)]
        if plain:
            raise NetlistError(f"{name}: {len(plain)} registers without scan, such as {plain[0]}")
        missing = set(instance.name for instance in flops) - set(
            segment.name for segment in on_chains if not isinstance(segment, tuple))
        for block in self.blocks(module):
            for inner in self.trace(block.master):
                if (block, inner.number) not in on_chains:
                    missing.add(f"{block.name} chain {inner.number}")
        if missing:
            raise NetlistError(f"{name}: {len(missing)} flops or block chains on no chain, such as {sorted(missing)[0]}")
        self.traced[name] = chains
        return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="structural netlists, the level's first")
    parser.add_argument("--library", nargs="*", default=[], help="models of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock port of each chain, the last repeated")
    parser.add_argument("--plusargs", help="write the expected lengths and parities for the testbench here")
    args = parser.parse_args()

    try:
        design = Design(args.netlist, args.library)
        if args.top not in design.modules:
            raise NetlistError(f"no module {args.top} in {args.netlist}")
        chains = Tracer(design).trace(args.top)
    except (NetlistError, OSError) as error:
        print(f"scan trace: {error}")
        return 1
    if len(chains) != args.chains:
        print(f"scan trace: {args.top} has {len(chains)} chains, not {args.chains}")
        return 1

    words = [f"+chains={len(chains)}"]
    wrong_clocks = 0
    for chain in chains:
        blocks = sum(1 for segment in chain.segments if isinstance(segment, tuple))
        clock = chain.clocks.pop()
        expected = args.clocks[min(chain.number, len(args.clocks) - 1)]
        print(f"chain {chain.number}: {chain.length} flops, {blocks} block chains, clock {clock}, "
              f"{'inverting' if chain.parity else 'not inverting'}")
        if clock != expected:
            print(f"scan trace: chain {chain.number} runs on {clock}, not {expected}")
            wrong_clocks += 1
        words += [f"+length{chain.number}={chain.length}", f"+parity{chain.number}={chain.parity}"]
    if wrong_clocks:
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(" ".join(words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
