#!/usr/bin/env python3
"""Register and clock-gate activity of vimba_core over the all-acquiring window of the workload."""
import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
REGISTERS = {'$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe', '$sdffce',
             '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr'}
SRAM_MODELS = ['RM_IHPSG13_1P_core_behavioral_bm_bist.v', 'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v']
REFERENCE = re.compile(r'[A-Za-z_]\w*(\[\d+(:\d+)?\])*(\.[A-Za-z_]\w*(\[\d+(:\d+)?\])*)*')


class ActivityError(Exception):
    pass


def run(words, log, cwd=ROOT, timeout=1800):
    with open(log, 'w') as output:
        output.write(' '.join(str(word) for word in words) + '\n')
        output.flush()
        try:
            status = subprocess.run([str(word) for word in words], cwd=cwd, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ActivityError(f'{words[0]} took more than {timeout} s, see {log}')
        except FileNotFoundError:
            raise ActivityError(f'{words[0]} is not installed')
    if status != 0:
        tail = ''.join(open(log).readlines()[-15:])
        raise ActivityError(f'{words[0]} failed (exit {status}), see {log}:\n{tail}')


# sources of the working tree, or of a commit
def sources(out, revision):
    if not revision:
        design = json.load(open(ROOT / 'design.json'))
        return ROOT, [ROOT / name for name in design['files']]
    tree = out / 'source'
    design = json.loads(git_show(revision, 'design.json'))
    files = []
    for name in design['files']:
        path = tree / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(git_show(revision, name))
        files.append(path)
    return tree, files


def git_show(revision, name):
    result = subprocess.run(['git', 'show', f'{revision}:{name}'], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ActivityError(f'git show {revision}:{name}: {result.stderr.strip()}')
    return result.stdout


def rtl_digest(tree, files):
    digest = hashlib.sha256()
    for path in files:
        digest.update(f'{path.relative_to(tree)}\n'.encode() + hashlib.sha256(path.read_bytes()).digest())
    return digest.hexdigest()[:12]


# what the run was made from, for the tables generated from it
def provenance(revision, tree, files):
    commit = subprocess.run(['git', 'rev-parse', '--short', revision or 'HEAD'], cwd=ROOT, capture_output=True, text=True)
    if commit.returncode != 0:
        raise ActivityError(f'git rev-parse: {commit.stderr.strip()}')
    changed = False
    if not revision:
        changed = subprocess.run(['git', 'diff', '--quiet', 'HEAD', '--'] + [str(path.relative_to(ROOT)) for path in files],
                                 cwd=ROOT).returncode != 0
    return {'revision': revision or '', 'commit': commit.stdout.strip(), 'changed': changed,
            'rtl': rtl_digest(tree, files), 'tree': str(tree), 'files': [str(path.relative_to(tree)) for path in files]}


def plan_units(path):
    text = open(path).read()
    table = re.search(r'^(=+ +=+.*)\n(.*)\n\1\n(.*?)\n\1$', text, re.M | re.S)
    if not table or table.group(2).split()[0] != 'Unit':
        raise ActivityError(f'{path}: no unit table')
    units = [line.split()[0] for line in table.group(3).splitlines() if line and not line.startswith(' ')]
    if not units:
        raise ActivityError(f'{path}: the unit table is empty')
    return ['u_' + unit for unit in units]


def model_files(sram_dir, macros):
    files = [ROOT / 'tests/full_frame/kit_cells.v']
    files += [sram_dir / f'{name}.v' for name in macros if name.startswith('RM_')]
    for name in SRAM_MODELS:
        files.append(sram_dir / name)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise ActivityError(f'missing models: {", ".join(missing)}')
    return files


def modules_of(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path, errors='replace').read(), flags=re.S)
    return re.findall(r'^\s*module\s+(\w+)', re.sub(r'//[^\n]*', '', text), re.M)


# registers and gate instances from the elaborated RTL
def hierarchy(out, top, files, models):
    blackboxes = []
    for path in models:
        blackboxes += [word for name in modules_of(path) for word in ('--blackboxed-module', name)]
    netlist = out / 'rtl.json'
    script = out / 'rtl.ys'
    script.write_text(' '.join(['read_slang', '--keep-hierarchy', '--ignore-assertions', '--top', top] + blackboxes
                               + [str(path) for path in list(files) + list(models)]) + '\n'
                      + f'proc\nwrite_json {netlist}\n')
    run(['yosys', '-q', '-s', script], out / 'rtl.log')
    return json.load(open(netlist))['modules']


def registers_and_gates(modules, top, gate_module, units):
    registers, gates = [], []

    def visit(module_name, path):
        module = modules[module_name]
        for name, cell in sorted(module['cells'].items()):
            kind = cell['type']
            if kind in REGISTERS:
                if not name.startswith('$driver$') or not REFERENCE.fullmatch(name[8:]):
                    raise ActivityError(f'{".".join(path) or top}: register cell {name} does not name its variable')
                reference = '.'.join(path + [name[8:]])
                unit = path[0] if path and path[0] in units else 'top level'
                registers.append((unit, reference, len(cell['connections']['Q'])))
            elif kind in modules:
                if kind.split('$')[0] == gate_module:
                    gates.append('.'.join(path + [name]))
                else:
                    visit(kind, path + [name])

    if top not in modules:
        raise ActivityError(f'the elaborated design has no module {top}')
    visit(top, [])
    if not registers:
        raise ActivityError('no registers found')
    found = {unit for unit, _, _ in registers}
    missing = [unit for unit in units if unit not in found]
    if missing:
        raise ActivityError(f'no registers under {", ".join(missing)}')
    return registers, gates


# the probe, bound into the core, samples at the falling edge of clk and counts
# the rising edges within the window
def write_probe(path, top, registers, gates, units):
    lines = ['`timescale 1ns/1ps', 'module power_probe (input logic clk);',
             '  longint from_ns, to_ns, cycles = 0;',
             '  bit counting = 0;',
             f'  logic [{max(len(gates), 1) - 1}:0] enables_sampled;',
             f'  longint gate_high [{max(len(gates), 1)}];',
             f'  longint register_changes [{len(registers)}];',
             f'  longint unit_changes [{len(units) + 1}];',
             f'  bit unit_changed [{len(units) + 1}];']
    for index, (_, reference, bits) in enumerate(registers):
        lines.append(f'  logic [{bits - 1}:0] last_{index};')
    lines += ['', '  initial begin',
              '    if (!$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns))',
              '      $fatal(1, "power probe: +power_from_ns and +power_to_ns are required");',
              '    foreach (gate_high[index]) gate_high[index] = 0;',
              '    foreach (register_changes[index]) register_changes[index] = 0;',
              '    foreach (unit_changes[index]) unit_changes[index] = 0;']
    for reference, bits in sorted({(reference, bits) for _, reference, bits in registers}):
        lines.append(f'    if ($bits({reference}) != {bits}) $fatal(1, "power probe: {reference} is %0d bits, not {bits}",'
                     f' $bits({reference}));')
    lines += ['  end', '']
    lines.append('  always @(posedge clk) begin')
    lines.append('    counting = $realtime > from_ns && $realtime <= to_ns;')
    lines.append('    if (counting) begin')
    lines.append('      cycles++;')
    if gates:
        lines.append(f'      for (int index = 0; index < {len(gates)}; index++) gate_high[index] += enables_sampled[index];')
    lines += ['    end', '  end', '']
    lines.append('  always @(negedge clk) begin')
    for index, gate in enumerate(gates):
        lines.append(f'    enables_sampled[{index}] = {gate}.enable;')
    lines.append('    foreach (unit_changed[index]) unit_changed[index] = 0;')
    order = units + ['top level']
    for index, (unit, reference, bits) in enumerate(registers):
        lines.append(f'    if ({reference} !== last_{index}) begin')
        lines.append(f'      if (counting) register_changes[{index}]++;')
        lines.append(f'      unit_changed[{order.index(unit)}] = 1;')
        lines.append('    end')
        lines.append(f'    last_{index} = {reference};')
    lines.append('    if (counting) foreach (unit_changed[index]) unit_changes[index] += unit_changed[index];')
    lines += ['  end', '', '  final begin',
              '    $display("POWER window %0d %0d cycles %0d", from_ns, to_ns, cycles);']
    for index, unit in enumerate(order):
        lines.append(f'    $display("POWER unit {unit.replace(" ", "_")} %0d", unit_changes[{index}]);')
    for index, (_, reference, bits) in enumerate(registers):
        lines.append(f'    $display("POWER register {reference} {bits} %0d", register_changes[{index}]);')
    for index, gate in enumerate(gates):
        lines.append(f'    $display("POWER gate {gate} %0d", gate_high[{index}]);')
    lines += ['  end', 'endmodule', '', f'bind {top} power_probe power_probe (.clk(clk));', '']
    path.write_text('\n'.join(lines))


def build(out, tree, files, models, bench, probe, threads):
    objects = out / 'obj'
    words = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', threads, '--build-jobs', threads,
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTITOP', '-DFUNCTIONAL', '--x-initial', 'unique',
             '--x-assign', 'unique', '--top-module', bench['top'], '-O1', '--Mdir', objects, '-o', 'bench']
    words += [f'-I{ROOT / folder}' for folder in bench['inc']] + [f'-I{tree / "rtl"}']
    words += list(models) + list(files) + [ROOT / name for name in bench['files']] + [probe]
    run(words, out / 'build.log')
    return objects / 'bench'


def simulate(out, binary, period, window):
    log = out / 'run.log'
    run([binary, '+verilator+seed+1', '+test=workload', f'+period_ns={period}', f'+power_from_ns={window[0]}',
         f'+power_to_ns={window[1]}'], log)
    text = open(log).read()
    if not re.search(r'^BENCH PASS$', text, re.M):
        raise ActivityError(f'the workload did not pass, see {log}')
    figures = {name: int(value) for name, value in re.findall(r'^FIGURE (\w+) (-?\d+)$', text, re.M)}
    if 'all_acquiring_ns' not in figures or 'first_lock_ns' not in figures:
        raise ActivityError(f'{log}: the workload printed no window figures')
    return text, (figures['all_acquiring_ns'], figures['first_lock_ns'])


def results(text, registers, gates, units):
    found = re.search(r'^POWER window (\d+) (\d+) cycles (\d+)$', text, re.M)
    if not found:
        raise ActivityError('the probe printed no window')
    cycles = int(found.group(3))
    if cycles == 0:
        raise ActivityError('the window holds no clk cycle')
    unit_changes = {name.replace('_', ' ') if name == 'top_level' else name: int(count)
                    for name, count in re.findall(r'^POWER unit (\S+) (\d+)$', text, re.M)}
    register_changes = {(name, int(bits)): int(count)
                        for name, bits, count in re.findall(r'^POWER register (\S+) (\d+) (\d+)$', text, re.M)}
    gate_high = {name: int(count) for name, count in re.findall(r'^POWER gate (\S+) (\d+)$', text, re.M)}
    if len(register_changes) != len(registers) or len(gate_high) != len(gates) or len(unit_changes) != len(units) + 1:
        raise ActivityError('the probe did not report every register, gate and unit')
    return cycles, unit_changes, register_changes, gate_high


def report(out, cycles, window, registers, gates, units, unit_changes, register_changes, gate_high):
    print(f'window {window[0]} to {window[1]} ns, {cycles} clk cycles')
    print()
    print(f'{"unit":<16}{"registers":>10}{"bits":>8}{"changed":>10}{"per bit":>10}')
    rows = []
    for unit in units + ['top level']:
        own = [(reference, bits) for name, reference, bits in registers if name == unit]
        bits = sum(size for _, size in own)
        changed = unit_changes[unit] / cycles
        weighted = sum(size * register_changes[(reference, size)] for reference, size in own) / (bits * cycles) if bits else 0.0
        rows.append((unit, len(own), bits, unit_changes[unit], changed, weighted))
        print(f'{unit:<16}{len(own):>10}{bits:>8}{100 * changed:>9.1f}%{100 * weighted:>9.1f}%')
    with open(out / 'activity.tsv', 'w') as table:
        table.write('unit\tregisters\tbits\tcycles\tchanged_cycles\tchanged\tbit_weighted\n')
        for unit, count, bits, changes, changed, weighted in rows:
            table.write(f'{unit}\t{count}\t{bits}\t{cycles}\t{changes}\t{changed:.6f}\t{weighted:.6f}\n')
    with open(out / 'registers.tsv', 'w') as table:
        table.write('unit\tregister\tbits\tchanged_cycles\tchanged\n')
        for unit, reference, bits in registers:
            changes = register_changes[(reference, bits)]
            table.write(f'{unit}\t{reference}\t{bits}\t{changes}\t{changes / cycles:.6f}\n')
    print()
    print(f'{"clock gate":<40}{"enable high":>12}')
    with open(out / 'gates.tsv', 'w') as table:
        table.write('gate\thigh_cycles\tduty\n')
        for gate in gates:
            duty = gate_high[gate] / cycles
            table.write(f'{gate}\t{gate_high[gate]}\t{duty:.6f}\n')
            print(f'{gate:<40}{100 * duty:>11.1f}%')
    if not gates:
        print('none')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=pathlib.Path)
    parser.add_argument('--revision', help='take the RTL of this commit instead of the working tree')
    parser.add_argument('--top', default='vimba_core')
    parser.add_argument('--gate-module', default='vimba_clock_gate')
    parser.add_argument('--plan', default=ROOT / 'doc/plan/units.rst', type=pathlib.Path)
    parser.add_argument('--sram-models', type=pathlib.Path,
                        default=pathlib.Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref/sg13g2_sram/verilog')
    parser.add_argument('--window', nargs=2, type=int, default=[86131, 12062139], metavar=('FROM_NS', 'TO_NS'))
    parser.add_argument('--threads', default='4')
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        started = time.time()
        units = plan_units(arguments.plan)
        tree, files = sources(out, arguments.revision)
        record = provenance(arguments.revision, tree, files)
        design = json.load(open(ROOT / 'design.json'))
        models = model_files(arguments.sram_models, design['macros'])
        period = next(clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'clk')

        modules = hierarchy(out, arguments.top, files, models)
        registers, gates = registers_and_gates(modules, arguments.top, arguments.gate_module, units)
        probe = out / 'power_probe.sv'
        write_probe(probe, arguments.top, registers, gates, units)
        print(f'registers: {len(registers)} ({sum(bits for _, _, bits in registers)} bits), '
              f'clock gates: {len(gates)}, listed in {time.time() - started:.0f} s')

        started = time.time()
        binary = build(out, tree, files, models, design['bench'], probe, arguments.threads)
        print(f'build: {time.time() - started:.0f} s')

        window = tuple(arguments.window)
        started = time.time()
        text, figures = simulate(out, binary, period, window)
        if figures != window:
            print(f'the workload put the window at {figures[0]} to {figures[1]} ns, so it runs again with that window')
            window = figures
            text, figures = simulate(out, binary, period, window)
            if figures != window:
                raise ActivityError(f'the window moved again, to {figures[0]} to {figures[1]} ns')
        print(f'workload: {time.time() - started:.0f} s')
        print()
        cycles, unit_changes, register_changes, gate_high = results(text, registers, gates, units)
        report(out, cycles, window, registers, gates, units, unit_changes, register_changes, gate_high)
        record.update(window=list(window), cycles=cycles)
        (out / 'run.json').write_text(json.dumps(record, indent=1) + '\n')
    except (ActivityError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f'power activity: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
