import re
import sys
from collections import defaultdict

top_def, tile_def = sys.argv[1], sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else "scan-table"
order_file = sys.argv[4] if len(sys.argv) > 4 else None

# Cells that a scan path may pass through between two flops: buffers, inverters and hold delay cells.
through_cells = re.compile(r"^(BUF|INV|HB)")
connection = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    """Masters, x positions in um and net connections of a DEF."""
    masters = {}
    x_of = {}
    nets = {}
    net_of = {}
    scale = 1000.0
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement).replace("\\", "")
        statement = []
        if section == "COMPONENTS":
            fields = text.split()
            masters[fields[1]] = fields[2]
            placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if placed:
                x_of[fields[1]] = int(placed.group(1)) / scale
        else:
            name = text.split()[1]
            head = text.split(" + ")[0]
            pins = connection.findall(head)
            nets[name] = pins
            for pin in pins:
                net_of[pin] = name
    return masters, x_of, nets, net_of


def trace(design, start, through_tiles=False):
    """Flops and tile chains in order from a scan input port to the scan output port that ends the chain."""
    masters, _, nets, net_of = design
    net = net_of.get(("PIN", start))
    if net is None:
        sys.exit(f"{start} is not connected")
    order = []
    while True:
        found = []
        frontier = [net]
        for _ in range(8):
            following = []
            for name in frontier:
                for inst, pin in nets[name]:
                    master = masters.get(inst, "")
                    if inst == "PIN" and pin.startswith("scan_out["):
                        found.append(("out", pin))
                    elif master.startswith("SDFH") and pin == "SI":
                        found.append(("flop", inst))
                    elif through_tiles and master == "tsc_tile" and pin.startswith("scan_in["):
                        found.append(("tile", (inst, pin)))
                    elif through_cells.match(master) and pin == "A":
                        following.append(net_of[(inst, "Y")])
            if found or not following:
                break
            frontier = following
        if len(found) != 1:
            sys.exit(f"scan path from {start} is ambiguous or broken after {len(order)} steps: {found}")
        kind, item = found[0]
        if kind == "out":
            return order, item
        order.append((kind, item))
        if kind == "flop":
            net = net_of[(item, "QN")]
        else:
            inst, pin = item
            net = net_of[(inst, pin.replace("scan_in", "scan_out"))]


def leaf_of(design, flop):
    """The instance that drives a flop's clock net."""
    _, _, nets, net_of = design
    net = net_of.get((flop, "CLK"))
    drivers = [inst for inst, pin in nets.get(net, []) if pin in ("Y", "GCLK")]
    if len(drivers) != 1:
        sys.exit(f"{flop} has no single clock driver")
    return drivers[0]


def port_index(pin):
    return int(re.search(r"\[(\d+)\]", pin).group(1))


def lane_of(inst):
    return int(re.search(r"g_lane\[(\d+)\]", inst).group(1))


def cell(text, first=False):
    return f"   {'*' if first else ' '} - {text}"


# TILE CHAINS

tile = read_def(tile_def)
tile_ports = sorted({pin for inst, pin in tile[3] if inst == "PIN" and pin.startswith("scan_in[")}, key=port_index)
tile_lengths = {}
tile_rows = []
for port in tile_ports:
    order, end = trace(tile, port)
    chain = port_index(port)
    if port_index(end) != chain:
        sys.exit(f"tile chain {chain} ends on {end}")
    tile_lengths[chain] = len(order)
    xs = [tile[1][inst] for _, inst in order]
    tile_rows.append([f"{chain}", f"``{port}``", f"``{end}``", f"{len(order)}", f"{min(xs):.1f} to {max(xs):.1f}"])

# TOP CHAINS

top = read_def(top_def)
top_ports = sorted({pin for inst, pin in top[3] if inst == "PIN" and pin.startswith("scan_in[")}, key=port_index)
top_rows = []
top_orders = []
for port in top_ports:
    order, end = trace(top, port, through_tiles=True)
    chain = port_index(port)
    if port_index(end) != chain:
        sys.exit(f"top chain {chain} ends on {end}")
    tiles = []
    for kind, item in order:
        if kind == "tile":
            lane = lane_of(item[0])
            if not tiles or tiles[-1][0] != lane:
                tiles.append((lane, []))
            tiles[-1][1].append(port_index(item[1]))
    flops = [item for kind, item in order if kind == "flop"]
    tile_flops = sum(tile_lengths[index] for _, indices in tiles for index in indices)
    first_flop = next((i for i, (kind, _) in enumerate(order) if kind == "flop"), len(order))
    if any(kind == "tile" for kind, _ in order[first_flop:]):
        sys.exit(f"top chain {chain} returns to a tile after its own flops")
    path = ", ".join(f"tile {lane} (chains {indices[0]} to {indices[-1]})" if len(indices) > 1
                     else f"tile {lane} (chain {indices[0]})" for lane, indices in tiles)
    xs = [top[1][inst] for inst in flops]
    leaves = [leaf_of(top, inst) for inst in flops]
    groups = sum(1 for i, leaf in enumerate(leaves) if i == 0 or leaf != leaves[i - 1])
    top_rows.append([f"{chain}", f"``{port}``", f"``{end}``", path or "none", f"{len(flops)}",
                     f"{groups} of {len(set(leaves))}", f"{min(xs):.1f} to {max(xs):.1f}" if xs else "--",
                     f"{tile_flops + len(flops)}"])
    top_orders.append((chain, port, end, tiles, list(zip(flops, leaves))))

# TABLES

out = [f".. Generated by flow/common/scan_table.py (make {target}) from the routed top and tile. Do not edit.",
       "",
       ".. list-table:: Scan chains of ``tsc_top``",
       "   :header-rows: 1",
       "",
       cell("Chain", True), cell("In"), cell("Out"), cell("Tiles, in order from the input"),
       cell("Top flops, after the tiles"), cell("Leaf groups, of leaves"), cell("Top flops at x (um)"),
       cell("Length (flops)")]
for row in top_rows:
    out += [cell(row[0], True)] + [cell(text) for text in row[1:]]
out += ["",
        ".. list-table:: Scan chains of ``tsc_tile``",
        "   :header-rows: 1",
        "",
        cell("Chain", True), cell("In"), cell("Out"), cell("Length (flops)"), cell("Flops at x (um)")]
for row in tile_rows:
    out += [cell(row[0], True)] + [cell(text) for text in row[1:]]
print("\n".join(out))

# SCAN ORDER
# Every chain in shift order from its input, tile chains by name and the top's flops with their clock leaves.
if order_file:
    with open(order_file, "w") as file:
        file.write("# Generated by flow/common/scan_table.py from the routed top. Shift order from each scan input;\n")
        file.write("# each flop passes QN to the next SI, so the data inverts at every top flop.\n")
        for chain, port, end, tiles, flops in top_orders:
            file.write(f"chain {chain} {port}\n")
            for lane, indices in tiles:
                for index in indices:
                    file.write(f"  tile g_lane[{lane}].u_tile chain {index}\n")
            for flop, leaf in flops:
                file.write(f"  flop {flop} leaf {leaf}\n")
            file.write(f"end {end}\n")
