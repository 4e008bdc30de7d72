#!/usr/bin/env python3
import json
import re
import sys

TOLERANCE_PS = 1.0
CHECKS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))


def verdict(passed, figure, detail):
    print(f"CHECK handoff_timing {'PASS' if passed else 'FAIL'} {figure} {detail}")
    sys.exit(0 if passed else 1)


# ARGUMENTS
# check_handoff_timing.py RESULTS LEVEL=REPORT.json ...
if len(sys.argv) < 3 or not all("=" in word for word in sys.argv[2:]):
    verdict(False, "-", "usage: check_handoff_timing.py RESULTS LEVEL=REPORT.json ...")
reports = dict(word.split("=", 1) for word in sys.argv[2:])

# SIGN-OFF FIGURES
expected = {}
for level, path in reports.items():
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        verdict(False, "-", f"cannot read the figures of {level} from {path}: {error}")
    for mode, corner, check in CHECKS:
        name = f"{check}_slack_{mode}_{corner}_ns"
        if not isinstance(figures.get(name), (int, float)):
            verdict(False, "-", f"{path} has no figure {name}")
        expected[level, mode, corner, check] = figures[name] * 1000.0

# HAND-OFF SESSIONS
try:
    with open(sys.argv[1], errors="replace") as file:
        lines = file.read().splitlines()
except OSError as error:
    verdict(False, "-", f"missing input {sys.argv[1]}: {error.strerror}")
measured = {}
for number, line in enumerate(lines, 1):
    if not line.strip():
        continue
    match = re.fullmatch(r"HANDOFF (\S+) (\S+) (\S+) (setup|hold) (-?\d+(?:\.\d+)?) ps", line.strip())
    if not match:
        verdict(False, "-", f"unparsed line {number}: {line.strip()}")
    key = match.group(1, 2, 3, 4)
    if key not in expected:
        verdict(False, "-", f"line {number} names no expected session: {line.strip()}")
    measured[key] = float(match.group(5))

# VERDICT
worst = 0.0
failed = []
print(f"  {'level':8} {'mode':6} {'corner':6} {'check':6} {'hand-off':>10} {'sign-off':>10} {'diff':>7}")
for key in sorted(expected):
    if key not in measured:
        failed.append(f"no session for {' '.join(key)}")
        continue
    difference = measured[key] - expected[key]
    worst = max(worst, abs(difference))
    print(f"  {key[0]:8} {key[1]:6} {key[2]:6} {key[3]:6} {measured[key]:10.3f} {expected[key]:10.3f} {difference:+7.3f}")
    if abs(difference) > TOLERANCE_PS:
        failed.append(f"{' '.join(key)} differs by {difference:+.3f} ps")
if failed:
    verdict(False, f"{worst:.3f}", "; ".join(failed))
verdict(True, f"{worst:.3f}", f"ps at most between the hand-off and the sign-off over {len(measured)} sessions, within {TOLERANCE_PS} ps")
