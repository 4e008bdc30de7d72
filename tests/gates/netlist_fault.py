#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Design, NetlistError
from scan_chains import BUFFER, FLOP, INVERTER, Tracer


def text_name(name):
    return name[1:] if name.startswith("\\") else name


def net_text(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    start = re.search(r"(?m)^\s*" + re.escape(instance.master) + r"\s+" + re.escape(instance.name) + r"\s*\(", text)
    if not start:
        raise NetlistError(f"instance {instance.name} not found in the text")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()])*\)", f".{pin}({net_text(net)})",
                               text[start.start():end])
    if count != 1:
        raise NetlistError(f"{instance.name} has {count} connections of {pin}")
    return text[:start.start()] + statement + text[end:]


def own_flops(chain):
    return [segment for segment in chain.segments if not isinstance(segment, tuple)]


def driving_flop(design, module, port):
    drivers = design.driver_map(module)
    net = port
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[1]
        if FLOP.match(instance.master):
            return instance
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
            break
        net = instance.pins["A"][0]
    raise NetlistError(f"{port} does not come from a flop through buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="structural netlists, the one to break first")
    parser.add_argument("--library", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--tie-si", nargs=2, type=int, metavar=("CHAIN", "FLOP"),
                        help="tie the scan input of a chain's flop low, counting from scan_in")
    faults.add_argument("--swap-si", nargs=2, type=int, metavar=("CHAIN", "CHAIN"),
                        help="swap the scan inputs of the first own flops of two chains")
    faults.add_argument("--no-reset", metavar="PORT", help="feed the flop that drives PORT from its own output")
    args = parser.parse_args()

    try:
        design = Design(args.netlist, args.library)
        with open(args.netlist[0]) as handle:
            text = handle.read()
        if args.no_reset:
            flop = driving_flop(design, args.top, args.no_reset)
            text = reconnect(text, flop, "D", flop.pins["QN"][0])
            print(f"{text_name(flop.name)} drives {args.no_reset} and now loads its own QN")
        else:
            chains = Tracer(design).trace(args.top)
            if args.tie_si:
                number, position = args.tie_si
                flop = own_flops(chains[number])[position]
                text = reconnect(text, flop, "SI", "1'b0")
                print(f"chain {number}: scan input of {text_name(flop.name)} tied low")
            else:
                first, second = (own_flops(chains[number])[0] for number in args.swap_si)
                first_net, second_net = first.pins["SI"][0], second.pins["SI"][0]
                text = reconnect(text, first, "SI", second_net)
                text = reconnect(text, second, "SI", first_net)
                print(f"scan inputs of {text_name(first.name)} (chain {args.swap_si[0]}) and "
                      f"{text_name(second.name)} (chain {args.swap_si[1]}) swapped")
    except (NetlistError, OSError, IndexError) as error:
        print(f"fault: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
