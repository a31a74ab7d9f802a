#!/usr/bin/env python3
"""Flat setup and hold of vimba_chip with u_core, in every mode and corner."""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MODES = ['func', 'shift', 'mbist', 'capture']
CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']
LEVELS = {'core': ('vimba_core', 'build/vimba_core/final.def'), 'chip': ('vimba_chip', 'build/vimba_chip/final.def')}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def top_module(netlist):
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r'\s*module\s+(\S+?)\s*\(', line)
            if match:
                return match.group(1)
    return None


def freshness(run, def_key, def_path):
    # by the DEF's hash in the run's report, else, while the run is still going, by time
    report = run / 'report.json'
    if report.exists():
        inputs = json.load(open(report)).get('inputs', {})
        if def_key in inputs:
            return inputs[def_key] == sha256(def_path), 'report inputs'
    started = run / '.signoff'
    stamp = (started if started.exists() else run / 'layout' / 'final.v').stat().st_mtime
    return stamp >= def_path.stat().st_mtime, 'run started after the DEF was written'


def choose_run(root, signoff_dir, level, named):
    module, def_key = LEVELS[level]
    def_path = root / def_key
    if not def_path.exists():
        return None, f'{def_key} does not exist'
    if named:
        runs = [signoff_dir / named]
    else:
        runs = sorted((run for run in signoff_dir.iterdir() if (run / 'layout' / 'final.v').exists()
                       and (run / 'parasitics').is_dir()), key=lambda run: run.stat().st_mtime, reverse=True)
    found = []
    for run in runs:
        netlist = run / 'layout' / 'final.v'
        if not netlist.exists() or top_module(netlist) != module:
            continue
        if not any((run / 'parasitics').glob('*.spef')):
            continue
        fresh, basis = freshness(run, def_key, def_path)
        found.append((fresh, run, basis))
    if not found:
        return None, f'no sign-off run under {signoff_dir} holds parasitics of {module}'
    fresh = [entry for entry in found if entry[0]]
    return (fresh or found)[0], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--root', default='.')
    parser.add_argument('--signoff-dir', default='build/signoff')
    parser.add_argument('--core-run', help='sign-off run of vimba_core, by folder name')
    parser.add_argument('--chip-run', help='sign-off run of vimba_chip, by folder name')
    parser.add_argument('--sdc', default='constraints/vimba_chip.sdc')
    parser.add_argument('--script', default='flow/flat_timing.tcl')
    parser.add_argument('--modes', nargs='+', default=MODES)
    parser.add_argument('--corners', nargs='+', default=CORNERS)
    parser.add_argument('--timer', default='sta -no_init -no_splash -exit',
                        help='OpenSTA command that runs the Tcl file given as its last word')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--out', default='build/targets/flat')
    args = parser.parse_args()

    root = Path(args.root).resolve()
    signoff_dir = root / args.signoff_dir
    out = root / args.out
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # netlist and parasitics of each level, from one sign-off run each
    runs = {}
    for level, named in (('core', args.core_run), ('chip', args.chip_run)):
        choice, error = choose_run(root, signoff_dir, level, named) if signoff_dir.is_dir() else \
            (None, f'{signoff_dir} does not exist')
        if error:
            problems.append(f'{level}: {error}; the sign-off run of each level writes its parasitics')
            continue
        fresh, run, basis = choice
        runs[level] = run
        print(f'{level}: {run.relative_to(root)} ({"on the present layout" if fresh else "STALE"}, by {basis})')
        if not fresh:
            problems.append(f'{level}: the parasitics of {run.name} are older than {LEVELS[level][1]}')

    results = {}
    if len(runs) == 2:
        for corner in args.corners:
            spefs = {level: runs[level] / 'parasitics' / f'{corner}.spef' for level in runs}
            missing = [str(path.relative_to(root)) for path in spefs.values() if not path.exists()]
            for mode in args.modes:
                if missing:
                    results[mode, corner] = {'error': f'no SPEF: {", ".join(missing)}'}
                    continue
                environment = dict(os.environ, FLAT_CORNER=corner, SIGNOFF_MODE=mode,
                                   FLAT_SDC=str(root / args.sdc), FLAT_REPORT_DIR=str(out),
                                   FLAT_CHIP_NETLIST=str(runs['chip'] / 'layout' / 'final.v'),
                                   FLAT_CORE_NETLIST=str(runs['core'] / 'layout' / 'final.v'),
                                   FLAT_CHIP_SPEF=str(spefs['chip']), FLAT_CORE_SPEF=str(spefs['core']))
                log = out / f'flat_{mode}_{corner}.log'
                command = shlex.split(args.timer) + [str(root / args.script)]
                try:
                    with open(log, 'w') as stream:
                        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                                timeout=args.timeout, cwd=out).returncode
                except subprocess.TimeoutExpired:
                    results[mode, corner] = {'error': f'timed out after {args.timeout} s'}
                    continue
                except OSError as error:
                    results[mode, corner] = {'error': f'cannot start {command[0]}: {error}'}
                    continue
                text = log.read_text()
                figures = {}
                for side, value in re.findall(r'^worst slack (max|min) (\S+)', text, re.M):
                    figures[f'wns_{side}'] = float(value)
                for side, value in re.findall(r'^tns (max|min) (\S+)', text, re.M):
                    figures[f'tns_{side}'] = float(value)
                unannotated = re.search(r'^Found (\d+) unannotated drivers', text, re.M)
                errors = re.findall(r'^(?:Error|\[ERROR).*$', text, re.M)
                if status != 0 or errors or len(figures) != 4:
                    reason = errors[0] if errors else f'exit {status}, {len(figures)} of 4 figures'
                    results[mode, corner] = {'error': f'{reason} (see {log.relative_to(root)})'}
                    continue
                figures['unannotated'] = int(unannotated.group(1)) if unannotated else None
                results[mode, corner] = figures
                print(f'{mode} {corner}: setup {figures["wns_max"]:.3f} ns, hold {figures["wns_min"]:.3f} ns', flush=True)

    # one table of every mode and corner
    print()
    print(f'{"mode":8} {"corner":17} {"setup WNS":>10} {"setup TNS":>10} {"hold WNS":>9} {"hold TNS":>9}  note')
    for mode in args.modes:
        for corner in args.corners:
            result = results.get((mode, corner), {'error': 'not run, for want of parasitics' if len(runs) < 2 else 'not run'})
            if 'error' in result:
                print(f'{mode:8} {corner:17} {"-":>10} {"-":>10} {"-":>9} {"-":>9}  {result["error"]}')
                problems.append(f'{mode} {corner}: {result["error"]}')
                continue
            note = f'{result["unannotated"]} drivers without parasitics'
            print(f'{mode:8} {corner:17} {result["wns_max"]:10.3f} {result["tns_max"]:10.3f} '
                  f'{result["wns_min"]:9.3f} {result["tns_min"]:9.3f}  {note}')
            for side, word in (('max', 'setup'), ('min', 'hold')):
                if result[f'wns_{side}'] < 0:
                    problems.append(f'{mode} {corner}: {word} slack {result[f"wns_{side}"]:.3f} ns '
                                    f'(paths in {args.out}/{word}_{mode}_{corner}.rpt)')
    print()
    for problem in problems:
        print('FAIL', problem)
    print(f'flat timing: {len(problems)} failures')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
