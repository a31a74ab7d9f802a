#!/usr/bin/env python3
"""Runs front_end_tb on random stimulus and compares every output with model/front_end.py."""

import argparse
import math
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

import front_end  # noqa: E402

simulator_command = simulator.command

RTL = [
    "rtl/front_end.sv",
    "rtl/front_end_nco.sv",
    "rtl/front_end_sine.sv",
    "rtl/front_end_farrow.sv",
    "rtl/front_end_halfband.sv",
    "rtl/front_end_scale.sv",
    "rtl/vimba_clock_gate.sv",
]


def clamp10(value):
    return max(-512, min(511, int(round(value))))


def stimulus(seed, count):
    rng = random.Random(seed)
    model = front_end.FrontEnd()
    records = []
    expected = []
    freq = [rng.randrange(1 << 24) for _ in range(8)]
    mu = [rng.randrange(512) for _ in range(8)]
    kind = [rng.randrange(3) for _ in range(8)]
    tone = [0.0] * 8
    slot = 0
    for number in range(count):
        if number % 1500 == 0:
            enable = 0xFF if rng.random() < 0.5 else rng.randrange(256)
            gains = [rng.choice((0, 0, 0, 1, 1, 2, 3, 7)) for _ in range(8)]
            records.append(f"C {enable} {sum(g << (3 * n) for n, g in enumerate(gains))} 0 0 0 0")
            for n in range(8):
                model.set_enable(n, bool(enable >> n & 1))
                model.gain[n] = gains[n]
                kind[n] = rng.randrange(3)

        if rng.random() < 0.7:
            channel = slot
            slot = (slot + 1) % 8
        else:
            channel = rng.randrange(8)

        # channel signal: tone with noise, uniform noise or full-scale extremes
        if kind[channel] == 0:
            tone[channel] += 0.37 + 0.05 * channel
            i = clamp10(120 * math.cos(tone[channel]) + rng.gauss(0, 40))
            q = clamp10(120 * math.sin(tone[channel]) + rng.gauss(0, 40))
        elif kind[channel] == 1:
            i = rng.randrange(-512, 512)
            q = rng.randrange(-512, 512)
        else:
            i = rng.choice((-512, 511, -511, 0))
            q = rng.choice((-512, 511, -511, 0))

        # slowly moving controls with occasional jumps
        if rng.random() < 0.05:
            freq[channel] = rng.randrange(1 << 24)
        else:
            freq[channel] = (freq[channel] + rng.randrange(-300, 301)) & 0xFFFFFF
        if rng.random() < 0.05:
            mu[channel] = rng.randrange(512)
        elif rng.random() < 0.3:
            mu[channel] = (mu[channel] + rng.randrange(-3, 4)) % 512

        gap = 13 if rng.random() < 0.5 else rng.randrange(13, 18)
        if rng.random() < 0.01:
            gap = rng.randrange(18, 60)
        records.append(f"S {gap} {channel} {i} {q} {freq[channel]} {mu[channel]}")
        out = model.process(channel, i, q, freq[channel], mu[channel])
        if out is not None:
            expected.append(f"{channel} {out[0]} {out[1]}")
    return records, expected


def run_simulator(simulator, build, stim, out):
    tb = ROOT / "tests/unit/front_end_tb.sv"
    cells = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sources = [str(tb)] + [str(ROOT / name) for name in RTL]
    libraries = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    args = [f"+stim={stim}", f"+out={out}"]
    if simulator == "four-state":
        command = simulator_command("front_end_tb", sources, args, libraries=libraries, timescale="1ns/1ps")
        return subprocess.run(command, cwd=build, capture_output=True, text=True)
    obj = build / "obj_front_end"
    compile_command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal",
        "--top-module", "front_end_tb", "--Mdir", str(obj), "-o", "front_end_tb",
    ] + sources
    result = subprocess.run(compile_command, cwd=build, capture_output=True, text=True)
    if result.returncode != 0:
        return result
    return subprocess.run([str(obj / "front_end_tb")] + args, cwd=build, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=12000)
    parser.add_argument("--simulator", choices=("four-state", "verilator"), default="four-state")
    parser.add_argument("--build", default=str(ROOT / "build/samplepath/front_end"))
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    stim = build / f"stim_{options.seed}.txt"
    out = build / f"out_{options.seed}.txt"
    if out.exists():
        out.unlink()

    records, expected = stimulus(options.seed, options.samples)
    stim.write_text("\n".join(records) + "\n")

    start = time.time()
    result = run_simulator(options.simulator, build, stim, out)
    elapsed = time.time() - start
    (build / f"sim_{options.seed}.log").write_text(result.stdout + result.stderr)
    if "ERROR" in result.stdout + result.stderr or "%Error" in result.stdout + result.stderr:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower())[:2000])
        print(f"FAIL seed {options.seed}: errors in the simulation log")
        return 1
    if result.returncode != 0 or not out.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print(f"FAIL front_end seed {options.seed}: simulator exit {result.returncode}")
        return 1

    got = out.read_text().split("\n")[:-1]
    mismatches = 0
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            mismatches += 1
            if mismatches <= 10:
                print(f"output {index}: model '{want}' rtl '{have}'")
    if len(got) != len(expected):
        print(f"output count: model {len(expected)} rtl {len(got)}")
        mismatches += 1
    status = "PASS" if mismatches == 0 and expected else "FAIL"
    print(f"{status} front_end seed {options.seed}: {options.samples} samples, {len(expected)} outputs,"
          f" {mismatches} mismatches, {options.simulator} {elapsed:.1f} s")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
