#!/usr/bin/env python3
import argparse
import sys


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "components":
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = tuple(statement[index:index + 6])
                cells[statement[1]] = (statement[2], place)
            else:
                pins = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    pins.append((statement[index + 1], statement[index + 2]))
                    index += 4
                wires = " ".join(statement[index:-1])
                nets[statement[1]] = (frozenset(pins), wires if "ROUTED" in wires else None)
            statement = []
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring cannot be kept from a reference DEF")
    parser.add_argument("reference", help="DEF whose wires are held")
    parser.add_argument("patched", help="DEF of the edited design")
    parser.add_argument("--out", required=True, help="file for the names of the nets to route, one a line")
    args = parser.parse_args()

    reference_cells, reference_nets = read_def(args.reference)
    patched_cells, patched_nets = read_def(args.patched)
    if not reference_nets or not patched_nets:
        sys.exit("held_nets: a DEF without nets")

    # Cells that are new, or have another master or place, leave their wires off their pins.
    changed_cells = {name for name, cell in patched_cells.items() if reference_cells.get(name) != cell}

    reasons = {"new": [], "pins": [], "cells": [], "wires": []}
    for name, (pins, wires) in patched_nets.items():
        if name not in reference_nets:
            reasons["new"].append(name)
        elif pins != reference_nets[name][0]:
            reasons["pins"].append(name)
        elif any(inst in changed_cells for inst, _ in pins):
            reasons["cells"].append(name)
        elif wires != reference_nets[name][1] or (wires is None and len(pins) > 1):
            reasons["wires"].append(name)

    names = sorted(name for group in reasons.values() for name in group)
    with open(args.out, "w") as out:
        for name in names:
            out.write(name + "\n")
    print(f"held nets: {len(names)} of {len(patched_nets)} nets to route "
          f"({', '.join(f'{len(group)} {reason}' for reason, group in reasons.items())}), "
          f"{len(changed_cells)} cells new, moved or resized")


if __name__ == "__main__":
    main()
