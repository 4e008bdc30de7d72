"""Rounding tie windows for the testbench's override run.

Prints the TIE_WINDOW and TIE_STEP tables of tb/tsc_top_tb.sv. With lane 8's coefficients fixed,
the fraction of the output sum S (bits 52 to 0) is a linear function of the 11 window samples modulo
2^53. A reduced basis of the windows that leave the fraction at zero gives the steps, and the
nearest-plane solution for 2^52 plus each offset gives the windows.
"""
import os
import sys
from fractions import Fraction

from sympy import Matrix, ZZ
from sympy.polys.matrices import DomainMatrix

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import tsc_model  # noqa: E402

LANE = 8
SKEWS = {7: 300, 8: 1201, 9: -450}
OFFSETS = [0, 1, 1 << 5, 1 << 19, 1 << 20, 1 << 27, 1 << 30, 1 << 31, 1 << 41, 1 << 42, 1 << 51]
STEPS = 10
FRACTION = 1 << 53
SCALE = 1 << 80


def sample_weights(c1, c2, c3):
    """Each sample's weight in S, with the centre sample's 2^57 taken out (it leaves the fraction)."""
    weights = []
    for i in range(11):
        window = [0] * 11
        window[i] = 1
        weights.append(tsc_model.output_sum(window, c1, c2, c3) - (1 << 57 if i == 5 else 0))
    return weights


def reduced_basis(weights):
    rows = [[1 if j == i else 0 for j in range(11)] + [SCALE * weights[i]] for i in range(11)]
    rows.append([0] * 11 + [SCALE * FRACTION])
    matrix = DomainMatrix([[ZZ(v) for v in row] for row in rows], (len(rows), len(rows[0])), ZZ)
    reduced = [list(map(int, row)) for row in matrix.lll().to_Matrix().tolist()]
    basis = [row[:11] for row in reduced if row[11] == 0]
    if len(basis) != 11:
        raise SystemExit(f'tie_windows: the reduction gave {len(basis)} basis rows, not 11')
    return basis


def nearest_window(weights, target, basis):
    """A small window whose fraction is target, from one sample's inverse and the nearest plane."""
    lowest = min((w & -w).bit_length() - 1 for w in weights if w % FRACTION)
    pivot = next(k for k, w in enumerate(weights) if (w & -w).bit_length() - 1 == lowest)
    if target % (1 << lowest):
        raise SystemExit(f'tie_windows: offset {target - (1 << 52)} is below the finest weight 2^{lowest}')
    modulus = FRACTION >> lowest
    window = [0] * 11
    window[pivot] = (target >> lowest) * pow((weights[pivot] >> lowest) % modulus, -1, modulus) % modulus

    columns = Matrix(basis).T
    weights_in_basis = columns.solve(Matrix(window))
    rounded = [round(Fraction(int(a.p), int(a.q))) for a in weights_in_basis]
    window = [int(v) for v in Matrix(window) - columns * Matrix(rounded)]

    improved = True
    while improved:
        improved = False
        for row in basis:
            for sign in (1, -1):
                trial = [v - sign * r for v, r in zip(window, row)]
                if sum(v * v for v in trial) < sum(v * v for v in window):
                    window = trial
                    improved = True
    return window


def table(name, rows, notes=None):
    lines = [f'  localparam int {name} [{len(rows)}][11] = \'{{']
    for n, row in enumerate(rows):
        cells = ', '.join(f'{v:5d}' for v in row)
        end = '}};' if n == len(rows) - 1 else '},'
        note = f'   // {notes[n]}' if notes else ''
        lines.append(f'    \'{{{cells}{end}{note}')
    return '\n'.join(lines)


def main():
    skews = [0] * 16
    for lane, value in SKEWS.items():
        skews[lane] = value
    c1, c2, c3 = tsc_model.coefficients(skews)[LANE]
    weights = sample_weights(c1, c2, c3)
    basis = reduced_basis(weights)
    basis.sort(key=lambda row: max(map(abs, row)))
    steps = basis[:STEPS]

    windows = [nearest_window(weights, (1 << 52) + offset, basis) for offset in OFFSETS]
    for offset, window in zip(OFFSETS, windows):
        fraction = tsc_model.output_sum(window, c1, c2, c3) % FRACTION
        if fraction != (1 << 52) + offset or max(map(abs, window)) > 2047:
            raise SystemExit(f'tie_windows: the window for offset {offset} misses')
    for step in steps:
        if tsc_model.output_sum(step, c1, c2, c3) % FRACTION:
            raise SystemExit('tie_windows: a step moves the fraction')

    notes = ['exact tie'] + [f'+ 1' if o == 1 else f'+ 2^{o.bit_length() - 1}' for o in OFFSETS[1:]]
    print(f'// lane {LANE}: c1 = {c1}, c2 = {c2}, c3 = {c3}')
    print(table('TIE_WINDOW', windows, notes))
    print()
    print(table('TIE_STEP', steps))


if __name__ == '__main__':
    main()
