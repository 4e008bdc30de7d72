#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
UNIT = re.compile(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\(\s*(QN?)\s*,", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--suffix", nargs="+", default=["L", "SL"])
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--flop-delay", default="0.02", help="clock-to-output delay of the flops in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*.v"))
    if not files:
        sys.exit(f"no cell models in {args.kit}")

    primitives = {}
    modules = {}
    for path in files:
        for unit in UNIT.finditer(path.read_text()):
            kind, name, text = unit.group(1), unit.group(2), unit.group(0)
            if kind == "primitive":
                if primitives.setdefault(name, text) != text:
                    sys.exit(f"{name} differs between the kit's files")
            elif name.endswith(KIT_SUFFIX):
                modules[name[: -len(KIT_SUFFIX)]] = text
    if not modules:
        sys.exit(f"no cells named *{KIT_SUFFIX} in {args.kit}")

    # The netlists run without delays, so a flop's output would change in the same time step as the clock reaches
    # flops further down the tree, and what they capture would depend on the simulator's ordering. The flops get a
    # small clock-to-output delay to avoid that race.
    out = ["`timescale 1ns/10ps", ""]
    out += primitives.values()
    count = 0
    for base, text in sorted(modules.items()):
        if re.search(r"\baltos_dff", text):
            text = FLOP_OUTPUT.sub(rf"\1buf #{args.flop_delay} (\2,", text)
        for suffix in args.suffix:
            name = f"{base}_ASAP7_75t_{suffix}"
            if name in args.skip:
                continue
            out.append(text.replace(base + KIT_SUFFIX, name, 1))
            count += 1
    pathlib.Path(args.out).write_text("\n\n".join(out) + "\n")
    print(f"{count} cells, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
