#!/usr/bin/env python3
import re
import shlex
import sys

USAGE = """usage: edit_def.py IN.def OUT.def < EDITS, one edit a line:
  master INST MASTER        orient INST R0|MX|MY|R180   place INST X Y         unplace INST
  add-cell NAME MASTER X Y  term INST PIN NET|-         pin PORT X Y           pin-layer PORT LAYER
  rename OLD NEW            die WIDTH HEIGHT            drop-blockage INDEX    drop-section NAME"""
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def esc(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, name):
    # Each entry runs from its '- ' line to the line that ends in ';'.
    start, end = section(lines, name)
    found = []
    i = start + 1
    while i < end:
        if lines[i].lstrip().startswith("- "):
            first = i
            while not lines[i].rstrip().endswith(";"):
                i += 1
            found.append((first, i))
        i += 1
    return found


def recount(lines, name):
    start, _ = section(lines, name)
    lines[start] = f"{name} {len(entries(lines, name))} ;"


def component(lines, inst):
    for first, _ in entries(lines, "COMPONENTS"):
        if lines[first].split()[1] == esc(inst):
            return first
    sys.exit(f"edit_def: no component {inst}")


def pin_entry(lines, port):
    for first, last in entries(lines, "PINS"):
        if lines[first].split()[1] == port:
            return first, last
    sys.exit(f"edit_def: no pin {port}")


def edit(lines, words):
    command, args = words[0], words[1:]
    if command == "master":
        i = component(lines, args[0])
        fields = lines[i].split(" ")
        fields[fields.index(esc(args[0])) + 1] = args[1]
        lines[i] = " ".join(fields)
    elif command == "orient":
        i = component(lines, args[0])
        lines[i] = re.sub(r"\) \w+ ;", f") {ORIENT[args[1]]} ;", lines[i])
    elif command == "place":
        i = component(lines, args[0])
        lines[i] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {args[1]} {args[2]} )", lines[i])
    elif command == "unplace":
        i = component(lines, args[0])
        lines[i] = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;", "+ UNPLACED ;", lines[i])
    elif command == "add-cell":
        _, end = section(lines, "COMPONENTS")
        lines.insert(end, f"    - {esc(args[0])} {args[1]} + PLACED ( {args[2]} {args[3]} ) N ;")
        recount(lines, "COMPONENTS")
    elif command == "term":
        inst, pin, net = args
        term = f"( {esc(inst)} {pin} )"
        for first, last in entries(lines, "NETS"):
            for i in range(first, last + 1):
                lines[i] = lines[i].replace(f" {term}", "")
        if net != "-":
            names = [esc(net), net]
            for first, _ in entries(lines, "NETS"):
                if lines[first].split()[1] in names:
                    lines[first] = lines[first].replace(f"- {lines[first].split()[1]} ", f"- {lines[first].split()[1]} {term} ", 1)
                    break
            else:
                _, end = section(lines, "NETS")
                lines.insert(end, f"    - {esc(net)} {term} + USE SIGNAL ;")
                recount(lines, "NETS")
    elif command == "pin":
        first, last = pin_entry(lines, args[0])
        for i in range(first, last + 1):
            lines[i] = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \)", rf"\1 ( {args[1]} {args[2]} )", lines[i])
    elif command == "pin-layer":
        first, last = pin_entry(lines, args[0])
        for i in range(first, last + 1):
            lines[i] = re.sub(r"LAYER \w+", f"LAYER {args[1]}", lines[i])
    elif command == "rename":
        for i, line in enumerate(lines):
            lines[i] = line.replace(esc(args[0]), esc(args[1])).replace(args[0], args[1])
    elif command == "die":
        i = next(i for i, line in enumerate(lines) if line.startswith("DIEAREA"))
        lines[i] = f"DIEAREA ( 0 0 ) ( {args[0]} {args[1]} ) ;"
    elif command == "drop-blockage":
        first, last = entries(lines, "BLOCKAGES")[int(args[0])]
        del lines[first:last + 1]
        recount(lines, "BLOCKAGES")
    elif command == "drop-section":
        start, end = section(lines, args[0])
        del lines[start:end + 1]
    else:
        sys.exit(f"edit_def: unknown edit {command}\n{USAGE}")


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source, target = sys.argv[1:3]
    with open(source) as file:
        lines = file.read().split("\n")
    for line in sys.stdin:
        words = shlex.split(line)
        if words:
            edit(lines, words)
    with open(target, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
