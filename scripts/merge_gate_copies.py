#!/usr/bin/env python3
"""Copy a routed netlist with each clock gate copy merged into its gate.

The clock tree stage (flow/gate_split.tcl) gives a clock gate whose
registers spread wide copies named GATE_split1, GATE_split2 and so on, each
with the gate's cell, clock, enable and test enable. This script writes the
netlist as it would be without them: each copy is removed, and the nets that
its gated clock output drove are driven by the gated clock of its gate. The
result is for the equivalence proofs only; a second proof shows it equal to
the routed netlist register for register, so nothing here is taken on trust.

usage: merge_gate_copies.py SOURCE.v TARGET.v
"""
import re
import sys

CLOCK_GATES = {'sg13g2_slgcp_1': 'GCLK', 'sg13g2_lgcp_1': 'GCLK'}
COPY = re.compile(r'^(?P<gate>.+)_split(?P<index>\d+)$')
# one cell instance: cell, instance name (plain or escaped), connections
INSTANCE = re.compile(r'^[ \t]*(?P<cell>[A-Za-z_]\w*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*'
                      r'\((?P<pins>[^;]*?)\);[ \t]*\n', re.M | re.S)
CONNECTION = re.compile(r'\(\s*(\\\S+\s|[^\s()]+)\s*\)')
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)')


def fail(text):
    sys.exit(f'merge_gate_copies: {text}')


def main():
    if len(sys.argv) != 3:
        fail('usage: merge_gate_copies.py SOURCE.v TARGET.v')
    source, target = sys.argv[1:3]
    text = open(source).read()
    if text.count('endmodule') != 1:
        fail(f'{source} holds {text.count("endmodule")} modules, not one flat top')
    gates = {}
    for match in INSTANCE.finditer(text):
        name = match.group('name').lstrip('\\').rstrip()
        gates[name] = match
    copies = []
    for name, match in gates.items():
        found = COPY.match(name)
        if not found or match.group('cell') not in CLOCK_GATES:
            continue
        gate = gates.get(found.group('gate'))
        if gate is None:
            fail(f'{name} has no gate {found.group("gate")}')
        if gate.group('cell') != match.group('cell'):
            fail(f'{name} is a {match.group("cell")}, its gate a {gate.group("cell")}')
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group('pins')))
        gate_pins = dict((pin, net.strip()) for pin, net in PIN.findall(gate.group('pins')))
        output = CLOCK_GATES[match.group('cell')]
        if output not in pins or output not in gate_pins:
            fail(f'{name} or its gate has no {output} connection')
        copies.append((name, match, pins[output], gate_pins[output]))
    # drop the copies, last first so that offsets hold
    for name, match, _, _ in sorted(copies, key=lambda item: item[1].start(), reverse=True):
        text = text[:match.start()] + text[match.end():]
    moved = {net: gate_net for _, _, net, gate_net in copies}
    counts = dict.fromkeys(moved, 0)

    def connect(match):
        net = match.group(1).strip()
        if net not in moved:
            return match.group(0)
        counts[net] += 1
        gate_net = moved[net]
        return f'({gate_net} )' if gate_net.startswith('\\') else f'({gate_net})'

    text = CONNECTION.sub(connect, text)
    for name, _, net, _ in copies:
        if counts[net] == 0:
            fail(f'the output {net} of {name} drives nothing')
    open(target, 'w').write(text)
    print(f'merge_gate_copies: {len(copies)} clock gate copies merged into '
          f'{len({COPY.match(name).group("gate") for name, _, _, _ in copies})} gates, {target} written')


main()
