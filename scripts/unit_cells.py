#!/usr/bin/env python3
"""Cell counts of vimba_core by unit from the synthesis cell report."""
import re
import sys

text = open(sys.argv[1]).read()
rows = []
for name, body in re.findall(r'^=== (\S+) ===\n(.*?)(?=^=== |\Z)', text, re.M | re.S):
    match = re.search(r'^\s+(\d+)\s+([\d.]+) cells$', body, re.M)
    if not match:
        continue
    flops = sum(int(count) for count, cell in re.findall(r'^\s+(\d+)\s+[\d.]+\s+(sg13g2_\w*df\w+)', body, re.M))
    rows.append((name, int(match.group(1)), float(match.group(2)), flops))
print(f"{'unit':<20}{'cells':>8}{'flops':>8}{'area um2':>12}")
for name, cells, area, flops in rows:
    print(f'{name:<20}{cells:>8}{flops:>8}{area:>12.0f}')
