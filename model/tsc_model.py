import argparse
import math
import random
import sys

import numpy as np

# CONSTANTS

HALF_BAND = (2528, -636, 208, -47)   # h1..h4, scale 2^-12
D1_COEFS = (6016, -1064, 72)         # a1..a3, scale 2^-12
D2_COEFS = (-16, 8640, -2079)        # b1..b3, scale 2^-12

WIDTHS = {'U': 25, 'E': 26, 'D1': 38, 'D2': 39,
          'c1': 16, 'c2': 34, 'c3': 33,
          'P1': 53, 'P2': 72, 'P3': 57, 'S': 73}

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
SKEW_MIN = -32768
SKEW_MAX = 32767
PERIOD = 256
SAMPLE_OFFSET = 64
LATENCY = 16
PASS_DELAY = 2
STEP_RESET = 12
CLIP_LEVEL = 32752


def sat16(value):
    return max(-32768, min(32767, value))


def round_half_even(value, shift):
    quotient = value >> shift
    rest = value - (quotient << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and quotient & 1):
        quotient += 1
    return quotient


def signed_bits(low, high):
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


# TILE DATAPATH
# A window is the list x(m-5) .. x(m+5). The stage functions only add and
# multiply, so they also accept float windows (used by the accuracy report).

def midpoint(window, offset):
    """U(m + offset + 1/2) at scale 2^-12, offset from -2 to 1."""
    centre = 5 + offset
    return sum(h * (window[centre + j] + window[centre + 1 - j])
               for j, h in enumerate(HALF_BAND, 1))


def subfilters(window):
    """Return (x(m), E, D1, D2) for one window."""
    u_m3 = midpoint(window, -2)
    u_m1 = midpoint(window, -1)
    u_p1 = midpoint(window, 0)
    u_p3 = midpoint(window, 1)
    x_m1 = window[4] * 4096
    x_0 = window[5] * 4096
    x_p1 = window[6] * 4096
    a1, a2, a3 = D1_COEFS
    b1, b2, b3 = D2_COEFS

    e = u_p1 - u_m1
    d1 = a1 * e + a2 * (x_p1 - x_m1) + a3 * (u_p3 - u_m3)
    d2 = (b1 * (u_p1 + u_m1 - 2 * x_0)
          + b2 * (x_p1 + x_m1 - 2 * x_0)
          + b3 * (u_p3 + u_m3 - 2 * x_0))
    return window[5], e, d1, d2


def products(window, c1, c2, c3):
    """Return (P1, P2, P3) at scales 2^-40, 2^-57 and 2^-44."""
    _, e, d1, d2 = subfilters(window)
    return c1 * d1, c2 * d2, c3 * e


def output_sum(window, c1, c2, c3):
    """S at scale 2^-57."""
    p1, p2, p3 = products(window, c1, c2, c3)
    return window[5] * 2**57 - p1 * 2**17 + p2 + p3 * 2**13


def tile_output(window, c1, c2, c3):
    return sat16(round_half_even(output_sum(window, c1, c2, c3), 53))


def coefficients(skews):
    """Return [(c1, c2, c3)] for every channel, neighbours taken cyclically."""
    lanes = len(skews)
    sets = []
    for k in range(lanes):
        previous = skews[k - 1]
        own = skews[k]
        following = skews[(k + 1) % lanes]
        c1 = own
        c2 = 2 * own * following + 2 * previous * own - own * own
        c3 = own * following - previous * own
        sets.append((c1, c2, c3))
    return sets


# TAPS AND WIDTHS

def effective_taps(function):
    taps = []
    for i in range(11):
        window = [0] * 11
        window[i] = 1
        taps.append(function(window))
    return taps


def tap_functions():
    return {
        'U(m-3/2)': lambda w: midpoint(w, -2),
        'U(m-1/2)': lambda w: midpoint(w, -1),
        'U(m+1/2)': lambda w: midpoint(w, 0),
        'U(m+3/2)': lambda w: midpoint(w, 1),
        'E': lambda w: subfilters(w)[1],
        'D1': lambda w: subfilters(w)[2],
        'D2': lambda w: subfilters(w)[3],
    }


def tap_range(taps):
    high = sum(t * (SAMPLE_MAX if t > 0 else SAMPLE_MIN) for t in taps)
    low = sum(t * (SAMPLE_MIN if t > 0 else SAMPLE_MAX) for t in taps)
    return low, high


def product_range(range_a, range_b):
    corners = [a * b for a in range_a for b in range_b]
    return min(corners), max(corners)


def coefficient_ranges():
    """Exact ranges of c1, c2, c3 over all 16-bit skews."""
    c2_low = c2_high = 0
    for own in range(SKEW_MIN, SKEW_MAX + 1):
        # c2 is linear in the neighbour sum, so its ends are enough
        for pair_sum in (2 * SKEW_MIN, 2 * SKEW_MAX):
            c2 = own * (2 * pair_sum - own)
            c2_low = min(c2_low, c2)
            c2_high = max(c2_high, c2)
    spread = SKEW_MAX - SKEW_MIN
    c3_high = max(abs(SKEW_MIN) * spread, SKEW_MAX * spread)
    return {'c1': (SKEW_MIN, SKEW_MAX), 'c2': (c2_low, c2_high),
            'c3': (-c3_high, c3_high)}


def value_ranges():
    functions = tap_functions()
    ranges = {}
    midpoint_ranges = [tap_range(effective_taps(functions[name]))
                       for name in ('U(m-3/2)', 'U(m-1/2)', 'U(m+1/2)', 'U(m+3/2)')]
    ranges['U'] = (min(r[0] for r in midpoint_ranges), max(r[1] for r in midpoint_ranges))
    for name in ('E', 'D1', 'D2'):
        ranges[name] = tap_range(effective_taps(functions[name]))
    ranges.update(coefficient_ranges())
    ranges['P1'] = product_range(ranges['c1'], ranges['D1'])
    ranges['P2'] = product_range(ranges['c2'], ranges['D2'])
    ranges['P3'] = product_range(ranges['c3'], ranges['E'])
    ranges['S'] = (SAMPLE_MIN * 2**57 - ranges['P1'][1] * 2**17 + ranges['P2'][0] + ranges['P3'][0] * 2**13,
                   SAMPLE_MAX * 2**57 - ranges['P1'][0] * 2**17 + ranges['P2'][1] + ranges['P3'][1] * 2**13)
    return ranges


def print_taps():
    print('effective taps over x(m-5) .. x(m+5)')
    for name, function in tap_functions().items():
        scale = '2^-24' if name in ('D1', 'D2') else '2^-12'
        taps = effective_taps(function)
        print(f'  {name:9s} ({scale}): ' + ' '.join(f'{t:9d}' for t in taps))
    print('widths (signed bits, exact range over 12-bit inputs and 16-bit skews)')
    for name, (low, high) in value_ranges().items():
        bits = signed_bits(low, high)
        flag = '' if bits == WIDTHS[name] else f'  (specified {WIDTHS[name]})'
        print(f'  {name:3s} {bits:3d}  range {low} .. {high}{flag}')


# TOP LEVEL

def vector_window(previous, current, following, lane):
    lanes = len(current)
    joined = list(previous) + list(current) + list(following)
    return joined[lanes + lane - 5:lanes + lane + 6]


def correlate(bank):
    """R_K over 255 positions of a bank (list of 256 output vectors)."""
    lanes = len(bank[0])
    results = []
    for k in range(lanes):
        total = 0
        for i in range(PERIOD - 1):
            sign = 1 if bank[i][k] >= 0 else -1
            if k < lanes - 1:
                total += sign * bank[i][k + 1]
            else:
                total += sign * bank[i + 1][0]
        results.append(total)
    return results


def lms_update(skews, correlations, step):
    shifted = [r >> step for r in correlations]
    return [sat16(s + shifted[k] - shifted[k - 1]) for k, s in enumerate(skews)]


def loop_enable_at(schedule, edge):
    value = 0
    for start, setting in sorted(schedule):
        if edge >= start:
            value = setting
    return value


def step_at(step, period):
    if isinstance(step, int):
        return step
    return step[min(period, len(step) - 1)]


def run_top(inputs, lanes=16, overrides=(), loop_enable=(), step=STEP_RESET):
    """Cycle model of tsc_top from edge E0 on.

    inputs: list of (adc_valid, samples), entry i loaded by in_reg at edge
        E0 + i; samples is a list of `lanes` 12-bit signed ints.
    overrides: (period, lane, value) entries; SKEW[lane] = value is performed
        after the update edge E0 + 256*period + 32 and before the sampling
        edge E0 + 256*period + 64, so it applies to out_reg period + 1.
    loop_enable: (from_edge, value) entries; CTRL.LOOP_EN as the core sees it
        at edges E0 + from_edge on (0 before the first entry).
    step: STEP as an int, or a list indexed by period holding the value at the
        update edge of that period (the last entry holds for later periods).

    Returns a dict. 'outputs' holds (ddc_valid, samples) as out_reg holds
    them after edge E0 + i, one entry per input. Per period P: 'skews' after
    edge E0 + 256P + 64 (update and overrides done), 'corr', 'updates' and
    'last_ok' after the update edge E0 + 256P + 32, and 'usable' for the bank
    judged at that edge. The last records may lie beyond the final cycle.
    """
    if not 8 <= lanes <= 16:
        raise ValueError('LANES must be 8 to 16')
    cycles = len(inputs)
    zero = [0] * lanes
    vectors = [list(samples) if valid else zero for valid, samples in inputs]
    valids = [1 if valid else 0 for valid, _ in inputs]

    def vector(n):
        return vectors[n] if 0 <= n < cycles else zero

    def valid(n):
        return valids[n] if 0 <= n < cycles else 0

    skews = [0] * lanes
    corr = [0] * lanes
    updates = 0
    last_ok = 0
    coefficient_set = [(0, 0, 0)] * lanes
    outputs = []
    records = {'skews': [], 'corr': [], 'updates': [], 'last_ok': [], 'usable': []}
    periods = (cycles + PERIOD - 1) // PERIOD

    for period in range(periods):
        # out_reg vectors of this period
        for index in range(period * PERIOD, min((period + 1) * PERIOD, cycles)):
            n = index - LATENCY
            window_vectors = (vector(n - 1), vector(n), vector(n + 1))
            data = [tile_output(vector_window(*window_vectors, lane), *coefficient_set[lane])
                    for lane in range(lanes)]
            outputs.append((valid(n - 1) & valid(n) & valid(n + 1), data))

        # bank judged at this period's update edge
        bank_period = period - 2
        usable = False
        if bank_period >= 0:
            start = bank_period * PERIOD
            bank = outputs[start:start + PERIOD]
            usable = (len(bank) == PERIOD
                      and all(v for v, _ in bank)
                      and all(loop_enable_at(loop_enable, start + j) for j in range(PERIOD)))
            if usable:
                corr = correlate([data for _, data in bank])
                updates = (updates + 1) & 0xFFFF
                skews = lms_update(skews, corr, step_at(step, period))
            last_ok = int(usable)

        for when, lane, value in overrides:
            if when == period:
                skews[lane] = value

        records['skews'].append(list(skews))
        records['corr'].append(list(corr))
        records['updates'].append(updates)
        records['last_ok'].append(last_ok)
        records['usable'].append(usable)
        coefficient_set = coefficients(skews)

    records['outputs'] = outputs
    return records


def full_scale(sample):
    return sample >= CLIP_LEVEL or sample <= -CLIP_LEVEL


def out_clip(outputs, clears=(), resets=()):
    """OUT_CLIP after each edge E0 + i, from the outputs of run_top.

    A valid full-scale output after edge t sets its bit at edge t + 2.
    clears: (edge, mask) entries, a write of mask performed at that edge; a
        set at the same edge wins. A read performed at edge u returns the
        entry of edge u - 1.
    resets: edges at which the core acts in reset, where the flags are 0.
    """
    lanes = len(outputs[0][1])
    written = {}
    for edge, mask in clears:
        written[edge] = written.get(edge, 0) | (mask & ((1 << lanes) - 1))
    flags = 0
    history = []
    for edge in range(len(outputs)):
        hits = 0
        if edge >= 2 and outputs[edge - 2][0]:
            hits = sum(1 << k for k, y in enumerate(outputs[edge - 2][1]) if full_scale(y))
        flags = 0 if edge in resets else (flags & ~written.get(edge, 0)) | hits
        history.append(flags)
    return history


def passthrough(inputs):
    """dac_in (valid, data) sampled at edge E0 + i -> dac_out after edge E0 + i.

    Entries before E0 + 2 come from reset: valid 0, data unknown (None).
    """
    return ([(0, None)] * PASS_DELAY + list(inputs))[:len(inputs)]


def in_reg_word(valid, samples):
    word = 0
    if valid:
        for k, sample in enumerate(samples):
            word |= (sample & 0xFFF) << (12 * k)
    return word


def capture(inputs, arm_edge):
    """in_reg words stored by a capture armed at edge E0 + arm_edge."""
    selected = inputs[arm_edge + 1:arm_edge + 1 + PERIOD]
    if len(selected) < PERIOD:
        raise ValueError('inputs end before the capture completes')
    return [in_reg_word(valid, samples) for valid, samples in selected]


def capture_readback(words, vector, word):
    """CAP_DATA for CAP_ADDR = (vector, word); words 6 and 7 read as zero."""
    if word > 5:
        return 0
    return (words[vector] >> (32 * word)) & 0xFFFFFFFF


# STIMULUS HELPERS

def skewed_tones(cycles, lanes, skews, tones, seed=0, gaps=()):
    """Input vectors of a sum of tones sampled with skew s_K / 2^16.

    tones: (amplitude in LSB, radians per sample, phase) entries.
    gaps: input indices with adc_valid low (the data offered there is random).
    """
    rng = random.Random(seed)
    inputs = []
    for n in range(cycles):
        samples = []
        for k in range(lanes):
            instant = n * lanes + k + skews[k] / 65536
            value = sum(a * math.sin(w * instant + phase) for a, w, phase in tones)
            samples.append(max(SAMPLE_MIN, min(SAMPLE_MAX, round(value))))
        if n in gaps:
            inputs.append((0, [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(lanes)]))
        else:
            inputs.append((1, samples))
    return inputs


def zero_mean_skews(rng, lanes, limit):
    skews = [rng.uniform(-limit, limit) for _ in range(lanes)]
    mean = sum(skews) / lanes
    return [round((s - mean) * 65536) for s in skews]


# ACCURACY REPORT

def correction_error(lanes, skews, amplitude, omega, variant, quantize, samples=4096, seed=3):
    """RMS and peak error of y/16 against the unskewed tone, in input LSB."""
    rng = random.Random(seed)
    phase = rng.uniform(0, 2 * math.pi)
    count = samples + 11
    ideal = [amplitude * math.sin(omega * m + phase) for m in range(count)]
    skewed = [amplitude * math.sin(omega * (m + skews[m % lanes] / 65536) + phase) for m in range(count)]
    if quantize:
        skewed = [round(v) for v in skewed]

    sets = coefficients(skews)
    if variant == 'none':
        sets = [(0, 0, 0)] * lanes
    elif variant == 'first order':
        sets = [(c1, 0, 0) for c1, _, _ in sets]
    elif variant == 'own square only':
        sets = [(c1, -c1 * c1, 0) for c1, _, _ in sets]

    errors = []
    for m in range(5, count - 5):
        window = skewed[m - 5:m + 6]
        c1, c2, c3 = sets[m % lanes]
        if quantize:
            corrected = tile_output(window, c1, c2, c3) / 16
        else:
            corrected = output_sum(window, c1, c2, c3) / 2**57
        errors.append(corrected - ideal[m])
    errors = np.array(errors)
    return float(np.sqrt(np.mean(errors**2))), float(np.max(np.abs(errors)))


def print_accuracy():
    rate = 21.6e9
    lanes = 16
    rng = random.Random(7)
    random_skews = [round(rng.uniform(-0.03, 0.03) * 65536) for _ in range(lanes)]
    neighbour_skews = [round(v * 65536) for v in
                       (0.03, -0.03, 0.0, 0.03, 0.03, -0.03, -0.03, 0.0,
                        0.02, -0.01, 0.03, -0.02, 0.0, 0.01, -0.03, 0.02)]
    large_skews = [4 * s for s in neighbour_skews]
    cases = [
        ('random +/-0.03', random_skews, 1e9, 1800),
        ('unequal neighbours +/-0.03', neighbour_skews, 1e9, 1800),
        ('unequal neighbours +/-0.12', large_skews, 1e9, 1800),
        ('unequal neighbours +/-0.12', large_skews, 4e9, 1800),
    ]
    variants = ('none', 'first order', 'own square only', 'full')
    print('error of y/16 against the unskewed tone, input LSB, rms / peak')
    for quantize in (True, False):
        print('12-bit input' if quantize else 'unquantized input (correction error alone)')
        print(f'  {"case":28s} {"tone":>6s} ' + ' '.join(f'{v:>17s}' for v in variants))
        for label, skews, tone, amplitude in cases:
            omega = 2 * math.pi * tone / rate
            cells = []
            for variant in variants:
                rms, peak = correction_error(lanes, skews, amplitude, omega, variant, quantize)
                cells.append(f'{rms:8.3f} /{peak:7.3f}')
            print(f'  {label:28s} {tone / 1e9:4.1f}G ' + ' '.join(f'{c:>17s}' for c in cells))
    print('skews (2^-16 sample periods):')
    print('  random     ', random_skews)
    print('  neighbours ', neighbour_skews)


# ROUNDING TIES
# With a lane's coefficients fixed, the fraction of S (bits 52 to 0) is a
# linear function of the window modulo 2^53. A reduced basis of the windows
# that leave the fraction alone gives small steps, and the nearest-plane
# solution for 2^52 gives a window on the exact tie. The lattice reduction
# comes from sympy, which only these functions need.

FRACTION = 1 << 53


def fraction_weights(c1, c2, c3):
    """Each sample's weight in S modulo 2^53; the centre's 2^57 drops out."""
    weights = []
    for i in range(11):
        window = [0] * 11
        window[i] = 1
        weights.append(output_sum(window, c1, c2, c3) % FRACTION)
    return weights


def finest_weight(weights):
    """The sample whose weight has the fewest trailing zeros, and their count."""
    lowest = min((w & -w).bit_length() - 1 for w in weights if w)
    pivot = next(k for k, w in enumerate(weights) if w and (w & -w).bit_length() - 1 == lowest)
    return pivot, lowest


def tie_steps(weights):
    """A reduced basis of the windows that leave the fraction of S alone."""
    from sympy import QQ, ZZ
    from sympy.polys.matrices import DomainMatrix
    pivot, lowest = finest_weight(weights)
    modulus = FRACTION >> lowest
    inverse = pow(weights[pivot] >> lowest, -1, modulus)
    rows = []
    for i in range(11):
        row = [0] * 11
        if i == pivot:
            row[i] = modulus
        else:
            row[i] = 1
            row[pivot] = -((weights[i] >> lowest) * inverse % modulus)
        rows.append(row)
    matrix = DomainMatrix([[ZZ(v) for v in row] for row in rows], (11, 11), ZZ)
    # sympy's reduction fails its own size check on some bases; another delta passes
    for delta in (QQ(3, 4), QQ(99, 100), QQ(2, 3)):
        try:
            reduced = matrix.lll(delta=delta).to_Matrix().tolist()
            break
        except AssertionError:
            continue
    else:
        raise ValueError('the lattice reduction failed')
    return sorted(([int(v) for v in row] for row in reduced), key=lambda row: max(map(abs, row)))


def tie_window(weights, steps):
    """A small window whose fraction is exactly 2^52."""
    from fractions import Fraction
    from sympy import Matrix
    pivot, lowest = finest_weight(weights)
    if lowest > 52:
        raise ValueError('no window reaches the tie')
    modulus = FRACTION >> lowest
    window = [0] * 11
    window[pivot] = ((1 << 52) >> lowest) * pow(weights[pivot] >> lowest, -1, modulus) % modulus

    columns = Matrix(steps).T
    rounded = [round(Fraction(int(a.p), int(a.q))) for a in columns.solve(Matrix(window))]
    window = [int(v) for v in Matrix(window) - columns * Matrix(rounded)]
    improved = True
    while improved:
        improved = False
        for row in steps:
            for sign in (1, -1):
                trial = [v - sign * r for v, r in zip(window, row)]
                if sum(v * v for v in trial) < sum(v * v for v in window):
                    window = trial
                    improved = True
    return window


def print_ties(skews, count):
    """The testbench table LANE_TIE: per lane a tie window, then count steps."""
    rows = []
    for lane, coefs in enumerate(coefficients(skews)):
        weights = fraction_weights(*coefs)
        basis = tie_steps(weights)
        window = tie_window(weights, basis)
        steps = basis[:count]
        if output_sum(window, *coefs) % FRACTION != 1 << 52 or max(map(abs, window)) > SAMPLE_MAX:
            raise ValueError(f'lane {lane}: the tie window misses')
        if any(output_sum(step, *coefs) % FRACTION for step in steps):
            raise ValueError(f'lane {lane}: a step moves the fraction')
        rows.append((f'lane {lane} tie', window))
        rows += [(None, step) for step in steps]
    width = max(len(str(v)) for _, row in rows for v in row)
    print(f"  localparam int LANE_TIE [LANES][{count + 1}][11] = '{{")
    for n, (note, row) in enumerate(rows):
        cells = ', '.join(f'{v:{width}d}' for v in row)
        start = "'{'{" if n % (count + 1) == 0 else "   '{"
        end = '}},' if n % (count + 1) == count else '},'
        if n == len(rows) - 1:
            end = '}}};'
        print(f'    {start}{cells}{end}' + (f'   // {note}' if note else ''))


# SELF-TEST

def check(condition, message, failures):
    print(('ok    ' if condition else 'FAIL  ') + message)
    if not condition:
        failures.append(message)


def tone_loop_run(lanes, true_skews, start_skews, periods, step, seed):
    # 4080 samples hold exactly 1024 periods of the tone, so every bank sees
    # all phases and the correlator has no phase bias
    omega = 2 * math.pi * 1024 / 4080
    inputs = skewed_tones(periods * PERIOD, lanes, true_skews, [(1900, omega, 0.4)], seed=seed)
    overrides = [(0, k, v) for k, v in enumerate(start_skews)]
    return run_top(inputs, lanes, overrides, [(0, 1)], step)


def selftest():
    failures = []
    rng = random.Random(11)

    # zero skews give 16 x
    exact = True
    for _ in range(2000):
        window = [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(11)]
        exact &= tile_output(window, 0, 0, 0) == 16 * window[5]
    for value in (SAMPLE_MIN, SAMPLE_MAX):
        exact &= tile_output([value] * 11, 0, 0, 0) == 16 * value
    check(exact, 'zero skews give y = 16 x', failures)

    # rounding
    cases = [(5 << 52, 2), (7 << 52, 4), (-(5 << 52), -2), (-(7 << 52), -4),
             ((1 << 53) + 1, 1), ((3 << 52) - 1, 1), ((3 << 52) + 1, 2)]
    check(all(round_half_even(v, 53) == r for v, r in cases), 'round half to even', failures)

    # widths
    ranges = value_ranges()
    bits = {name: signed_bits(*r) for name, r in ranges.items()}
    wrong = {name: b for name, b in bits.items() if b > WIDTHS[name]}
    check(not wrong, 'every value fits its specified width' + (f' {wrong}' if wrong else ''), failures)
    loose = {name: (b, WIDTHS[name]) for name, b in bits.items() if b < WIDTHS[name]}
    if loose:
        print(f'note  specified widths larger than needed: {loose}')

    # coefficient corners
    low_c2 = coefficients([SKEW_MAX, SKEW_MIN, SKEW_MAX])[1][1]
    high_c3 = coefficients([SKEW_MAX, SKEW_MIN, SKEW_MIN])[1][2]
    check(low_c2 == -5368578048 and ranges['c2'][0] == low_c2,
          f'c2 minimum -5368578048 reached ({low_c2})', failures)
    check(high_c3 == 2147450880 and ranges['c3'][1] == high_c3,
          f'c3 maximum 2147450880 reached ({high_c3})', failures)
    corner = [SKEW_MIN, SKEW_MAX, SKEW_MIN, SKEW_MIN, SKEW_MAX, SKEW_MAX, 0, -1]
    fits = all(signed_bits(c, c) <= WIDTHS[name]
               for coefs in coefficients(corner) for name, c in zip(('c1', 'c2', 'c3'), coefs))
    check(fits, 'corner skews give coefficients within their widths', failures)

    # constant input through the top level
    lanes = 16
    inputs = [(1, [-1234] * lanes)] * 600
    result = run_top(inputs, lanes)
    outputs = result['outputs']
    good = all(v == (1 if i >= LATENCY + 1 else 0) for i, (v, _) in enumerate(outputs))
    good &= all(d == [-16 * 1234] * lanes for _, d in outputs[LATENCY + 1:])
    check(good, 'constant input with zero skews: valid from output 17, data 16 x', failures)

    # input gaps
    inputs = [(1, [100 + k for k in range(lanes)])] * 100
    inputs[40] = (0, [999] * lanes)
    outputs = run_top(inputs, lanes)['outputs']
    invalid = [i for i, (v, _) in enumerate(outputs) if not v and i > LATENCY]
    check(invalid == [55, 56, 57], f'a gap clears three output valids {invalid}', failures)
    check(outputs[56][1] == [0] * lanes, 'a gap reaches the tiles as zeros', failures)

    # LMS update keeps the sum
    balanced = True
    for _ in range(200):
        correlations = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(lanes)]
        before = [rng.randint(-20000, 20000) for _ in range(lanes)]
        after = lms_update(before, correlations, rng.randint(0, 31))
        saturated = any(abs(v) >= 32767 for v in after)
        balanced &= saturated or sum(after) == sum(before)
    check(balanced, 'the LMS update sum is zero', failures)
    check(lms_update([0, 0], [-1, 0], 4) == [-1, 1], 'q uses a floor shift', failures)

    # coefficient schedule
    inputs = skewed_tones(4 * PERIOD, lanes, [0] * lanes, [(1500, 0.7, 0.1)])
    skews = [rng.randint(-3000, 3000) for _ in range(lanes)]
    result = run_top(inputs, lanes, [(1, k, v) for k, v in enumerate(skews)])
    plain = run_top(inputs, lanes)
    same = result['outputs'][:2 * PERIOD] == plain['outputs'][:2 * PERIOD]
    differs = all(a != b for a, b in zip(result['outputs'][2 * PERIOD:], plain['outputs'][2 * PERIOD:]))
    check(same and differs, 'an override in period 1 first applies to out_reg period 2', failures)

    # full-scale flags at zero skew, each lane at +2047, -2048, +2046 and -2047 in
    # turn, with a clear at a set edge and one after each burst
    codes = (SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX - 1, SAMPLE_MIN + 1)
    every = (1 << lanes) - 1
    inputs = []
    clears = []
    rounds = []
    for r in range(4):
        row = [codes[(k + r) % 4] for k in range(lanes)]
        inputs += [(1, row)] * 5 + [(0, [SAMPLE_MIN] * lanes)] * 59
        clears += [(64 * r + 20, every), (64 * r + 60, every)]
        rounds.append((row, sum(1 << k for k, c in enumerate(row) if c != SAMPLE_MAX - 1)))
    outputs = run_top(inputs, lanes)['outputs']
    flags = out_clip(outputs, clears)
    good = all(outputs[64 * r + 18] == (1, [16 * c for c in row]) for r, (row, _) in enumerate(rounds))
    good &= all(outputs[64 * r + 16] == (0, [16 * c for c in row]) for r, (row, _) in enumerate(rounds))
    check(good, 'outputs 16 x at zero skew: +32752, -32768, +32736, -32752', failures)
    good = all(flags[64 * r + 18] == 0 and flags[64 * r + 19] == mask and flags[64 * r + 20] == mask
               and flags[64 * r + 59] == mask and flags[64 * r + 60] == 0
               for r, (_, mask) in enumerate(rounds))
    check(good, 'OUT_CLIP: +2046 and outputs with ddc_valid low set nothing, a set wins over a clear', failures)

    # +-1900 is short of full scale at zero skew and saturates under the skews
    # that period 1 uses
    row = [1900 if k % 2 == 0 else -1900 for k in range(lanes)]
    result = run_top([(1, row)] * 300, lanes, [(0, k, 6000 if k % 2 == 0 else -6000) for k in range(lanes)])
    outputs = result['outputs']
    flags = out_clip(outputs, resets=range(280, 290))
    saturated = outputs[256][1][:2] == [32767, -32768] and outputs[255][1][:2] == [30400, -30400]
    check(saturated and flags[257] == 0 and flags[258] == every,
          'OUT_CLIP: a saturated output at non-zero skew sets its flag two edges later', failures)
    check(flags[280] == 0 and flags[289] == 0 and flags[290] == every, 'OUT_CLIP is 0 in core reset', failures)

    # lanes parameter
    inputs = skewed_tones(700, 8, [0] * 8, [(1500, 0.7, 0.1)])
    result = run_top(inputs, 8, [(0, k, 500 * k - 1500) for k in range(8)])
    window_ok = all(len(d) == 8 for _, d in result['outputs'])
    check(window_ok and result['outputs'][300][0] == 1, 'LANES = 8 runs', failures)

    # capture and pass-through
    words = capture(inputs, 10)
    check(words[0] == in_reg_word(*inputs[11]) and capture_readback(words, 0, 6) == 0,
          'capture stores in_reg from the edge after the arm', failures)
    through = passthrough([(1, i) for i in range(10)])
    check(through[2] == (1, 0) and through[9] == (1, 7) and through[1][0] == 0,
          'pass-through delay', failures)

    # loop from zero skews
    true_skews = zero_mean_skews(rng, lanes, 0.03)
    periods = 48
    result = tone_loop_run(lanes, true_skews, [0] * lanes, periods, 12, seed=1)
    distance = [max(abs(s - t) for s, t in zip(record, true_skews)) for record in result['skews']]
    print(f'      loop from zero: peak skew error {distance[0]} -> {distance[-1]} LSB '
          f'after {result["updates"][-1]} updates')
    # bank 0 holds the 17 invalid outputs after E0
    check(result['updates'][-1] == periods - 3 and distance[-1] < 0.5 * distance[0],
          'the loop converges towards the true skews with STEP = 12', failures)
    check(all(sum(record) == 0 for record in result['skews']), 'the loop keeps the mean skew', failures)

    # The loop settles where the corrected tone is evenly spaced, which at this
    # frequency lies some tens of LSB from the true skews (subfilter error).
    result = tone_loop_run(lanes, true_skews, true_skews, 24, 12, seed=2)
    drift = max(max(abs(s - t) for s, t in zip(record, true_skews)) for record in result['skews'])
    print(f'      loop from true skews: peak drift {drift} LSB')
    check(drift <= 128, 'the loop leaves correct skews in place', failures)

    if failures:
        print(f'{len(failures)} check(s) failed')
        return 1
    print('all checks passed')
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--taps', action='store_true', help='print effective taps and widths')
    parser.add_argument('--selftest', action='store_true', help='run internal checks')
    parser.add_argument('--accuracy', action='store_true', help='print the correction accuracy')
    parser.add_argument('--ties', metavar='SKEWS', help='print rounding tie windows for comma-separated skews')
    parser.add_argument('--tie-steps', type=int, default=6, help='steps printed per lane with --ties')
    arguments = parser.parse_args()
    if not (arguments.taps or arguments.selftest or arguments.accuracy or arguments.ties):
        parser.print_help()
        return 2
    status = 0
    if arguments.taps:
        print_taps()
    if arguments.accuracy:
        print_accuracy()
    if arguments.ties:
        print_ties([int(v) for v in arguments.ties.split(',')], arguments.tie_steps)
    if arguments.selftest:
        status = selftest()
    return status


if __name__ == '__main__':
    sys.exit(main())
