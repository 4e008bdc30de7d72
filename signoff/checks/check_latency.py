#!/usr/bin/env python3
import re
import sys

BOUND = 20
SPECIFIED = 16


def verdict(passed, figure, detail):
    print(f"CHECK latency {'PASS' if passed else 'FAIL'} {figure} {detail}")
    sys.exit(0 if passed else 1)


# ARGUMENTS
if len(sys.argv) != 2:
    verdict(False, "-", "usage: check_latency.py LOG")
path = sys.argv[1]
try:
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
except OSError as error:
    verdict(False, "-", f"missing input {path}: {error.strerror}")

# FIGURE LINES
values = []
for number, line in enumerate(lines, 1):
    if "latency_cycles" not in line:
        continue
    match = re.fullmatch(r"\s*FIGURE latency_cycles (\d+)\s*", line)
    if not match:
        verdict(False, "-", f"unparsed line {number}: {line.strip()}")
    values.append(int(match.group(1)))

# VERDICT
if not values:
    verdict(False, "-", f"no line 'FIGURE latency_cycles N' in {path}")
if len(set(values)) > 1:
    verdict(False, "-", f"latency differs between runs: {sorted(set(values))}")
cycles = values[0]
if cycles > BOUND:
    verdict(False, cycles, f"cycles, more than the bound of {BOUND}")
if cycles != SPECIFIED:
    verdict(False, cycles, f"cycles, not the specified {SPECIFIED}")
lines_found = "1 figure line" if len(values) == 1 else f"{len(values)} figure lines"
verdict(True, cycles, f"cycles, as specified and within {BOUND} ({lines_found})")
