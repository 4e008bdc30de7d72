import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import tsc_model


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def main():
    parser = argparse.ArgumentParser(description='Compare the loop testbench records with the reference model.')
    parser.add_argument('log', help='simulation log written with +dump=1')
    parser.add_argument('--lanes', type=int, default=16)
    args = parser.parse_args()
    lanes = args.lanes

    counts = {'UPDATE': 0, 'COEF': 0, 'RESULT': 0}
    failed = 0
    bank = []
    with open(args.log) as log:
        for line in log:
            words = line.split()
            if not words or words[0] not in ('UPDATE', 'COEF', 'VECTOR', 'RESULT'):
                continue
            numbers = [int(word) for word in words[1:]]
            kind = words[0]
            if kind == 'VECTOR':
                bank.append(numbers)
                continue
            if kind == 'UPDATE':
                step = numbers[0]
                before = numbers[1:1 + lanes]
                results = numbers[1 + lanes:1 + 2 * lanes]
                after = numbers[1 + 2 * lanes:1 + 3 * lanes]
                good = tsc_model.lms_update(before, results, step) == after
            elif kind == 'COEF':
                skews = numbers[:lanes]
                sets = [tuple(numbers[lanes + 3 * k:lanes + 3 * k + 3]) for k in range(lanes)]
                model_sets = [(signed(c1, 16), signed(c2, 34), signed(c3, 33))
                              for c1, c2, c3 in tsc_model.coefficients(skews)]
                good = model_sets == sets
            else:
                good = len(bank) == tsc_model.PERIOD and tsc_model.correlate(bank) == numbers
                bank = []
            counts[kind] += 1
            if not good:
                failed += 1
                print('mismatch:', line.strip()[:200])

    print('records: %d updates, %d coefficient sets, %d banks' % (counts['UPDATE'], counts['COEF'], counts['RESULT']))
    if min(counts.values()) == 0:
        print('no records of some kind in %s' % args.log)
        failed += 1
    total = sum(counts.values())
    print('%d passed, %d failed' % (total - failed if total >= failed else 0, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
