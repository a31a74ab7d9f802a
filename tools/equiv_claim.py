#!/usr/bin/env python3
"""Check what an eqcheck run proved: one free input of the design against the RTL, or
(--copies) a netlist against the same netlist with its clock gate copies merged."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--job', required=True)
parser.add_argument('--reference', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--report', required=True)
parser.add_argument('--free', help='input that no held value or reference logic may touch')
parser.add_argument('--copies', action='store_true',
                    help='a paired job of two netlists, where the second holds copies of clock gates')
parser.add_argument('--hold', action='append', default=[], help='NAME=VALUE, every input that the job holds')
parser.add_argument('--expect', choices=('equivalent', 'different'), default='equivalent')
args = parser.parse_args()
if bool(args.free) == args.copies:
    parser.error('give either --free or --copies')
failures = []


def top_inputs(path):
    text = open(path).read()
    head = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
    widths = {}
    for width, names in re.findall(r'^\s*input\s+(?:\[(\d+):0\]\s*)?([^;]+);', text[head.end():], re.M):
        for name in names.split(','):
            widths[name.strip()] = int(width or 0) + 1
    return text, head, widths


# the job holds exactly the named inputs
job = open(args.job).read()
constants = re.search(r'^constants:\s*\{(.*)\}\s*$', job, re.M)
held = {}
for pair in (constants.group(1).split(',') if constants else []):
    if pair.strip():
        name, value = pair.split(':')
        held[name.strip().strip("'")] = value.strip()
wanted = dict(item.split('=') for item in args.hold)
if not constants or held != wanted:
    failures.append(f'{args.job} holds {held}, not {wanted}')
if args.free and args.free in held:
    failures.append(f'{args.job} holds {args.free}')
if args.copies and not re.search(r'^registers:\s*paired\s*$', job, re.M):
    failures.append(f'{args.job} does not pair registers')

if args.free:
    # an input of both designs, read by the netlist on every bit and by the reference nowhere
    reference, head, inputs = top_inputs(args.reference)
    if args.free not in inputs:
        failures.append(f'{args.reference} has no input {args.free}')
    body = re.sub(r'^\s*(?:input|wire)\b[^;]*\b' + re.escape(args.free) + r'\s*;', '', reference[head.end():],
                  flags=re.M)
    if re.search(r'(?<![\w\\$])' + re.escape(args.free) + r'\b', body):
        failures.append(f'{args.reference} reads {args.free}, so the proof says nothing of it')
    netlist, _, netlist_inputs = top_inputs(args.netlist)
    width = netlist_inputs.get(args.free)
    if width is None:
        failures.append(f'{args.netlist} has no input {args.free}')
    else:
        read = {int(bit or 0) for bit in re.findall(r'\(\s*' + re.escape(args.free) + r'(?:\[(\d+)\])?\s*\)', netlist)}
        unread = sorted(set(range(width)) - read)
        if unread:
            failures.append(f'{args.netlist} reads no {args.free}[{unread[0]}]')

# the verdict and what it assumed
report = json.load(open(args.report))
verdict, code = report.get('verdict'), report.get('exit_code')
comparison = report.get('comparison', {})
counted = report.get('counted', {})
registers = report.get('registers', {})
assumed = [line for line in report.get('assumes', []) if line.startswith('inputs held at constants:')]
stated = ['inputs held at constants: ' + ', '.join(f'{name}={value}' for name, value in wanted.items())] if wanted else []
reasons = [reason.get('code') for reason in report.get('reasons', [])]
if args.expect == 'equivalent':
    if verdict != 'EQUIVALENT' or code != 0:
        failures.append(f'{args.report}: {verdict} (exit {code})')
    if comparison.get('differences_found') != 0 or not comparison.get('compare_points_compared') or \
            comparison.get('compare_points_compared') != comparison.get('compare_points_comparable'):
        failures.append(f'{args.report}: compared {comparison.get("compare_points_compared")} of '
                        f'{comparison.get("compare_points_comparable")} points')
    if assumed != stated or (args.free and any(args.free in line for line in report.get('assumes', []))):
        failures.append(f'{args.report} assumes {report.get("assumes")}')
    if args.copies and (not registers.get('paired') or registers.get('unpaired') != [0, 0]):
        failures.append(f'{args.report}: registers {registers}')
elif args.copies:
    # a copy that is not its gate's copy leaves registers without a partner (exit 2), or differs (exit 1)
    if verdict == 'EQUIVALENT' or not ((code == 1 and comparison.get('differences_found')) or
                                       (code == 2 and 'unmatched-registers' in reasons)):
        failures.append(f'{args.report}: {verdict} (exit {code}, {reasons}), not a refused copy')
elif verdict != 'NOT-EQUIVALENT' or code != 1 or not comparison.get('differences_found'):
    failures.append(f'{args.report}: {verdict} (exit {code}), not a difference')

if failures:
    print('\n'.join(f'FAIL {text}' for text in failures))
    sys.exit(1)
if args.copies and args.expect == 'equivalent':
    print(f'PASS {args.netlist} equals {args.reference} register by register: {registers.get("paired")} registers '
          f'paired, {registers.get("clones")} clock gate copies, {comparison.get("compare_points_compared")} points')
elif args.copies:
    print(f'PASS {args.netlist} is refused against {args.reference}: {verdict} (exit {code}, {", ".join(reasons)})')
elif args.expect == 'equivalent':
    print(f'PASS {args.free} free, {", ".join(args.hold)}: {args.netlist} equals the RTL, which reads no '
          f'{args.free}, at {counted.get("outputs_compared")} outputs and {counted.get("box_pins_compared")} macro '
          f'pins from reset on ({report.get("claim", "").split(",")[0]})')
else:
    difference = comparison['differences'][0]
    print(f'PASS {args.netlist} differs from the RTL at {difference.get("golden")} after '
          f'{difference.get("frames")} frames ({report.get("why")})')
