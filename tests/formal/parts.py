import os
import sys

from pyosys import libyosys as ys

env = os.environ
part = env['PART']
lanes = int(env['LANES'])
bmc_only = env.get('BMC', '0') == '1'
coef_free = int(env.get('COEF_FREE', '0'))
formal = env['FORMAL_DIR']
top_dir = env['TOP_DIR']
kit_cells = '\\ICGx1_ASAP7_75t_L', '\\fakeram_256x64'


def run(command, design):
    ys.run_pass(command, design)


def rtl(*patterns):
    names = []
    for pattern in patterns:
        folder, prefix = os.path.split(pattern)
        matched = sorted(n for n in os.listdir(folder) if n.startswith(prefix) and n.endswith('.v'))
        if not matched:
            sys.exit(f'model: no source {pattern}*.v')
        names += [os.path.join(folder, n) for n in matched]
    return ' '.join(names)


tile_sources = rtl('rtl/tile/tsc_tile')
loop_sources = rtl('rtl/top/tsc_loop', 'rtl/common/tsc_clock_gate', 'rtl/common/tsc_sram_256x64')
top_sources = rtl(f'{top_dir}/tsc_top', 'rtl/top/tsc_apb', 'rtl/top/tsc_capture', 'rtl/top/tsc_core_regs',
                  'rtl/common/tsc_reset_sync', 'rtl/common/tsc_sync', 'rtl/common/tsc_clock_gate',
                  'rtl/common/tsc_sram_256x64')

# REGISTERED OUTPUTS
# The top's proof replaces the loop and the tiles by free outputs, which is only composable if no output of
# theirs has a combinational path from one of their inputs. The SRAM macros read synchronously.
if part == 'top':
    for name in ('tsc_loop', 'tsc_tile'):
        check_design = ys.Design()
        if name == 'tsc_loop':
            run(f'read_verilog -formal {formal}/stubs.v {loop_sources}', check_design)
            run(f'hierarchy -check -top tsc_loop -chparam LANES {lanes}', check_design)
        else:
            run(f'read_slang --top tsc_tile {tile_sources}', check_design)
        for command in ('proc', 'flatten', 'opt_clean', 'dffunmap', 'opt_clean'):
            run(command, check_design)
        stops = ','.join(['$dff'] + [cell[1:] for cell in kit_cells])
        run(f'select -assert-none o:* %ci*:-{stops} i:* %i', check_design)
        print(f'model: no combinational path from an input to an output of {name}')

design = ys.Design()
if part == 'tile':
    # The tile's constant functions need the SystemVerilog frontend, which also flattens the miter.
    run(f'read_slang --top tsc_tile_miter -G COEF_FREE={coef_free} {formal}/parts.v {tile_sources}', design)
elif part == 'top':
    run(f'read_verilog -formal {formal}/stubs.v {formal}/cut.v {formal}/parts.v {top_sources}', design)
    run(f'hierarchy -check -top tsc_top_miter -chparam LANES {lanes}', design)
else:
    sys.exit(f'model: unknown PART {part}')
for command in ('proc', 'flatten', 'chformal -lower', 'opt_clean'):
    run(command, design)

m = design.top_module()
serial = [0]


def new_id(tag):
    serial[0] += 1
    return ys.IdString(f'$formal${tag}${serial[0]}')


def unique(label):
    name = '\\' + label
    while m.cell(ys.IdString(name)) is not None:
        serial[0] += 1
        name = f'\\{label}#{serial[0]}'
    return ys.IdString(name)


def port(cell, name):
    return cell.getPort(ys.IdString('\\' + name))


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


def eq(a, b):
    return m.Eq(new_id('eq'), a, b)


def check(label, sig, enable=None):
    m.addAssert(unique(label), sig, enable if enable is not None else const(1, 1))


def bits(sig):
    return [(b.wire.name.str(), b.offset) if b.wire is not None else ('const', str(b.data))
            for b in sig.to_sigbit_vector()]


class BitMap:
    """Union of the bits that the module's connections join, for comparing clock nets."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(bits(left), bits(right)):
                self.parent[self.find(a)] = self.find(b)

    def find(self, key):
        while key in self.parent:
            key = self.parent[key]
        return key

    def key(self, sig):
        return tuple(self.find(key) for key in bits(sig))


def pairs_of(kind_suffix):
    """Cells of a blackbox type, as (label, gold cell, gate cell)."""
    cells = {c.name.str(): c for c in m.cells_.values() if c.type.str().endswith(kind_suffix)}
    found = []
    for name, cell in sorted(cells.items()):
        if not name.startswith('\\gold.'):
            continue
        twin = cells.get('\\gate.' + name[len('\\gold.'):])
        if twin is None:
            sys.exit(f'model: no twin of {name}')
        found.append((name[len('\\gold.'):].replace('.', '/'), cell, twin))
    if 2 * len(found) != len(cells):
        sys.exit(f'model: unpaired cells of type {kind_suffix}')
    return found


def direction(cell):
    module = design.module(cell.type)
    if module is None:
        sys.exit(f'model: no pin list for {cell.type.str()}')
    inputs, outputs = [], []
    for wire_name in module.ports:
        w = module.wire(wire_name)
        (outputs if w.port_output else inputs).append(wire_name.str()[1:])
    return inputs, outputs


sigmap = BitMap(m)
clk = ys.SigSpec(m.wire(ys.IdString('\\clk')))

# CLOCK GATES
# As in the loop's model, a register behind a clock gate loads only when the gate's ENA or SE was 1 in the
# cycle before the edge, and the cell's latch is left out.
gated = {}
for icg in [c for c in m.cells_.values() if c.type.str() == kit_cells[0]]:
    gated[sigmap.key(port(icg, 'GCLK'))] = m.Or(new_id('or'), port(icg, 'ENA'), port(icg, 'SE'))
    m.remove(icg)
ram_enable = {}
for cell in list(m.cells_.values()):
    for pin in ('CLK', 'clk'):
        if not cell.hasPort(ys.IdString('\\' + pin)):
            continue
        key = sigmap.key(port(cell, pin))
        if key not in gated:
            continue
        if cell.type.str() == '$dff':
            d, q = port(cell, 'D'), port(cell, 'Q')
            m.remove(cell)
            m.addDffe(new_id('gated'), clk, gated[key], d, q)
        elif cell.type.str() == kit_cells[1]:
            ram_enable[cell.name.str()] = gated[key]
        else:
            sys.exit(f'model: {cell.name.str()} ({cell.type.str()}) on a gated clock')

# SRAM MACROS
# Twin macros share one free read-data input, which is sound because their pins are asserted equal.
cut = {'SRAM': 0, 'loop': 0, 'tile': 0}
for label, cell, twin in pairs_of('fakeram_256x64'):
    for pin in ('ce_in', 'we_in', 'addr_in', 'wd_in'):
        check(f'ram_{pin}:{label}', eq(port(cell, pin), port(twin, pin)))
    check(f'ram_clock_enable:{label}',
          eq(ram_enable.get(cell.name.str(), const(1, 1)), ram_enable.get(twin.name.str(), const(1, 1))))
    data = m.Anyseq(new_id('ram_rdata'), 64)
    m.connect(port(cell, 'rd_out'), data)
    m.connect(port(twin, 'rd_out'), data)
    m.remove(cell)
    m.remove(twin)
    cut['SRAM'] += 1

# LOOP AND TILES
# Both copies of a cut-out block see the same free outputs, except the loop's coef_data, which the second
# copy may replace by a free value of its own in every cycle except those out of reset with a coef_load bit
# high. Every input of the pair is asserted equal, except the tile's coef_data, which is asserted equal
# while the tile's coef_load is high.
if part == 'top':
    for kind in ('tsc_loop', 'tsc_tile'):
        for label, cell, twin in pairs_of(kind):
            inputs, outputs = direction(cell)
            for pin in inputs:
                if kind == 'tsc_tile' and pin == 'coef_data':
                    check(f'tile_coef_data:{label}', eq(port(cell, pin), port(twin, pin)), port(cell, 'coef_load'))
                else:
                    check(f'{kind[4:]}_{pin}:{label}', eq(port(cell, pin), port(twin, pin)))
            shared = {}
            for pin in outputs:
                shared[pin] = m.Anyseq(new_id(pin), port(cell, pin).size())
                m.connect(port(cell, pin), shared[pin])
                if kind == 'tsc_loop' and pin == 'coef_data':
                    continue
                m.connect(port(twin, pin), shared[pin])
            if kind == 'tsc_loop':
                loaded = m.And(new_id('and'), m.Not(new_id('not'), port(cell, 'rst')),
                               m.ReduceBool(new_id('bool'), shared['coef_load']))
                if coef_free:
                    loaded = const(0, 1)
                other = m.Anyseq(new_id('coef_data_other'), 83)
                m.connect(port(twin, 'coef_data'), m.Mux(new_id('mux'), other, shared['coef_data'], loaded))
            m.remove(cell)
            m.remove(twin)
            cut[kind[4:]] += 1
left = sorted({c.type.str() for c in m.cells_.values() if not c.type.str().startswith('$')})
if left:
    sys.exit(f'model: cells left in the model: {" ".join(left)}')
print('model: pairs cut out: ' + ', '.join(f'{count} {kind}' for kind, count in cut.items()))

run('dffunmap', design)
m = design.top_module()
sigmap = BitMap(m)

# REGISTER PAIRS
flops = {}
for cell in m.cells_.values():
    if cell.type.str() != '$dff':
        if cell.type.str().startswith('$') and 'ff' in cell.type.str():
            sys.exit(f'model: register {cell.name.str()} of type {cell.type.str()} not handled')
        continue
    d = port(cell, 'D').to_sigbit_vector()
    for i, key in enumerate(bits(port(cell, 'Q'))):
        flops[key] = (cell, d[i])

# The coefficient bus of the top may differ between the copies, and its tile assertions say where not.
diverging = ('coef_bus_data',) if part == 'top' else ()

# EQUAL START STATE AND MERGED REGISTERS
# Both copies start from the same arbitrary state: until its clock's first edge, a register of the second
# copy reads as its twin in the first, which also lets the solvers share their terms. For the proof, every
# register of the second copy that must stay equal is removed and read as its twin in every cycle, and the
# twins' next states are asserted equal in every cycle. Up to the first cycle in which such an assertion
# fails, the reduced model and the plain miter have the same values everywhere, so the reduction hides no
# failure. The bounded search keeps both copies whole.
start_flag = {}
for cell in m.cells_.values():
    if cell.type.str() == '$dff' and bits(port(cell, 'Q'))[0][0].startswith('\\init'):
        start_flag[sigmap.key(port(cell, 'CLK'))] = port(cell, 'Q')
merged = kept = 0
for cell in list(m.cells_.values()):
    if cell.type.str() != '$dff':
        continue
    keys = bits(port(cell, 'Q'))
    if not all(name.startswith('\\gate.') for name, _ in keys):
        continue
    twin_q, twin_d = ys.SigSpec(), ys.SigSpec()
    twin_clock = None
    locals_ = set()
    for name, offset in keys:
        local = name[len('\\gate.'):]
        twin = flops.get(('\\gold.' + local, offset))
        if twin is None:
            sys.exit(f'model: no twin register bit for {local}[{offset}]')
        twin_q.append(ys.SigSpec(m.wire(ys.IdString('\\gold.' + local)), offset, 1))
        twin_d.append(ys.SigSpec(twin[1], 1))
        twin_clock = twin_clock or sigmap.key(port(twin[0], 'CLK'))
        if sigmap.key(port(twin[0], 'CLK')) != twin_clock:
            sys.exit(f'model: twin bits of {local} on two clocks')
        locals_.add(local)
    label = '/'.join(sorted(locals_))
    clock = sigmap.key(port(cell, 'CLK'))
    if clock != twin_clock:
        sys.exit(f'model: {label} and its twin on different clocks')
    q = port(cell, 'Q')
    if bmc_only or locals_ & set(diverging):
        if clock not in start_flag:
            sys.exit(f'model: no start flag for the clock of {label}: {clock} not in {list(start_flag)}')
        raw = m.addWire(new_id('raw'), q.size())
        cell.setPort(ys.IdString('\\Q'), ys.SigSpec(raw))
        m.addMux(new_id('start'), ys.SigSpec(raw), twin_q, start_flag[clock], q)
        kept += 1
        continue
    check(f'next_equal:{label}', eq(port(cell, 'D'), twin_d))
    m.remove(cell)
    m.connect(q, twin_q)
    merged += 1
print(f'model: {merged} registers of the second copy merged, {kept} kept')

run('opt_clean', design)
run('check -assert', design)
run(f'write_rtlil {env["OUT"]}', design)
