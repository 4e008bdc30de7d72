#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ITEMS = ["setup", "hold", "unconstrained", "sdc", "macros", "supply", "unrouted", "drc"]
ROUTED_ITEMS = {"unrouted", "drc"}
ROUTE_STAGE = "route"
# A report section whose title holds the word shows that the item was checked, even when it lists nothing.
SECTION_WORDS = {"unconstrained": "unconstrained", "supply": "supply"}


def verdict(passed, figure, detail):
    print(f"CHECK flow {'PASS' if passed else 'FAIL'} {figure} {detail}")
    sys.exit(0 if passed else 1)


def read_lines(path):
    try:
        with open(path, errors="replace") as file:
            return file.read().splitlines()
    except OSError as error:
        verdict(False, "-", f"missing input {path}: {error.strerror}")


# ARGUMENTS
USAGE = "check_flow.py [--pending FILE] [--accepted FILE] [--messages FILE] LEVEL DIR STAGE..."
parser = argparse.ArgumentParser(usage=USAGE)
parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
parser.add_argument("--accepted", default=os.path.join(ROOT, "signoff", "unconstrained"))
parser.add_argument("--messages", default=os.path.join(ROOT, "tools", "flow_messages.txt"))
parser.add_argument("level")
parser.add_argument("folder")
parser.add_argument("stages", nargs="+")
try:
    arguments = parser.parse_args()
except SystemExit:
    verdict(False, "-", f"usage: {USAGE}")
level = arguments.level
last = arguments.stages[-1]
routed = ROUTE_STAGE in arguments.stages

# MESSAGES
# One a line: ITEM KIND PATTERN. fault: each line is a fault, or as many as a number in the first group says.
# count: the first group is the item's figure, and the latest log that prints it wins. clean: the item was
# checked and found in order. note: shown, not judged.
messages = []
for number, line in enumerate(read_lines(arguments.messages), 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    fields = line.split(None, 2)
    if len(fields) != 3 or fields[0] not in ITEMS or fields[1] not in ("fault", "count", "clean", "note"):
        verdict(False, "-", f"unparsed line {number} of {arguments.messages}: {line.strip()}")
    try:
        messages.append((fields[0], fields[1], re.compile(fields[2])))
    except re.error as error:
        verdict(False, "-", f"bad pattern on line {number} of {arguments.messages}: {error}")

# REPORT
# The report of the last stage, in sections under '== TITLE' lines.
report_path = os.path.join(arguments.folder, "reports", f"{last}.rpt")
sections = []
for line in read_lines(report_path):
    if line.startswith("== "):
        sections.append((line[3:].strip(), []))
    elif sections:
        sections[-1][1].append(line)
if not sections:
    verdict(False, "-", f"unparsed report {report_path}: no section")

# UNCONSTRAINED ENDPOINTS
# The section names every endpoint after the count line. An endpoint passes only when signoff/unconstrained
# has a row 'LEVEL:NAME REASON' for it, and a row that names no listed endpoint of the level fails too.
accepted = {}
if os.path.exists(arguments.accepted):
    for number, line in enumerate(read_lines(arguments.accepted), 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or ":" not in fields[0]:
            verdict(False, "-", f"unparsed line {number} of {arguments.accepted}: {line.strip()}")
        name_level, name = fields[0].split(":", 1)
        if name_level == level:
            accepted[name] = fields[1].strip()
endpoint_titles = [title for title, _ in sections if title == "Unconstrained endpoints"]
if len(endpoint_titles) > 1:
    verdict(False, "-", f"unparsed report {report_path}: more than one section 'Unconstrained endpoints'")
endpoints = []
endpoint_count = 0
for title, body in sections:
    if title != "Unconstrained endpoints":
        continue
    for line in body:
        found = re.fullmatch(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.?", line.strip())
        if found:
            endpoint_count += int(found.group(1))
        elif line.startswith("  ") and line.strip() and " " not in line.strip():
            endpoints.append(line.strip())
        elif line.strip():
            verdict(False, "-", f"unparsed report {report_path}: '{line.strip()}' under '{title}'")
if len(endpoints) != endpoint_count:
    verdict(False, "-", f"unparsed report {report_path}: {endpoint_count} unconstrained endpoints counted, "
                        f"{len(endpoints)} named")
unaccepted = [name for name in endpoints if name not in accepted]
stale = sorted(name for name in accepted if name not in endpoints)

slacks = {"setup": [], "hold": []}
for title, body in sections:
    match = re.match(r"Timing at (\w+)", title)
    if not match:
        continue
    values = {}
    for line in body:
        found = re.fullmatch(r"\s*(worst slack max|worst slack min|tns max)\s+(\S+)\s*", line)
        if found:
            try:
                values[found.group(1)] = float(found.group(2))
            except ValueError:
                verdict(False, "-", f"unparsed report {report_path}: '{line.strip()}'")
    for item, key in (("setup", "worst slack max"), ("hold", "worst slack min")):
        if key not in values:
            verdict(False, "-", f"unparsed report {report_path}: no '{key}' under '{title}'")
        slacks[item].append((values[key], match.group(1)))
if not slacks["setup"]:
    verdict(False, "-", f"unparsed report {report_path}: no section 'Timing at CORNER'")

# LOGS
# Synthesis, every stage up to the last and the report's session. The flow ends a log with 'time N s' only
# when the step has finished.
logs = [os.path.join(arguments.folder, "logs", f"{name}.log")
        for name in ["synth"] + arguments.stages + [f"report-{last}"]]
texts = []
for path in logs:
    lines = read_lines(path)
    ends = [line for line in lines if line.strip()]
    if not ends or not re.fullmatch(r"time \d+ s", ends[-1].strip()):
        verdict(False, "-", f"unfinished log {path}")
    texts.append((path, lines))
texts.append((report_path, [line for title, body in sections if title != "Unconstrained endpoints"
                             for line in body]))

faults = {item: [] for item in ITEMS}
counts = {}
checked = set()
notes = {}
for path, lines in texts:
    for line in lines:
        for item, kind, pattern in messages:
            match = pattern.search(line)
            if not match:
                continue
            if kind == "fault":
                amount = int(match.group(1)) if pattern.groups and match.group(1) else 1
                if pattern.groups:
                    checked.add(item)
                if amount:
                    faults[item].append(f"{os.path.basename(path)}: {line.strip()}")
            elif kind == "count":
                counts[item] = (int(match.group(1)), path, line.strip())
                checked.add(item)
            elif kind == "clean":
                checked.add(item)
            else:
                key = (os.path.basename(path), pattern.pattern)
                notes.setdefault(key, [0, line.strip()])[0] += 1
            break
for title, _ in sections:
    for item, word in SECTION_WORDS.items():
        if word in title.lower():
            checked.add(item)
for item, (value, path, line) in counts.items():
    if value:
        faults[item].append(f"{os.path.basename(path)}: {line}")
for name in unaccepted:
    faults["unconstrained"].append(f"{os.path.basename(report_path)}: endpoint {name} has no row in "
                                   f"{os.path.basename(arguments.accepted)}")
for name in stale:
    faults["unconstrained"].append(f"{os.path.basename(arguments.accepted)}: the row {level}:{name} names no "
                                   f"unconstrained endpoint")

# PENDING
# signoff/pending holds a row 'KEY REASON' for each open item. The keys here are flow/LEVEL:ITEM, because
# signoff takes LEVEL:NAME rows for its own checks.
rows = []
if os.path.exists(arguments.pending):
    for line in read_lines(arguments.pending):
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            rows.append((fields[0], fields[1].strip() if len(fields) > 1 else ""))


def pending(item):
    for key, reason in rows:
        if fnmatch.fnmatchcase(f"flow/{level}:{item}", key):
            return key, reason
    return None


# ITEMS
# An item that the flow reports only on demand fails until a report or log shows that it was checked.
evidenced = set(SECTION_WORDS) | {item for item, kind, _ in messages if kind in ("count", "clean")}
failed = []
opened = []
judged = 0
print(f"{level} at {last}: {report_path} and {len(logs)} logs")
for item in ITEMS:
    problems = []
    if item in slacks:
        worst, corner = min(slacks[item])
        text = f"worst {worst:.1f} ps at {corner}"
        if worst < 0:
            problems.append(text)
    elif item in ROUTED_ITEMS and not routed:
        print(f"  {item:14} n/a   the last stage ({last}) comes before routing")
        continue
    elif faults[item]:
        problems = faults[item]
    elif item in counts:
        text = f"{counts[item][0]} in {os.path.basename(counts[item][1])}"
    elif item in evidenced and item not in checked:
        problems.append("not reported in the report or the logs")
    else:
        text = "no fault in the logs"
    judged += 1
    if item == "unconstrained" and not problems and endpoints:
        text = f"{len(endpoints)} endpoints, each with a row in {os.path.basename(arguments.accepted)}"
    if not problems:
        print(f"  {item:14} pass  {text}")
        if item == "unconstrained":
            for name in endpoints:
                print(f"  {'':14}       {name}: {accepted[name]}")
        if pending(item):
            print(f"  note: the row {pending(item)[0]} covers nothing that fails")
        continue
    row = pending(item)
    status = "open" if row else "FAIL"
    (opened if row else failed).append(item)
    more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
    print(f"  {item:14} {status:5} {problems[0]}{more}")
    if row:
        print(f"  {'':14}       pending: {row[1]}")
for (name, _), (count, line) in notes.items():
    print(f"  note: {name}: {count} lines like '{line}'")

# VERDICT
summary = f"{judged - len(failed) - len(opened)} of {judged} items pass in {level} at {last}"
if opened:
    summary += f", open: {', '.join(opened)}"
if failed:
    verdict(False, len(failed), f"{summary}, failing: {', '.join(failed)}")
verdict(True, 0, summary)
