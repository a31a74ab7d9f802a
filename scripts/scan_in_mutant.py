#!/usr/bin/env python3
"""Copy a flat netlist with a port ORed into the data pin of one flop."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('target')
parser.add_argument('--flop', required=True, help='instance name up to the register suffix, such as u_unit/state[0]')
parser.add_argument('--port', default='scan_in[0]')
parser.add_argument('--gate', default='sg13g2_or2_1')
args = parser.parse_args()

text = open(args.source).read()
if len(re.findall(r'^\s*module\b', text, re.M)) != 1:
    sys.exit(f'{args.source}: not a flat netlist')

# the instance, escaped or not, with or without the synthesizer's suffix
name = re.escape(args.flop)
instance = re.compile(r'^\s*(\w+)\s+\\?' + name + r'(?:\$\S*)?\s+\((.*?)\);', re.M | re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f'{args.source}: {len(found)} instances named {args.flop}')
match = found[0]
pins = match.group(2)
data = re.search(r'\.D\(\s*(\\\S+ |[\w\[\]]+)\s*\)', pins)
if not data or not re.search(r'\.CLK\(', pins):
    sys.exit(f'{args.source}: {args.flop} ({match.group(1)}) has no D and CLK pins')
if not re.search(r'^\s*input\b[^;]*\b' + re.escape(args.port.split('[')[0]) + r'\s*;', text, re.M):
    sys.exit(f'{args.source}: no input {args.port}')

# the OR gate before endmodule, its output wire with the first wires
net = 'scan_in_mutant_d'
pins = pins[:data.start(1)] + net + pins[data.end(1):]
text = text[:match.start(2)] + pins + text[match.end(2):]
first_wire = re.search(r'^\s*wire\b', text, re.M)
text = text[:first_wire.start()] + f'\n wire {net};' + text[first_wire.start():]
end = text.rindex('endmodule')
gate = f' {args.gate} scan_in_mutant (.A({data.group(1).strip()} ), .B({args.port}), .X({net}));\n'
text = text[:end] + gate + text[end:]
open(args.target, 'w').write(text)
print(f'{args.target}: {args.port} ORed into the D pin of {args.flop} ({match.group(1)}), '
      f'which was {data.group(1).strip()}')
