import itertools
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tsc_model

FRACTION_BITS = 12
MAX_DIGITS = 3
GRID = np.linspace(0.001, 0.6 * np.pi, 400)

# The result depends on how many neighbours are tried. The specified values
# come from the 6 nearest candidates per half-band coefficient and the 8
# nearest per subfilter coefficient; wider searches find other optima.
HALF_BAND_CANDIDATES = 6
SUBFILTER_CANDIDATES = 8


def signed_digits(value):
    """Canonical signed-digit form as a list of (sign, exponent)."""
    digits = []
    magnitude = abs(value)
    sign = 1 if value >= 0 else -1
    exponent = 0
    while magnitude:
        if magnitude & 1:
            digit = 2 - (magnitude & 3)
            digits.append((sign * digit, exponent))
            magnitude -= digit
        magnitude >>= 1
        exponent += 1
    return digits[::-1]


def digit_text(value):
    return ' '.join(('+' if s > 0 else '-') + f'2^{e}' for s, e in signed_digits(value))


def candidates(ideal, count):
    """The `count` integers nearest to `ideal` with at most three digits."""
    centre = int(round(ideal))
    found = []
    offset = 0
    while len(found) < count + 2:
        for value in {centre - offset, centre + offset}:
            if len(signed_digits(value)) <= MAX_DIGITS:
                found.append(value)
        offset += 1
    return sorted(found, key=lambda v: (abs(v - ideal), v))[:count]


def fit(basis, target, count):
    """Least-squares start, then the best minimax product of candidates."""
    scale = 2**FRACTION_BITS
    start, *_ = np.linalg.lstsq(basis, target, rcond=None)
    choices = [candidates(value * scale, count) for value in start]
    best_error = None
    best = None
    for combination in itertools.product(*choices):
        error = np.max(np.abs(basis @ np.array(combination) / scale - target))
        if best_error is None or error < best_error:
            best_error = error
            best = combination
    return start * scale, best


def half_band_basis(w):
    return np.stack([2 * np.cos((j - 0.5) * w) for j in range(1, 5)], axis=1)


def subfilter_bases(w, half_band):
    gain = half_band_basis(w) @ np.array(half_band) / 2**FRACTION_BITS
    first = np.stack([2 * gain * np.sin(w / 2),
                      2 * np.sin(w),
                      2 * gain * np.sin(1.5 * w)], axis=1)
    second = np.stack([2 * gain * np.cos(w / 2) - 2,
                       2 * np.cos(w) - 2,
                       2 * gain * np.cos(1.5 * w) - 2], axis=1)
    return first, second


def report(name, start, chosen):
    print(f'{name}:')
    for index, (ideal, value) in enumerate(zip(start, chosen), 1):
        print(f'  {index}  {value:6d}  (least squares {ideal:9.2f})  {digit_text(value)}')


def main():
    scale = 2**FRACTION_BITS
    w = GRID

    # half-band midpoint
    basis = half_band_basis(w)
    start, half_band = fit(basis, np.ones_like(w), HALF_BAND_CANDIDATES)
    report('half-band h (scale 2^-12)', start, half_band)
    response = basis @ np.array(half_band) / scale
    print(f'  midpoint passband error {100 * np.max(np.abs(response - 1)):.3f} %')

    # subfilters on the two-rate sequence
    first_basis, second_basis = subfilter_bases(w, half_band)
    start, first = fit(first_basis, w, SUBFILTER_CANDIDATES)
    report('first derivative a (scale 2^-12)', start, first)
    response = first_basis @ np.array(first) / scale
    print(f'  passband error {np.max(np.abs(response - w)):.4f} rad '
          f'({100 * np.max(np.abs(response / w - 1)):.3f} % of w)')

    start, second = fit(second_basis, -w**2, SUBFILTER_CANDIDATES)
    report('second derivative b (scale 2^-12)', start, second)
    response = second_basis @ np.array(second) / scale
    print(f'  passband error {np.max(np.abs(response + w**2)):.4f} rad^2')

    expected = {'h': tsc_model.HALF_BAND, 'a': tsc_model.D1_COEFS, 'b': tsc_model.D2_COEFS}
    found = {'h': tuple(half_band), 'a': tuple(first), 'b': tuple(second)}
    mismatches = [name for name in expected if expected[name] != found[name]]
    for name in mismatches:
        print(f'MISMATCH {name}: model {expected[name]}, design {found[name]}')
    if mismatches:
        return 1
    print('coefficients agree with the model')
    return 0


if __name__ == '__main__':
    sys.exit(main())
