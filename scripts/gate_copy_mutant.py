#!/usr/bin/env python3
"""Copy a routed netlist with one clock gate copy enabled by another gate's enable.

The bad input of the proof that a netlist with its clock gate copies merged
(scripts/merge_gate_copies.py) equals the routed netlist: in the copy that
this script writes, the first copy named GATE_split1 takes its enable from
another clock gate, so its registers are gated unlike those of GATE.

usage: gate_copy_mutant.py SOURCE.v TARGET.v
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit('usage: gate_copy_mutant.py SOURCE.v TARGET.v')
source, target = sys.argv[1:3]
text = open(source).read()
gates = list(re.finditer(r'^[ \t]*sg13g2_slgcp_1[ \t]+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S))
enable = re.compile(r'\.GATE\(\s*(\\\S+\s|[^\s()]+)\s*\)')
copies = [match for match in gates if re.search(r'_split1$', match.group(1).strip())]
if not copies:
    sys.exit(f'{source}: no clock gate copy named *_split1')
copy = copies[0]
own = enable.search(copy.group(2))
if not own:
    sys.exit(f'{source}: {copy.group(1).strip()} has no GATE pin')
others = [match for match in gates if enable.search(match.group(2))
          and enable.search(match.group(2)).group(1).strip() != own.group(1).strip()]
if not others:
    sys.exit(f'{source}: no clock gate with another enable')
other = enable.search(others[0].group(2)).group(1).strip()
start = copy.start(2) + own.start(1)
end = copy.start(2) + own.end(1)
text = text[:start] + other + (' ' if other.startswith('\\') else '') + text[end:]
open(target, 'w').write(text)
print(f'{target}: {copy.group(1).strip()} enabled by {other} (the enable of '
      f'{others[0].group(1).strip()}), not by {own.group(1).strip()}')
