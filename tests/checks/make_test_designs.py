#!/usr/bin/env python3
import sys
from pathlib import Path

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
ROW = 270
SITE = 54


def esc(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    def __init__(self, name, width, height, core):
        self.name = name
        self.width = width
        self.height = height
        self.core = core
        self.components = []
        self.pins = []
        self.nets = {}
        self.blockages = []
        self.cursor = None
        self.row_start = None

    def start_cells(self, x, y, x_end):
        self.row_start = x
        self.cursor = (x, y, x_end)

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {esc(name)} {master} + {status} ( {x} {y} ) {orient} ;")

    def cell(self, name, master, width):
        x, y, x_end = self.cursor
        if x + width > x_end:
            x, y = self.row_start, y + ROW
        orient = "N" if ((y - self.core[1]) // ROW) % 2 == 0 else "FS"
        self.place(name, master, x, y, orient)
        self.cursor = (x + width, y, x_end)

    def pin(self, name, direction, layer, x, y, half_width, half_height, use="SIGNAL"):
        self.pins.append(
            f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
            f"      + PORT\n        + LAYER {layer} ( {-half_width} {-half_height} ) ( {half_width} {half_height} )\n"
            f"        + PLACED ( {x} {y} ) N ;"
        )
        self.connect(name, "PIN", name)

    def connect(self, net, inst, term):
        self.nets.setdefault(net, []).append((inst, term))

    def join(self, net, port_net):
        self.nets[port_net] += self.nets.pop(net)

    def write(self, path, routes=None):
        routes = routes or {}
        x0, y0, x1, y1 = self.core
        sites = (x1 - x0) // SITE
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.name} ;",
            "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;",
            f"ROW ROW_0 asap7sc7p5t {x0} {y0} N DO {sites} BY 1 STEP {SITE} 0 ;",
            f"ROW ROW_1 asap7sc7p5t {x0} {y1 - ROW} FS DO {sites} BY 1 STEP {SITE} 0 ;",
            f"COMPONENTS {len(self.components)} ;",
            *self.components,
            "END COMPONENTS",
            f"PINS {len(self.pins)} ;",
            *self.pins,
            "END PINS",
        ]
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            lines += [f"    - PLACEMENT RECT ( {a} {b} ) ( {c} {d} ) ;" for a, b, c, d in self.blockages]
            lines.append("END BLOCKAGES")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, terms in self.nets.items():
            text = " ".join(f"( {'PIN' if inst == 'PIN' else esc(inst)} {term} )" for inst, term in terms)
            route = f"\n      + ROUTED {routes[net]}" if net in routes else ""
            use = " + USE CLOCK" if net in ("clk", "pclk", "gated_clk") else " + USE SIGNAL"
            name = net if any(inst == "PIN" and term == net for inst, term in terms) else esc(net)
            lines.append(f"    - {name} {text}{route}{use} ;")
        lines += ["END NETS", "END DESIGN", ""]
        Path(path).write_text("\n".join(lines))


FLOP = "SDFHx1_ASAP7_75t_L"
INV = "INVx1_ASAP7_75t_L"
TAP = "TAPCELL_ASAP7_75t_L"


def flop(design, name, clock, chain_net, data_net=None):
    """A scan flop on its clock and scan enable, fed by chain_net; returns its QN net."""
    design.cell(name, FLOP, 1350)
    design.connect(clock, name, "CLK")
    design.connect("scan_en", name, "SE")
    design.connect(chain_net, name, "SI")
    if data_net:
        design.connect(data_net, name, "D")
    design.connect(f"{name}_qn", name, "QN")
    return f"{name}_qn"


def inverter(design, name, input_net, output_net):
    design.cell(name, INV, 162)
    design.connect(input_net, name, "A")
    design.connect(output_net, name, "Y")


# TILE
# Four lanes, one chain each: a register of every stage and the two coefficient registers.
def tile():
    design = Design("tsc_tile", 41040, 97200, (540, 540, 40500, 96660))
    design.start_cells(1080, 540 + 10 * ROW, 39000)
    for index in range(40):
        design.place(f"TAP_{index}", TAP, 540 + (index % 2) * 39852, 540 + index * 8 * ROW,
                     "N" if index % 2 == 0 else "FS", "FIXED")

    ports = [("clk", "INPUT")]
    ports += [(f"win_data[{i}]", "INPUT") for i in range(132)]
    ports += [(f"coef_data[{i}]", "INPUT") for i in range(83)]
    ports += [("coef_load", "INPUT"), ("coef_commit", "INPUT"), ("scan_en", "INPUT")]
    ports += [(f"scan_in[{i}]", "INPUT") for i in range(4)]
    ports += [(f"out_data[{i}]", "OUTPUT") for i in range(16)]
    ports += [(f"scan_out[{i}]", "OUTPUT") for i in range(4)]
    step = 39000 // len(ports)
    for index, (name, direction) in enumerate(ports):
        layer = "M5" if name == "clk" or index % 2 else "M3"
        design.pin(name, direction, layer, 1000 + index * step, 19, 9 if layer == "M3" else 12, 19)

    stages = ["win_q", "hb1_a", "hb2_a", "sub1_d", "sub2_d", "mul1_p", "mul2_p", "mul3_p", "sum1_s", "sum2_s",
              "sum3_s", "sum4_s", "out_q"]
    for lane in range(4):
        chain = f"scan_in[{lane}]"
        data = f"win_data[{lane}]"
        for stage in stages:
            name = f"{stage}[{lane}]$_DFF_P_"
            chain = flop(design, name, "clk", chain, data)
            data = f"{stage}_{lane}_d"
            inverter(design, f"{stage}_inv_{lane}", chain, data)
        inverter(design, f"out_drv_{lane}", chain, f"out_data[{lane}]")
        shadow = flop(design, f"coef_shadow[{lane}]$_DFFE_PP_", "clk", chain, f"coef_data[{lane}]")
        inverter(design, f"shadow_inv_{lane}", shadow, f"shadow_{lane}_d")
        active = flop(design, f"coef_active[{lane}]$_DFFE_PP_", "clk", shadow, f"shadow_{lane}_d")
        inverter(design, f"active_inv_{lane}", active, f"coef_{lane}")
        design.join(active, f"scan_out[{lane}]")
    return design


def tile_lef(path):
    pins = ["clk", "scan_en", "coef_data[0]", "win_data[0]"]
    pins += [f"scan_in[{i}]" for i in range(4)] + [f"scan_out[{i}]" for i in range(4)]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO tsc_tile", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", "  FOREIGN tsc_tile 0 0 ;", "  SIZE 41.040 BY 97.200 ;", "  SYMMETRY X Y ;"]
    for index, name in enumerate(pins):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        x = 1.0 + index * 2.0
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M3 ;",
                  f"        RECT {x:.3f} 0.000 {x + 0.018:.3f} 0.200 ;", "    END", f"  END {name}"]
    lines += ["END tsc_tile", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# TOP
# Tiles, SRAMs and channel blockages where the floorplan puts them, a few ports on each side, and chains that
# run through two tiles each and then through the top's own flops.
def top():
    design = Design("tsc_top", 410400, 205200, (0, 0, 410400, 205200))
    tile_width, tile_height, step = 41040, 97200, 42768
    gap = step - tile_width
    tiles_x, south_y, north_y = 23328, 2430, 205200 - 2430 - tile_height
    for lane in range(16):
        x = tiles_x + (lane // 2) * step
        north = lane % 2 == 0
        design.place(f"g_lane[{lane}].u_tile", "tsc_tile", x, north_y if north else south_y,
                     ORIENT["R0" if north else "MX"], "FIXED")
    for column in range(8):
        x = tiles_x + column * step + tile_width
        for y in (south_y, north_y):
            design.blockages.append((x, y, x + gap, y + tile_height))
    for index in range(3):
        design.place(f"u_capture.g_capture_ram[{index}].u_sram.u_ram", "fakeram_256x64", 0, index * 42000,
                     ORIENT["MY"], "FIXED")
    bank_x = (tiles_x + 8 * step, 410400 - 16720)
    for bank, orient in ((0, "MY"), (1, "R0")):
        for index in range(4):
            design.place(f"u_loop.u_snapshot.g_bank{bank}[{index}].u_snapshot_ram.u_ram", "fakeram_256x64",
                         bank_x[bank], 205200 - (index + 1) * 42000, ORIENT[orient], "FIXED")

    sides = {
        "south": ["adc_valid", "adc_data[0]", "clk"],
        "north": ["ddc_valid", "ddc_data[0]"],
        "west": ["rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr[0]", "pwdata[0]", "prdata[0]",
                 "pready", "pslverr", "dac_in_valid", "dac_in_data[0]", "scan_en"] + [f"scan_in[{i}]" for i in range(9)],
        "east": ["dac_out_valid", "dac_out_data[0]"] + [f"scan_out[{i}]" for i in range(9)],
    }
    outputs = ("ddc_", "prdata", "pready", "pslverr", "dac_out", "scan_out")
    for side, names in sides.items():
        for index, name in enumerate(names):
            direction = "OUTPUT" if name.startswith(outputs) else "INPUT"
            along = 150000 + index * 4000 if side in ("south", "north") else 130000 + index * 2000
            if side == "south":
                design.pin(name, direction, "M7", along, 35, 16, 35)
            elif side == "north":
                design.pin(name, direction, "M7", along, 205200 - 35, 16, 35)
            elif side == "west":
                design.pin(name, direction, "M6", 35, along, 35, 16)
            else:
                design.pin(name, direction, "M6", 410400 - 35, along, 35, 16)

    # Spine cells
    design.start_cells(30000, 100170, 360000)
    for index in range(20):
        design.place(f"TAP_{index}", TAP, 25000 + index * 17000, 99900, "N", "FIXED")
    design.cell("u_core_gate.u_icg", "ICGx1_ASAP7_75t_L", 972)
    design.connect("clk", "u_core_gate.u_icg", "CLK")
    design.connect("gated_clk", "u_core_gate.u_icg", "GCLK")
    design.connect("scan_en", "u_core_gate.u_icg", "SE")

    for lane in range(16):
        design.connect("clk", f"g_lane[{lane}].u_tile", "clk")
        design.connect("scan_en", f"g_lane[{lane}].u_tile", "scan_en")
    own = [("in_reg_data[0]$_SDFF_PP0_", "dist_a[0]$_DFF_P_"), ("dist_b[0]$_DFF_P_", "coef_bus_data[0]$_SDFF_PP0_")]
    own += [(f"pass_mid_data[{j}]$_DFF_P_", f"pass_exit_data[{j}]$_DFF_P_") for j in range(2, 8)]
    chain_ends = []
    for chain in range(8):
        net = f"scan_in[{chain}]"
        for lane in (2 * chain, 2 * chain + 1):
            tile_name = f"g_lane[{lane}].u_tile"
            for index in range(4):
                design.connect(net, tile_name, f"scan_in[{index}]")
                net = f"{tile_name}_scan_{index}"
                design.connect(net, tile_name, f"scan_out[{index}]")
        clock = "clk" if chain < 2 else "gated_clk"
        for name in own[chain]:
            data = "adc_data[0]" if name.startswith("in_reg") else None
            net = flop(design, name, clock, net, data)
        chain_ends.append(net)

    # Fanout: dist_b drives eleven windows and the coefficient bus all sixteen tiles, each through its inverter.
    inverter(design, "dist_b_inv", "dist_b[0]$_DFF_P__qn", "dist_b_0")
    for lane in range(11):
        design.connect("dist_b_0", f"g_lane[{lane}].u_tile", "win_data[0]")
    inverter(design, "coef_bus_inv", "coef_bus_data[0]$_SDFF_PP0__qn", "coef_bus_0")
    for lane in range(16):
        design.connect("coef_bus_0", f"g_lane[{lane}].u_tile", "coef_data[0]")
    for chain, net in enumerate(chain_ends):
        design.join(net, f"scan_out[{chain}]")

    net = "scan_in[8]"
    for name in ("u_apb.scratch[0]$_DFFE_PP_", "u_apb.scratch[1]$_DFFE_PP_", "u_apb.prdata[0]$_DFFE_PP_"):
        net = flop(design, name, "pclk", net)
    design.join(net, "scan_out[8]")
    return design


# PASS-THROUGH
# Two data bits and the valid through entry, middle and exit registers. The valid registers clear through an AND
# and two NORs on the core reset, as synthesis builds them.
def pass_top():
    design = Design("tsc_top", 410400, 205200, (0, 0, 410400, 205200))
    design.start_cells(30000, 100170, 360000)
    ports = [("clk", "INPUT", "south"), ("scan_en", "INPUT", "west")]
    ports += [(f"dac_in_data[{bit}]", "INPUT", "west") for bit in range(2)] + [("dac_in_valid", "INPUT", "west")]
    ports += [(f"dac_out_data[{bit}]", "OUTPUT", "east") for bit in range(2)] + [("dac_out_valid", "OUTPUT", "east")]
    for index, (name, direction, side) in enumerate(ports):
        if side == "south":
            design.pin(name, direction, "M7", 200000, 35, 16, 35)
        elif side == "west":
            design.pin(name, direction, "M6", 35, 130000 + index * 2000, 35, 16)
        else:
            design.pin(name, direction, "M6", 410400 - 35, 130000 + index * 2000, 35, 16)

    reset = flop(design, "u_rst_sync.sync2$_DFF_P_", "clk", "scan_en")
    design.cell("reset_buf", "BUFx2_ASAP7_75t_L", 324)
    design.connect(reset, "reset_buf", "A")
    design.connect("reset_low", "reset_buf", "Y")
    inverter(design, "reset_inv", reset, "reset_high")

    stages = ["pass_entry", "pass_mid", "pass_exit"]
    for bit in range(2):
        net = f"dac_in_data[{bit}]"
        for stage in stages:
            name = f"{stage}_data[{bit}]$_DFF_P_"
            net = flop(design, name, "clk", "scan_en", net)
            inverter(design, f"{stage}_inv_{bit}", net, f"{stage}_{bit}_d")
            net = f"{stage}_{bit}_d"
        design.cell(f"out_buf_{bit}", "BUFx2_ASAP7_75t_L", 324)
        design.connect(net, f"out_buf_{bit}", "A")
        design.connect(f"dac_out_data[{bit}]", f"out_buf_{bit}", "Y")

    design.cell("entry_valid_gate", "AND2x2_ASAP7_75t_L", 486)
    design.connect("dac_in_valid", "entry_valid_gate", "A")
    design.connect("reset_low", "entry_valid_gate", "B")
    design.connect("entry_valid_d", "entry_valid_gate", "Y")
    net = flop(design, "pass_entry_valid$_SDFF_PP0_", "clk", "scan_en", "entry_valid_d")
    for stage in ("mid", "exit"):
        design.cell(f"{stage}_valid_gate", "NOR2x1_ASAP7_75t_L", 324)
        design.connect(net, f"{stage}_valid_gate", "A")
        design.connect("reset_high", f"{stage}_valid_gate", "B")
        design.connect(f"{stage}_valid_d", f"{stage}_valid_gate", "Y")
        net = flop(design, f"pass_{stage}_valid$_SDFF_PP0_", "clk", "scan_en", f"{stage}_valid_d")
    inverter(design, "out_valid_inv", net, "dac_out_valid")
    return design


# HOLD CELLS
# One hold cell or two in front of every kind of pin that hold repair pads, on a short chain from the scan input
# through a tile and five flops on two clock leaves. The register u_loop.u_lms.hold[0][0] is named like a hold
# cell and is not one.
def hold_top():
    design = Design("tsc_top", 410400, 205200, (0, 0, 410400, 205200))
    design.start_cells(30000, 100170, 360000)
    ports = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"), ("adc_data[0]", "INPUT"),
             ("dac_in_data[0]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("ddc_data[0]", "OUTPUT")]
    for index, (name, direction) in enumerate(ports):
        design.pin(name, direction, "M6", 35 if direction == "INPUT" else 410400 - 35, 130000 + index * 2000, 35, 16)
    design.place("g_lane[0].u_tile", "tsc_tile", 23328, 2430, "N", "FIXED")
    design.place("u_capture.g_capture_ram[0].u_sram.u_ram", "fakeram_256x64", 0, 120000, "FN", "FIXED")

    def buffer(name, master, width, input_net, output_net):
        design.cell(name, master, width)
        design.connect(input_net, name, "A")
        design.connect(output_net, name, "Y")

    for leaf in range(2):
        buffer(f"clkbuf_leaf_{leaf}_clk", "BUFx4_ASAP7_75t_L", 378, "clk", f"clk_leaf_{leaf}")
    design.connect("clk_leaf_0", "g_lane[0].u_tile", "clk")
    design.connect("clk_leaf_1", "u_capture.g_capture_ram[0].u_sram.u_ram", "clk")
    design.connect("scan_en", "g_lane[0].u_tile", "scan_en")

    # Chain
    inverter(design, "_0001_", "scan_in[0]", "dist_a_si")
    chain = flop(design, "dist_a[0]$_DFF_P_", "clk_leaf_0", "dist_a_si")
    design.connect(chain, "g_lane[0].u_tile", "scan_in[0]")
    design.connect("tile_scan_0", "g_lane[0].u_tile", "scan_out[0]")
    buffer("rebuffer1", "BUFx2_ASAP7_75t_L", 270, "tile_scan_0", "in_reg_si")
    buffer("hold0", "HB2xp67_ASAP7_75t_L", 270, "adc_data[0]", "in_reg_d")
    in_reg = flop(design, "in_reg_data[0]$_SDFF_PP0_", "clk_leaf_0", "in_reg_si", "in_reg_d")
    buffer("hold1", "HB1xp67_ASAP7_75t_L", 216, in_reg, "pass_entry_si_1")
    buffer("hold2", "HB1xp67_ASAP7_75t_L", 216, "pass_entry_si_1", "pass_entry_si")
    buffer("hold3", "HB1xp67_ASAP7_75t_L", 216, "dac_in_data[0]", "pass_entry_d")
    entry = flop(design, "pass_entry_data[0]$_DFF_P_", "clk_leaf_0", "pass_entry_si", "pass_entry_d")
    buffer("eco1_hold4", "HB1xp67_ASAP7_75t_L", 216, entry, "lms_si_1")
    buffer("rebuffer5", "BUFx2_ASAP7_75t_L", 270, "lms_si_1", "lms_si")
    lms = flop(design, "u_loop.u_lms.hold[0][0]$_DFF_P_", "clk_leaf_1", "lms_si")
    out = flop(design, "out_reg_data[0]$_DFF_P_", "clk_leaf_1", lms)
    buffer("hold6", "BUFx2_ASAP7_75t_L", 270, out, "ddc_data[0]")
    design.join(out, "scan_out[0]")

    # Other pads
    # hold7 feeds an inverter and hold10, and goes with hold10 to the SRAM pin behind it.
    buffer("hold7", "HB1xp67_ASAP7_75t_L", 216, lms, "sram_addr_1")
    inverter(design, "_0002_", "sram_addr_1", "spare_0")
    buffer("hold10", "HB1xp67_ASAP7_75t_L", 216, "sram_addr_1", "sram_addr")
    design.connect("sram_addr", "u_capture.g_capture_ram[0].u_sram.u_ram", "addr_in[0]")
    buffer("hold8", "HB2xp67_ASAP7_75t_L", 270, in_reg, "tile_window")
    design.connect("tile_window", "g_lane[0].u_tile", "win_data[0]")
    buffer("hold9", "HB1xp67_ASAP7_75t_L", 216, entry, "spare_in")
    inverter(design, "_0003_", "spare_in", "spare_1")
    return design


# FLAT TIMING
# A tile module of two registers, sixteen copies at the top between a launch and a capture register each, and
# a star of one resistor a pin for every net.
OUTPUT_PINS = {"Y", "Q", "QN", "q"}  # q: the tile's output


class Netlist:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []

    def add(self, name, master, pins):
        self.cells.append((name, master, pins))

    def verilog(self, module=None):
        def vname(name):
            return f"\\{name} " if any(c in name for c in "[].") else name
        lines = [f"module {module or self.name} ({', '.join(name for name, _ in self.ports)});"]
        lines += [f"  {'input' if direction == 'I' else 'output'} {name};" for name, direction in self.ports]
        nets = sorted({net for _, _, pins in self.cells for net in pins.values()} - {name for name, _ in self.ports})
        lines += [f"  wire {vname(net)};" for net in nets]
        for name, master, pins in self.cells:
            connections = ", ".join(f".{pin}({vname(net)})" for pin, net in pins.items())
            lines.append(f"  {master} {vname(name)} ({connections});")
        lines += ["endmodule", ""]
        return "\n".join(lines)

    def spef(self, skip=()):
        def sname(name):
            return name.replace("[", "\\[").replace("]", "\\]").replace(".", "\\.")
        nets = {}
        for name, port_direction in self.ports:
            nets.setdefault(name, []).append(("*P", name, port_direction))
        for name, master, pins in self.cells:
            for pin, net in pins.items():
                direction = "O" if pin in OUTPUT_PINS else "I"
                nets.setdefault(net, []).append(("*I", f"{sname(name)}:{pin}", direction))
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "test"',
                 '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
                 "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{name} {direction}" for name, direction in self.ports]
        for net, terms in nets.items():
            if net in skip:
                continue
            node = f"{sname(net)}:0"
            lines += ["", f"*D_NET {sname(net)} 0.002", "*CONN"]
            lines += [f"{kind} {name} {direction}" for kind, name, direction in terms]
            lines += ["*CAP", f"1 {node} 0.002", "*RES"]
            lines += [f"{index} {name if kind == '*I' else sname(name)} {node} 20" for index, (kind, name, _) in enumerate(terms, 1)]
            lines.append("*END")
        lines.append("")
        return "\n".join(lines)


def flat_tile():
    netlist = Netlist("tsc_tile", [("clk", "I"), ("d", "I"), ("q", "O")])
    netlist.add("clk_buf", "BUFx4_ASAP7_75t_L", {"A": "clk", "Y": "clk_local"})
    netlist.add("in_buf", "BUFx2_ASAP7_75t_L", {"A": "d", "Y": "d_buffered"})
    netlist.add("first", "DFFHQNx1_ASAP7_75t_L", {"CLK": "clk_local", "D": "d_buffered", "QN": "first_qn"})
    netlist.add("middle_inv", "INVx1_ASAP7_75t_L", {"A": "first_qn", "Y": "second_d"})
    netlist.add("second", "DFFHQNx1_ASAP7_75t_L", {"CLK": "clk_local", "D": "second_d", "QN": "q"})
    return netlist


def flat_top():
    ports = [("clk", "I"), ("din", "I")] + [(f"dout_{lane}", "O") for lane in range(16)]
    netlist = Netlist("tsc_top", ports)
    netlist.add("clk_root", "BUFx4_ASAP7_75t_L", {"A": "clk", "Y": "clk_tree"})
    netlist.add("launch", "DFFHQNx1_ASAP7_75t_L", {"CLK": "clk_tree", "D": "din", "QN": "launch_qn"})
    netlist.add("spread", "BUFx4_ASAP7_75t_L", {"A": "launch_qn", "Y": "tile_in"})
    for lane in range(16):
        tile = f"g_lane[{lane}].u_tile"
        netlist.add(tile, "tsc_tile", {"clk": "clk_tree", "d": "tile_in", "q": f"tile_out_{lane}"})
        netlist.add(f"capture_{lane}", "DFFHQNx1_ASAP7_75t_L",
                    {"CLK": "clk_tree", "D": f"tile_out_{lane}", "QN": f"dout_{lane}"})
    return netlist


FLAT_SDC = """create_clock -name core_clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay 100 -clock core_clk [get_ports din]
set_output_delay 100 -clock core_clk [get_ports dout_*]
"""


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    folder.mkdir(parents=True, exist_ok=True)
    small_tile = tile()
    small_tile.write(folder / "tile.def")
    small_tile.write(folder / "tile_routed.def", {"clk": "M3 ( 20508 0 ) ( 20508 20000 )"})
    tile_lef(folder / "tsc_tile.lef")
    top().write(folder / "top.def")
    pass_top().write(folder / "pass.def")
    hold_top().write(folder / "hold.def")
    tile_netlist, top_netlist = flat_tile(), flat_top()
    (folder / "flat_tile.v").write_text(tile_netlist.verilog())
    (folder / "flat_tile.spef").write_text(tile_netlist.spef())
    (folder / "flat_tile_partial.spef").write_text(tile_netlist.spef(skip=("second_d",)))
    (folder / "flat_tile_renamed.v").write_text(tile_netlist.verilog("tsc_tile_old"))
    (folder / "flat_top.v").write_text(top_netlist.verilog())
    (folder / "flat_top.spef").write_text(top_netlist.spef())
    (folder / "flat.sdc").write_text(FLAT_SDC)


if __name__ == "__main__":
    main()
