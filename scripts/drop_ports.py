#!/usr/bin/env python3
"""Copy a netlist with an output bus of its top module made an inner wire."""
import re
import sys

top, port, source, target = sys.argv[1:5]
text = open(source).read()
head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [name.strip() for name in head.group(1).split(',')]
kept = ', '.join(name for name in ports if name not in (port, f'\\{port}'))
text = text[:head.start(1)] + kept + text[head.end(1):]
declaration = re.compile(r'^(\s*)output(\s+\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;', re.M)
match = declaration.search(text, head.start())
if not match:
    sys.exit(f'{source}: {top} has no output {port}')
text = text[:match.start()] + f'{match.group(1)}wire{match.group(2) or ""} {port};' + text[match.end():]
open(target, 'w').write(text)
