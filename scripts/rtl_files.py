#!/usr/bin/env python3
"""RTL files of vimba_core, with extra folders for units that the list lacks."""
import json
import os
import re
import sys


def modules(path):
    return set(re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M))


design = json.load(open(sys.argv[1]))
files = [path for path in design['files'] if not path.endswith('/vimba_chip.sv')]
defined = set()
for path in files:
    defined |= modules(path)
for folder in sys.argv[2:]:
    if not os.path.isdir(folder):
        continue
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not name.endswith('.sv') or name == 'vimba_chip.sv':
            continue
        found = modules(path)
        if found and not found & defined:
            files.append(path)
            defined |= found
print(' '.join(files))
