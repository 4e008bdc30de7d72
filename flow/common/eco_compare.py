#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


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
            if words[0] == "END" and len(words) > 1 and words[1].upper() in ("COMPONENTS", "NETS"):
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "components":
                component(statement, cells)
            else:
                net(statement, nets)
            statement = []
    return cells, nets


def component(words, cells):
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = (word, words[index + 2], words[index + 3], words[index + 5])
    cells[name] = (master, place)


def net(words, nets):
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    wires = " ".join(words[index:-1])
    routed = "ROUTED" in wires
    nets[name] = (frozenset(pins), hash(wires), routed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--edit", help="DEF after the netlist edit, to tell the ECO's logic from its buffers")
    parser.add_argument("--lists", help="folder for the lists of removed, moved and resized cells")
    parser.add_argument("--check", action="store_true", help="fail on a moved or resized start cell or an open net")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    if not start_cells or not final_cells:
        sys.exit("eco_compare: a DEF without components")
    start = {name for name, (master, _) in start_cells.items() if not FILL.match(master)}
    final = {name for name, (master, _) in final_cells.items() if not FILL.match(master)}
    added = sorted(final - start)
    removed = sorted(start - final)
    kept = start & final
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])

    logic = added
    buffers = []
    if args.edit:
        edit_cells, _ = read_def(args.edit)
        logic = [name for name in added if name in edit_cells]
        buffers = [name for name in added if name not in edit_cells]

    changed_pins = sorted(name for name in final_nets if name not in start_nets or
                          final_nets[name][0] != start_nets[name][0])
    rerouted = sorted(name for name in final_nets if name not in start_nets or
                      final_nets[name][1] != start_nets[name][1])
    unrouted = sorted(name for name, (pins, _, routed) in final_nets.items() if len(pins) > 1 and not routed)

    print(f"cells added {len(added)} (ECO logic {len(logic)}, buffers and delay cells {len(buffers)})")
    print(f"cells removed {len(removed)}")
    print(f"start cells resized {len(resized)}")
    print(f"start cells moved {len(moved)}")
    print(f"nets with other pins {len(changed_pins)}, of which new {sum(1 for n in changed_pins if n not in start_nets)}")
    print(f"nets rerouted {len(rerouted)}")
    print(f"nets with pins but no wires {len(unrouted)}")
    if args.lists:
        for title, names in (("start_cells_removed", removed), ("start_cells_moved", moved),
                             ("start_cells_resized", resized), ("cells_added", added), ("nets_rerouted", rerouted)):
            with open(f"{args.lists}/{title}.txt", "w") as out:
                for name in names:
                    cell = final_cells.get(name) or start_cells.get(name)
                    out.write(f"{name}\t{cell[0] if cell else ''}\n")
    if args.check and (resized or moved or unrouted):
        sys.exit(f"eco_compare: {len(resized)} resized, {len(moved)} moved, {len(unrouted)} unrouted")


if __name__ == "__main__":
    main()
