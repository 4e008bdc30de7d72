import os
import re
import sys

from pyosys import libyosys as ys

env = os.environ
lanes = int(env['LANES'])
tile_loads = int(env.get('TILE_LOADS', '0'))
case = env.get('INVARIANTS', 'none')
bmc_only = env.get('BMC', '0') == '1'
start = env.get('START', 'arbitrary')
formal = env['FORMAL_DIR']

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def sources(folder):
    return ' '.join(os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith('.v'))


run(f'read_verilog -formal {formal}/stubs.v {formal}/miter.v {sources(env["GOLD_DIR"])} {sources(env["GATE_DIR"])}')
run(f'hierarchy -check -top tsc_loop_miter -chparam LANES {lanes} -chparam TILE_LOADS {tile_loads}')
run('proc')
run('flatten')
run('opt_clean')
run('dffunmap')
run('opt_clean')
if start == 'zero':
    run('setundef -zero -init')
elif start != 'arbitrary':
    sys.exit(f'model: unknown START {start}')

m = design.top_module()
serial = [0]


def new_id(tag):
    serial[0] += 1
    return ys.IdString(f'$formal${tag}${serial[0]}')


def port(cell, name):
    return cell.getPort(ys.IdString('\\' + name))


def cells_of(kind):
    return [c for c in m.cells_.values() if c.type.str() == kind]


def wire(name):
    w = m.wire(ys.IdString('\\' + name))
    if w is None:
        sys.exit(f'model: no wire {name}')
    return ys.SigSpec(w)


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


def bit(sig):
    return m.ReduceBool(new_id('bool'), sig)


def and_(*sigs):
    out = sigs[0]
    for s in sigs[1:]:
        out = m.And(new_id('and'), out, s)
    return out


def or_(*sigs):
    out = sigs[0]
    for s in sigs[1:]:
        out = m.Or(new_id('or'), out, s)
    return out


def not_(sig):
    return m.Not(new_id('not'), sig)


def eq(a, b):
    return m.Eq(new_id('eq'), a, b)


def unique(label):
    name = '\\' + label
    while m.cell(ys.IdString(name)) is not None:
        serial[0] += 1
        name = f'\\{label}#{serial[0]}'
    return ys.IdString(name)


def check(label, sig, enable=None):
    return m.addAssert(unique(label), sig, enable if enable is not None else const(1, 1))


def assume(label, sig, enable):
    m.addAssume(unique(label), sig, enable)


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
        (key,) = bits(sig)
        return self.find(key)


def bits(sig):
    return [(b.wire.name.str(), b.offset) if b.wire is not None else ('const', str(b.data))
            for b in sig.to_sigbit_vector()]


sigmap = BitMap(m)
init = wire('init')
clk = wire('clk')

# CLOCK GATES
# A gated register loads only when the gate's ENA or SE was 1 in the cycle before the edge. The cell's latch
# is left out, which is exact for enables that do not glitch at the rising edge.
gated = {}
for icg in cells_of('\\ICGx1_ASAP7_75t_L'):
    enable = or_(port(icg, 'ENA'), port(icg, 'SE'))
    gated[sigmap.key(port(icg, 'GCLK'))] = enable
    m.remove(icg)
ram_enable = {}
converted = 0
for cell in list(m.cells_.values()):
    kind = cell.type.str()
    for pin in ('CLK', 'clk'):
        if cell.hasPort(ys.IdString('\\' + pin)):
            key = sigmap.key(port(cell, pin))
            if key not in gated:
                continue
            if kind == '$dff':
                d, q = port(cell, 'D'), port(cell, 'Q')
                m.remove(cell)
                m.addDffe(new_id('gated'), clk, gated[key], d, q)
                converted += 1
            elif kind == '\\fakeram_256x64':
                ram_enable[cell.name.str()] = gated[key]
            else:
                sys.exit(f'model: {cell.name.str()} ({kind}) on a gated clock')
print(f'model: {converted} registers behind clock gates, {len(ram_enable)} SRAM macros behind them')

# SRAM MACROS
# Each pair of twin macros is cut out and shares one free read-data input. That is sound only because both
# copies are also held to equal macro pins in every cycle.
rams = {c.name.str(): c for c in cells_of('\\fakeram_256x64')}
pairs = 0
for name, cell in sorted(rams.items()):
    if not name.startswith('\\gold.'):
        continue
    twin = rams.get('\\gate.' + name[len('\\gold.'):])
    if twin is None:
        sys.exit(f'model: no twin of SRAM {name}')
    label = name[len('\\gold.'):].replace('.', '/')
    for pin in ('ce_in', 'we_in', 'addr_in', 'wd_in'):
        check(f'ram_{pin}:{label}', eq(port(cell, pin), port(twin, pin)))
    check(f'ram_clock_enable:{label}', eq(ram_enable.get(name, const(1, 1)), ram_enable.get(twin.name.str(), const(1, 1))))
    data = m.Anyseq(new_id('ram_rdata'), 64)
    m.connect(port(cell, 'rd_out'), data)
    m.connect(port(twin, 'rd_out'), data)
    m.remove(cell)
    m.remove(twin)
    pairs += 1
print(f'model: {pairs} SRAM macro pairs cut out')

# REGISTER PAIRS
# Each register bit of the gold copy, by the name of the wire that it drives, and its twin in the mutant.
registers = {}
for cell in m.cells_.values():
    if cell.type.str() not in ('$dff', '$dffe'):
        continue
    for name, offset in bits(port(cell, 'Q')):
        if name != 'const':
            registers.setdefault(name, set()).add(offset)


def register_sig(name):
    w = m.wire(ys.IdString(name))
    sig = ys.SigSpec()
    for b in sorted(registers[name]):
        sig.append(ys.SigSpec(w, b, 1))
    return sig


phase = wire('gold.u_scheduler.count').extract(0, 8)


def phase_in(ranges):
    terms = []
    for lo, hi in ranges:
        terms.append(and_(m.Ge(new_id('ge'), phase, const(lo, 8)), m.Le(new_id('le'), phase, const(hi, 8))))
    return or_(*terms)


def matches(name, pattern):
    """Register name against a pattern in which [*] stands for any index."""
    return re.fullmatch(re.escape(pattern).replace(r'\[\*\]', r'\[\d+\]'), name) is not None


def phase_is(value):
    return eq(phase, const(value, 8))


def flag(name):
    return wire('gold.u_scheduler.' + name)


window_end = 70 + 2 * lanes
diverging = []
conditional = []
facts = []
if case != 'none' and not bmc_only:
    # Facts of the gold scheduler (the original in both cases), which equals the mutant's by the
    # register equalities below: strobes and phase, and a read in flight implies an open correlator gate.
    facts += [
        ('hold_load', eq(flag('hold_load'), phase_is(4))),
        ('step_load', eq(flag('step_load'), phase_is(13))),
        ('update_edge', eq(flag('update_edge'), phase_is(32))),
        ('sample_edge', eq(flag('sample_edge'), phase_is(65))),
        ('coef_window', eq(flag('coef_window'), phase_in([(66, window_end + 1)]))),
        ('stage_a_read', or_(not_(wire('gold.u_scheduler.stage_a_read')), flag('bank_ok'))),
        ('stage_b_valid', or_(not_(wire('gold.u_scheduler.stage_b_valid')), flag('bank_ok'),
                              and_(flag('update_ok'), phase_is(2)))),
        ('read_valid', or_(not_(flag('read_valid')), flag('bank_ok'),
                           and_(flag('update_ok'), phase_in([(2, 3)])))),
    ]
if case == 'correlator_enable':
    # The correlator input register and the LMS registers behind the correlator gate may differ; each is
    # equal wherever it is read.
    diverging = ['u_correlator.sample', 'u_lms.hold[*]', 'u_lms.step_hold', 'u_lms.previous_q', 'u_lms.delta[*]']
    update_ok = flag('update_ok')
    conditional = [
        ('u_correlator.sample', flag('read_valid')),
        ('u_lms.hold[*]', and_(update_ok, not_(phase_in([(2, 4)])))),
        ('u_lms.step_hold', and_(update_ok, not_(phase_in([(2, 13)])))),
        ('u_lms.previous_q', and_(update_ok, phase_in([(15, 40)]))),
    ]
    for j in range(lanes):
        conditional.append((f'u_lms.delta[{j}]', and_(update_ok, phase_in([(15 + lanes - j, 40)]))))
elif case == 'coef_window':
    # The window flag and the coefficient datapath differ outside the window; inside it they are equal.
    diverging = ['u_scheduler.coef_window', 'u_coef.snapshot[*]', 'u_coef.operand_a', 'u_coef.operand_b',
                 'u_coef.u_multiplier.low', 'u_coef.u_multiplier.high', 'u_coef.u_multiplier.product',
                 'u_coef.square', 'u_coef.previous_cross', 'u_coef.coef_data']
    we = window_end
    conditional = [
        ('u_scheduler.coef_window', phase_in([(66, we + 1)])),
        ('u_coef.snapshot[*]', phase_in([(66, we + 3)])),
        ('u_coef.operand_a', phase_in([(67, we + 2)])),
        ('u_coef.operand_b', phase_in([(67, we + 2)])),
        ('u_coef.u_multiplier.low', phase_in([(68, we + 3)])),
        ('u_coef.u_multiplier.high', phase_in([(68, we + 3)])),
        ('u_coef.u_multiplier.product', phase_in([(69, we + 4)])),
        ('u_coef.square', phase_in([(70, we + 5)])),
        ('u_coef.previous_cross', phase_in([(71, we + 6)])),
        ('u_coef.coef_data', phase_in([(72, we + 4)])),
    ]
elif case != 'none':
    sys.exit(f'model: unknown INVARIANTS {case}')

after_reset = not_(init)

# SHARED NEXT STATE
# Arithmetic registers of the coefficient unit (unmutated logic) whose next value is a function of other
# registers alone: where all those registers are claimed equal in both copies, the mutant's next value is
# taken from the gold copy's next-state logic, which then computes the same value. Up to the first cycle
# in which an invariant fails this changes no value, so it hides no failure; it spares the solver a proof
# that two multipliers with equal inputs agree.
shared_next = {}
if case == 'coef_window' and not bmc_only:
    we = window_end
    shared_next = {
        'u_coef.u_multiplier.low': phase_in([(67, we + 2)]),        # operand_a, operand_b
        'u_coef.u_multiplier.high': phase_in([(67, we + 2)]),       # operand_a, operand_b
        'u_coef.u_multiplier.product': phase_in([(68, we + 3)]),    # low, high
        'u_coef.coef_data': phase_in([(71, we + 3)]),               # product, square, previous_cross, snapshot
    }
if shared_next:
    driver = {}
    for cell in m.cells_.values():
        if cell.type.str() == '$dff':
            d = port(cell, 'D').to_sigbit_vector()
            for i, key in enumerate(bits(port(cell, 'Q'))):
                driver[key] = d[i]
    for cell in list(m.cells_.values()):
        if cell.type.str() != '$dff':
            continue
        keys = bits(port(cell, 'Q'))
        locals_ = {name[len('\\gate.'):] for name, _ in keys if name.startswith('\\gate.')}
        if len(locals_) != 1 or len(keys) == 0:
            continue
        (local,) = locals_
        if local not in shared_next:
            continue
        gold_d = ys.SigSpec()
        for name, offset in keys:
            gold_d.append(ys.SigSpec(driver[('\\gold.' + local, offset)], 1))
        cell.setPort(ys.IdString('\\D'), m.Mux(new_id('shared'), port(cell, 'D'), gold_d, shared_next[local]))
        print(f'model: next state of {local} shared where its inputs are equal')


# EQUAL START STATE AND MERGED REGISTERS
# Every register of the mutant reads as its twin in the gold copy in the first cycle, so both copies start
# from the same arbitrary state; this is built into the logic, so that the solvers see the same terms on
# both sides. With invariants, a mutant register that is claimed equal to its twin in every cycle is also
# read as the twin in every later cycle (speculative reduction), and its own value is asserted equal to the
# twin's. This is sound: up to the first cycle in which any such assertion fails, the reduced model and
# the plain miter have the same values everywhere, so a failure of any assertion in the plain miter shows
# as a failure in the reduced one no later. Registers that may differ keep their own values after the
# first cycle, and their invariants say where they are equal.
def is_diverging(local):
    return any(matches(local, p) for p in diverging)


merged = 0
for cell in list(m.cells_.values()):
    if cell.type.str() not in ('$dff', '$dffe'):
        continue
    q = port(cell, 'Q')
    keys = bits(q)
    if not all(name.startswith('\\gate.') for name, _ in keys):
        continue
    twin = ys.SigSpec()
    locals_ = set()
    for name, offset in keys:
        local = name[len('\\gate.'):]
        gold_name = '\\gold.' + local
        if offset not in registers.get(gold_name, ()):
            sys.exit(f'model: no twin register bit for {local}[{offset}]')
        twin.append(ys.SigSpec(m.wire(ys.IdString(gold_name)), offset, 1))
        locals_.add(local)
    raw = m.addWire(new_id('raw'), q.size())
    cell.setPort(ys.IdString('\\Q'), ys.SigSpec(raw))
    if case != 'none' and not any(is_diverging(local) for local in locals_):
        m.connect(q, twin)
        check('inv_equal:' + '/'.join(sorted(locals_)), or_(init, eq(ys.SigSpec(raw), twin)))
        merged += 1
    else:
        m.addMux(new_id('start'), ys.SigSpec(raw), twin, init, q)

# INVARIANTS
paired = 0
for name in sorted(registers):
    if not name.startswith('\\gold.'):
        continue
    local = name[len('\\gold.'):]
    twin = '\\gate.' + local
    if twin not in registers or registers[twin] != registers[name]:
        sys.exit(f'model: no twin register for {local}')
    paired += 1
    if case == 'none' or bmc_only or not is_diverging(local):
        continue
    same = eq(register_sig(name), register_sig(twin))
    for pattern, condition in conditional:
        if matches(local, pattern):
            check(f'inv_when:{local}', same, condition)
    if not any(matches(local, pattern) for pattern, _ in conditional):
        sys.exit(f'model: no condition for {local}')
for label, sig in facts:
    check(f'fact:{label}', sig, after_reset)
print(f'model: {paired} register pairs, {merged} mutant registers merged, {len(facts)} scheduler facts, invariants {case}')

run('opt_clean')
run('check -assert')
run(f'write_rtlil {env["OUT"]}')
