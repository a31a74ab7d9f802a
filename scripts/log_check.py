#!/usr/bin/env python3
"""Messages of a flow log that must stop the flow."""
import re
import sys

kind, path = sys.argv[1], sys.argv[2]
text = open(path).read()
problems = []

# a constraint whose object query found nothing
for line in text.splitlines():
    if re.search(r'\[WARNING STA-\d+\].*(there is no|not found|matches nothing|no (port|pin|net|cell|instance|clock))', line, re.I):
        problems.append(line)
    if re.search(r'\[ERROR ', line):
        problems.append(line)

if kind in ('pdn', 'grid'):
    for net in ('VDD', 'VSS'):
        if f'All shapes on net {net} are connected' not in text:
            problems.append(f'supply {net} is not reported as one connected grid')

if kind == 'stage':
    problems += [line for line in text.splitlines() if line.startswith('FAIL')]
    if not re.search(r'stage check failures: \d+', text):
        problems.append('the stage check did not finish')
    if re.search(r'unconstrained endpoint', text, re.I):
        problems += [line for line in text.splitlines() if re.search(r'unconstrained', line, re.I)][:20]
    for marker in ('Warning: There', 'no clock', 'combinational loop'):
        problems += [line for line in text.splitlines() if marker.lower() in line.lower()][:10]

for line in problems:
    print(line)
if problems:
    print(f'{path}: {len(problems)} problems')
    sys.exit(1)
print(f'{path}: clean')
