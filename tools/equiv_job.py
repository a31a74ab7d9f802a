#!/usr/bin/env python3
"""Write the equivalence job for a netlist of the layout flow against the RTL, or against
the same netlist without its clock gate copies."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument('--reference', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--hints', help='folder of the synthesis stages, for a proof against the RTL')
parser.add_argument('--paired', action='store_true',
                    help='two netlists, register by register, where the second may hold copies of clock gates')
parser.add_argument('--lib', action='append', required=True)
parser.add_argument('--top', default='vimba_core')
parser.add_argument('--clock', action='append', default=[])
parser.add_argument('--hold', action='append', default=[], help='NAME=VALUE')
parser.add_argument('--reset', action='append', default=[], help='NAME=VALUE')
parser.add_argument('--reset-cycles', default='2')
parser.add_argument('--threads', default='4')
parser.add_argument('--wall', default='1800')
parser.add_argument('--report', required=True)
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

boxes = args.reference + '.boxes'
held = ', '.join(item.replace('=', ': ') for item in args.hold)
reset = ', '.join(item.replace('=', ': ') for item in args.reset)
head = [
    'input_paths:',
    f"  - ['{args.reference}', '{boxes}']",
    f"  - ['{args.netlist}', '{boxes}']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    'liberty_files: [' + ', '.join(f"'{lib}'" for lib in args.lib) + ']',
]
clocks = 'clock: [' + ', '.join(f"'{clock}'" for clock in args.clock) + ']'
if args.paired:
    if args.hints:
        parser.error('a paired job of two netlists takes no hints')
    lines = head + [
        'registers: paired',
        'cloned_gates: allow',
        clocks,
        'control_rule: off',
        f'constants: {{{held}}}',
        f'threads: {args.threads}',
    ]
else:
    if not args.hints:
        parser.error('a job against the RTL needs --hints')
    lines = head + [
        'mode: replace',
        'golden_x: free',
        'coarse_cells: true',
        clocks,
        'control_rule: off',
        f'constants: {{{held}}}',
        f'reset: {{{reset}}}',
        f'reset_cycles: {args.reset_cycles}',
        f'threads: {args.threads}',
        f"hints: ['{args.hints}']",
    ]
lines += [
    f'budget_wall_s: {args.wall}',
    f"report_json: '{args.report}'",
]
with open(args.output, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
