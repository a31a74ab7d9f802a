#!/usr/bin/env python3
"""Manifest of the hand-off folder, and the checks on the views in it."""
import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

MANIFEST = 'MANIFEST.json'

# SDC 2.1, with the Tcl that the timer writes around it
SDC_COMMANDS = {
    'all_clocks', 'all_inputs', 'all_outputs', 'all_registers', 'create_clock', 'create_generated_clock',
    'create_voltage_area', 'current_design', 'current_instance', 'get_cells', 'get_clocks', 'get_lib_cells',
    'get_lib_pins', 'get_libs', 'get_nets', 'get_pins', 'get_ports', 'group_path', 'set_case_analysis',
    'set_clock_gating_check', 'set_clock_groups', 'set_clock_latency', 'set_clock_sense', 'set_clock_transition',
    'set_clock_uncertainty', 'set_data_check', 'set_disable_timing', 'set_drive', 'set_driving_cell',
    'set_false_path', 'set_fanout_load', 'set_hierarchy_separator', 'set_ideal_latency', 'set_ideal_network',
    'set_ideal_transition', 'set_input_delay', 'set_input_transition', 'set_level_shifter_strategy',
    'set_level_shifter_threshold', 'set_load', 'set_logic_dc', 'set_logic_one', 'set_logic_zero', 'set_max_area',
    'set_max_capacitance', 'set_max_delay', 'set_max_dynamic_power', 'set_max_fanout', 'set_max_leakage_power',
    'set_max_time_borrow', 'set_max_transition', 'set_min_capacitance', 'set_min_delay', 'set_min_porosity',
    'set_min_pulse_width', 'set_multicycle_path', 'set_operating_conditions', 'set_output_delay',
    'set_port_fanout_number', 'set_propagated_clock', 'set_resistance', 'set_sense', 'set_timing_derate',
    'set_units', 'set_voltage', 'set_wire_load_min_block_size', 'set_wire_load_mode', 'set_wire_load_model',
    'set_wire_load_selection_group', 'sdc_version', 'list',
}

TIMING = re.compile(r'^handoff timing (\w+): setup (\S+) (\S+), hold (\S+) (\S+)$', re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def folder_files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob('*')
                  if path.is_file() and path.name != MANIFEST)


def git(*words):
    result = subprocess.run(['git', *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'handoff manifest: git {" ".join(words)} failed: {result.stderr.strip()}')
    return result.stdout


def signoff_run(level, report):
    path = Path(report)
    entry = {'level': level, 'report': report}
    if not path.exists():
        entry['verdict'] = 'MISSING'
        entry['note'] = f'{report} does not exist, so no sign-off run of {level} is on record'
        return entry, {}
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        entry['verdict'] = 'UNREADABLE'
        entry['note'] = f'{report} cannot be read: {error}'
        return entry, {}
    entry['verdict'] = data.get('verdict', 'NONE')
    for key in ('name', 'top', 'version', 'release', 'not_run'):
        entry[key] = data.get(key)
    entry['report_sha256'] = sha256(path)
    entry['report_written'] = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc) \
        .isoformat(timespec='seconds')
    inputs = data.get('inputs', {})
    if not isinstance(inputs, dict) or not inputs:
        entry['note'] = f'{report} lists no inputs, so it cannot tie its verdict to these files'
        inputs = {}
    changed = []
    for name, digest in sorted(inputs.items()):
        if not Path(name).exists():
            changed.append(f'{name} (missing)')
        elif sha256(name) != digest:
            changed.append(name)
    entry['inputs_checked'] = len(inputs)
    entry['inputs_changed'] = changed
    if entry['verdict'] != 'PASS':
        entry.setdefault('note', f'the sign-off run of {level} did not pass')
    elif changed:
        entry['note'] = f'{len(changed)} of the inputs that the run of {level} judged have changed since'
    return entry, inputs


def write(args):
    folder = Path(args.folder)
    sources = {}
    for number, line in enumerate(Path(args.sources).read_text().splitlines(), 1):
        fields = line.split('\t')
        if len(fields) != 3:
            sys.exit(f'handoff manifest: {args.sources}:{number}: want FILE, SOURCE and METHOD, got {line!r}')
        sources[fields[0]] = {'source': fields[1], 'method': fields[2]}

    present = folder_files(folder)
    unsourced = [name for name in present if name not in sources]
    absent = [name for name in sources if name not in present]
    if unsourced or absent:
        for name in unsourced:
            print(f'handoff manifest: {name} has no source in {args.sources}')
        for name in absent:
            print(f'handoff manifest: {name} is in {args.sources} but not in {folder}')
        sys.exit(1)

    runs, judged = [], {}
    for item in args.report:
        level, _, report = item.partition('=')
        entry, inputs = signoff_run(level, report)
        runs.append(entry)
        judged[level] = inputs
        print(f'sign-off of {level}: {entry["verdict"]}' + (f' ({entry["note"]})' if 'note' in entry else ''))

    files = []
    for name in present:
        path = folder / name
        digest = sha256(path)
        entry = {'file': name, 'size': path.stat().st_size, 'sha256': digest, **sources[name]}
        # the levels whose sign-off run judged this very content
        entry['judged_by'] = [level for level, inputs in judged.items()
                              if inputs.get(sources[name]['source']) == digest]
        files.append(entry)

    status = git('status', '--porcelain')
    manifest = {
        'written_by': 'scripts/handoff_manifest.py',
        'commit': git('rev-parse', 'HEAD').strip(),
        'dirty': bool(status.strip()),
        'changes': status.splitlines(),
        'signoff': runs,
        'summary': {'files': len(files), 'bytes': sum(entry['size'] for entry in files)},
        'files': files,
    }
    (folder / MANIFEST).write_text(json.dumps(manifest, indent=1) + '\n')
    summary = manifest['summary']
    print(f'handoff manifest: {summary["files"]} files, {summary["bytes"]} bytes, commit {manifest["commit"][:12]}'
          + (' with local changes' if manifest['dirty'] else ''))
    return 0


def check(args):
    folder = Path(args.folder)
    try:
        manifest = json.loads((folder / MANIFEST).read_text())
        listed = {entry['file']: entry for entry in manifest['files']}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL {folder / MANIFEST} cannot be read: {error}')
        return 1
    problems = []
    for name, entry in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            problems.append(f'MISSING {name}')
        elif path.stat().st_size != entry['size'] or sha256(path) != entry['sha256']:
            problems.append(f'CHANGED {name}')
    for name in folder_files(folder):
        if name not in listed:
            problems.append(f'UNLISTED {name}')
    for problem in problems:
        print(problem)
    print(f'handoff check: {len(listed)} files listed, {len(problems)} problems')
    return 1 if problems else 0


def strip_braces(text):
    while True:
        stripped = re.sub(r'\{[^{}]*\}', '{}', text)
        if stripped == text:
            return text
        text = stripped


def logical_lines(text):
    # (first line number, command) with the backslash continuations joined
    start, parts = None, []
    for number, line in enumerate(text.splitlines(), 1):
        start = start or number
        if line.endswith('\\'):
            parts.append(line[:-1])
            continue
        yield start, ' '.join(parts + [line])
        start, parts = None, []
    if parts:
        yield start, ' '.join(parts)


def sdc(args):
    problems = []
    for name in args.files:
        try:
            text = Path(name).read_text()
        except OSError as error:
            problems.append(f'{name}: cannot be read: {error}')
            continue
        commands = 0
        for number, line in logical_lines(text):
            line = strip_braces(line.strip())
            if not line or line.startswith('#'):
                continue
            commands += 1
            words = [line.split()[0]] + re.findall(r'\[\s*([^\s\]]+)', line)
            for word in words:
                if word == 'source':
                    problems.append(f'{name}:{number}: sources another file')
                elif word not in SDC_COMMANDS:
                    problems.append(f'{name}:{number}: calls {word}, which is no SDC command')
        if not commands:
            problems.append(f'{name}: holds no command')
    for problem in problems:
        print('FAIL', problem)
    print(f'plain SDC: {len(args.files)} files, {len(problems)} problems')
    return 1 if problems else 0


def readback(args):
    problems = []
    texts = []
    for name in (args.written, args.read):
        try:
            texts.append(Path(name).read_text())
        except OSError as error:
            print(f'FAIL {name} cannot be read: {error}')
            return 1
    written, read = texts

    reading = re.search(r'^handoff: reading .*?^handoff: constraints read$', read, re.M | re.S)
    if not reading:
        problems.append(f'{args.read} does not show the constraints read to their end')
    else:
        for line in reading.group(0).splitlines():
            if re.match(r'\[?(WARNING|ERROR)|Error', line):
                problems.append(f'{args.read}: {line.strip()}')

    expected = {match[0]: [float(value) for value in match[1:]] for match in TIMING.findall(written)}
    found = {match[0]: [float(value) for value in match[1:]] for match in TIMING.findall(read)}
    if not expected:
        problems.append(f'{args.written} holds no timing of the writing session')
    for scene, values in expected.items():
        if scene not in found:
            problems.append(f'{args.read} holds no timing at {scene}')
            continue
        labels = ('setup WNS', 'setup TNS', 'hold WNS', 'hold TNS')
        for label, before, after in zip(labels, values, found[scene]):
            if abs(before - after) > args.tolerance:
                problems.append(f'{scene} {label} {after:.4f} ns read back, {before:.4f} ns as written')
    for problem in problems:
        print('FAIL', problem)
    print(f'read-back of {args.read}: {len(problems)} problems')
    return 1 if problems else 0


def table(args):
    manifest = json.load(open(Path(args.folder) / 'MANIFEST.json'))
    rows = [(entry['file'], f"{entry['size']:,}", entry['sha256']) for entry in manifest['files']]
    heads = ('File', 'Bytes', 'SHA-256')
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(3)]
    rule = ' '.join('=' * width for width in widths)
    print(textwrap.fill(f"The table is written by ``scripts/handoff_manifest.py table`` from the manifest of commit "
                        f"{manifest['commit'][:12]}{' (with local changes)' if manifest['dirty'] else ''}, "
                        f"{manifest['summary']['files']} files and {manifest['summary']['bytes']:,} bytes.", 76))
    print()
    print(rule)
    print(' '.join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print(' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('write', help='list every file with its size, hash and source, the commit and '
                                  'the verdict of each sign-off run')
    command.add_argument('folder')
    command.add_argument('--sources', required=True, help='lines of FILE, SOURCE and METHOD, by tabs')
    command.add_argument('--report', action='append', default=[], help='LEVEL=REPORT.json of its sign-off run')
    command.set_defaults(run=write)
    command = commands.add_parser('check', help='fail on a listed file that is missing or changed, or a file '
                                  'that is not listed')
    command.add_argument('folder')
    command.set_defaults(run=check)
    command = commands.add_parser('sdc', help='fail on anything but standard SDC commands')
    command.add_argument('files', nargs='+')
    command.set_defaults(run=sdc)
    command = commands.add_parser('readback', help='fail where the read-back session warned or timed otherwise '
                                  'than the writing one')
    command.add_argument('written')
    command.add_argument('read')
    command.add_argument('--tolerance', type=float, default=0.001, help='ns')
    command.set_defaults(run=readback)
    command = commands.add_parser('table', help="the files, sizes and hashes of a manifest as a reStructuredText table")
    command.add_argument('folder')
    command.set_defaults(run=table)
    args = parser.parse_args()
    return args.run(args)


if __name__ == '__main__':
    sys.exit(main())
