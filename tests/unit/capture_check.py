#!/usr/bin/env python3
"""Runs capture_tb with a random tracking and FFT agent and compares port A writes, flags and
overruns cycle by cycle with model/capture.py."""

import argparse
import collections
import os
import pathlib
import random
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import simulator  # noqa: E402
sys.path.insert(0, str(ROOT / "model"))

import capture  # noqa: E402

simulator_command = simulator.command

PORTS = ("V", "R", "L", "A", "S", "E")


class Schedule:
    """Pending inputs by cycle, at most one per port and cycle."""

    def __init__(self):
        self.events = collections.defaultdict(dict)

    def add(self, cycle, kind, *fields):
        while kind in self.events[cycle]:
            cycle += 1
        self.events[cycle][kind] = fields
        return cycle

    def pop(self, cycle):
        return self.events.pop(cycle, {})


def generate(seed, cycles):
    rng = random.Random(seed)
    model = [capture.CaptureChannel() for _ in range(8)]
    schedule = Schedule()
    records = []
    expected = []
    enable = 0xFF
    guards = [rng.randrange(4) for _ in range(8)]
    for n in range(8):
        model[n].guard = guards[n]
    schedule.add(1, "E", enable, sum(g << (2 * n) for n, g in enumerate(guards)))
    for n in range(8):
        schedule.add(rng.randrange(2, 400), "A", n, 1, 0)
    release_due = [False] * 8
    disabled_until = [0] * 8
    sample = None
    flags = (0, 0, 0)
    current_enable = 0

    for cycle in range(1, cycles + 1):
        # random traffic and disturbances for this cycle
        if rng.random() < 0.6:
            schedule.add(cycle, "V", rng.randrange(8), rng.randrange(256), rng.randrange(256))
        if rng.random() < 1 / 2000:
            schedule.add(cycle, "S", rng.randrange(8), rng.randrange(2))
        if rng.random() < 1 / 50000:
            n = rng.randrange(8)
            schedule.add(cycle, "L", n, rng.randrange(model[n].n))
        if rng.random() < 1 / 60000:
            n = rng.randrange(8)
            schedule.add(cycle, "A", n, 0, rng.randrange(model[n].n))
        if rng.random() < 1 / 80000:
            schedule.add(cycle, "A", rng.randrange(8), 1, 0)
        if rng.random() < 1 / 20000:
            schedule.add(cycle, "R", rng.randrange(8), rng.randrange(2))
        if rng.random() < 1 / 100000:
            n = rng.randrange(8)
            enable &= ~(1 << n)
            disabled_until[n] = cycle + rng.randrange(1000, 5000)
            schedule.add(cycle, "E", enable, sum(g << (2 * k) for k, g in enumerate(guards)))
        for n in range(8):
            if disabled_until[n] and cycle >= disabled_until[n]:
                disabled_until[n] = 0
                enable |= 1 << n
                guards[n] = rng.randrange(4)
                schedule.add(cycle, "E", enable, sum(g << (2 * k) for k, g in enumerate(guards)))
                schedule.add(cycle + rng.randrange(1, 50), "A", n, 1, 0)

        events = schedule.pop(cycle)
        for kind in PORTS:
            if kind in events:
                records.append(" ".join(str(x) for x in (kind, cycle) + events[kind] + (0,) * (4 - len(events[kind]))))

        # configuration of this cycle
        if "E" in events:
            current_enable, guard_word = events["E"]
            for n in range(8):
                model[n].guard = (guard_word >> (2 * n)) & 3

        # the sample of the previous cycle, then the commands of this one
        written = None
        overrun = 0
        if sample is not None:
            n, i, q = sample
            if current_enable >> n & 1:
                write, over = model[n].sample(i, q)
                if write is not None:
                    written = (n, write)
                if over:
                    overrun = 1 << n
        if "R" in events:
            n, acq = events["R"]
            if current_enable >> n & 1:
                model[n].release(acq)
        if "L" in events:
            n, pos = events["L"]
            if current_enable >> n & 1:
                model[n].align(pos)
        if "A" in events:
            n, restart, phase = events["A"]
            if current_enable >> n & 1:
                model[n].acquire(restart, phase)
        if "S" in events:
            n, late = events["S"]
            if current_enable >> n & 1:
                model[n].slip_request(late)
        for n in range(8):
            if not current_enable >> n & 1:
                model[n].reset()
                release_due[n] = False
        sample = events.get("V")

        # what the bench sees in the next cycle
        if written is not None:
            n, write = written
            din = (write.i << 24) | (write.q << 16) | (write.i << 8) | write.q
            bm = 0xFFFF0000 if write.lane else 0x0000FFFF
            expected.append(f"W {cycle + 1} {1 << n} {1 << n} {write.word} {din:x} {bm:x}")
        if overrun:
            expected.append(f"O {cycle + 1} {overrun}")
        ready = sum(int(m.sym_ready) << n for n, m in enumerate(model))
        half = sum(int(m.sym_ready and m.half) << n for n, m in enumerate(model))
        acq = sum(int(m.acq_ready) << n for n, m in enumerate(model))
        if (ready, half, acq) != flags:
            flags = (ready, half, acq)
            expected.append(f"F {cycle + 1} {ready} {half} {acq}")

        # the FFT and tracking agent reacts to the flags
        for n in range(8):
            if release_due[n] or not current_enable >> n & 1:
                continue
            if model[n].acq_ready:
                release_due[n] = True
                at = schedule.add(cycle + rng.randrange(1, 500), "R", n, 1)
                schedule.add(at + rng.randrange(0, 40), "L", n, rng.randrange(model[n].n))
            elif model[n].sym_ready:
                release_due[n] = True
                delay = rng.randrange(1, 4000) if rng.random() < 0.9 else rng.randrange(8000, 30000)
                schedule.add(cycle + delay, "R", n, 0)
        for n in range(8):
            if "R" in events and events["R"][0] == n:
                release_due[n] = False

    return records, expected


def run_simulator(simulator, build, stim, out, cycles):
    tb = ROOT / "tests/unit/capture_tb.sv"
    sources = [str(tb), str(ROOT / "rtl/capture.sv"), str(ROOT / "rtl/vimba_clock_gate.sv")]
    args = [f"+stim={stim}", f"+out={out}", f"+cycles={cycles + 2}"]
    if simulator == "four-state":
        cells = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
        libraries = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
        command = simulator_command("capture_tb", sources, args, libraries=libraries)
        return subprocess.run(command, cwd=build, capture_output=True, text=True)
    obj = build / "obj_capture"
    compile_command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal",
        "--top-module", "capture_tb", "--Mdir", str(obj), "-o", "capture_tb",
    ] + sources + [str(ROOT / "tests/full_frame/kit_cells.v")]
    result = subprocess.run(compile_command, cwd=build, capture_output=True, text=True)
    if result.returncode != 0:
        return result
    return subprocess.run([str(obj / "capture_tb")] + args, cwd=build, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=400000)
    parser.add_argument("--simulator", choices=("four-state", "verilator"), default="four-state")
    parser.add_argument("--build", default=str(ROOT / "build/samplepath/capture"))
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    stim = build / f"stim_{options.seed}.txt"
    out = build / f"out_{options.seed}.txt"
    if out.exists():
        out.unlink()

    records, expected = generate(options.seed, options.cycles)
    stim.write_text("\n".join(records) + "\n")

    start = time.time()
    result = run_simulator(options.simulator, build, stim, out, options.cycles)
    elapsed = time.time() - start
    (build / f"sim_{options.seed}.log").write_text(result.stdout + result.stderr)
    if "ERROR" in result.stdout + result.stderr or "%Error" in result.stdout + result.stderr:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower())[:2000])
        print(f"FAIL seed {options.seed}: errors in the simulation log")
        return 1
    if result.returncode != 0 or not out.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"FAIL capture seed {options.seed}: simulator exit {result.returncode}")
        return 1

    got = [line for line in out.read_text().split("\n") if line]
    got = [line for line in got if int(line.split()[1]) <= options.cycles + 1]
    mismatches = 0
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            mismatches += 1
            if mismatches <= 10:
                print(f"line {index}: model '{want}' rtl '{have}'")
    if len(got) != len(expected):
        print(f"line count: model {len(expected)} rtl {len(got)}")
        mismatches += 1
    counts = collections.Counter(line[0] for line in expected)
    status = "PASS" if mismatches == 0 and expected else "FAIL"
    print(f"{status} capture seed {options.seed}: {options.cycles} cycles, {counts['W']} writes,"
          f" {counts['F']} flag changes, {counts['O']} overruns, {mismatches} mismatches,"
          f" {options.simulator} {elapsed:.1f} s")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
