#!/usr/bin/env python3
"""Unit bench of the fft unit: runs rtl/fft.sv in Verilator and compares it with model/fft.py."""

import argparse
import math
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fft import fft512, guard_correlation  # noqa: E402

SRAM_MODELS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
GUARD_CODES = {16: 0, 32: 1, 64: 2, 128: 3}


def clip8(value):
    return max(-128, min(127, int(round(value))))


def random_samples(rng, count, rms):
    return [(clip8(rng.gauss(0, rms)), clip8(rng.gauss(0, rms))) for _ in range(count)]


def tone(count, carrier, amplitude, phase=0.0):
    angle = [2 * math.pi * carrier * n / 512 + phase for n in range(count)]
    return [(clip8(amplitude * math.cos(a)), clip8(amplitude * math.sin(a))) for a in angle]


def ofdm(rng, guard, rms, offset, start):
    """1,024 samples of OFDM symbols with a cyclic prefix, a frequency offset and noise."""
    stream = []
    while len(stream) < start + 1024:
        spectrum = [0j] * 512
        for k in range(432):
            spectrum[(k - 216) % 512] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
        body = []
        for n in range(512):
            body.append(sum(spectrum[b] * complex(math.cos(2 * math.pi * b * n / 512),
                                                  math.sin(2 * math.pi * b * n / 512))
                            for b in range(512) if spectrum[b]))
        stream += body[-guard:] + body
    scale = rms / math.sqrt(sum(abs(v) ** 2 for v in stream) / len(stream) / 2)
    samples = []
    for n, value in enumerate(stream[start:start + 1024]):
        value *= scale * complex(math.cos(2 * math.pi * offset * n / 512), math.sin(2 * math.pi * offset * n / 512))
        samples.append((clip8(value.real + rng.gauss(0, 2)), clip8(value.imag + rng.gauss(0, 2))))
    return samples


def words_of(samples):
    words = []
    for n in range(0, len(samples), 2):
        even_i, even_q = samples[n]
        odd_i, odd_q = samples[n + 1]
        words.append(((odd_i & 0xFF) << 24) | ((odd_q & 0xFF) << 16) | ((even_i & 0xFF) << 8) | (even_q & 0xFF))
    return words


class Stimulus:
    """Testbench commands and the results they must produce, in order."""

    def __init__(self):
        self.lines = []
        self.expected = []
        self.pending = []

    def add(self, *lines):
        self.lines += lines

    def load(self, channel, base, samples):
        words = words_of(samples)
        self.add(f"load {channel} {base} {len(words)}")
        self.lines += [f"{w:08x}" for w in words]

    def symbol(self, channel, half, samples):
        self.load(channel, 256 * half, samples)
        self.add(f"symbol {channel} {half}")
        self.pending.append((channel, fft512(samples)))

    def wait_fft(self):
        channel, bins = self.pending.pop(0)
        self.add("wait_fft")
        self.expected.append(("fft", channel))
        return bins

    def fft(self, channel, half, samples):
        self.symbol(channel, half, samples)
        return self.wait_fft()

    def read(self, bins):
        self.add("read")
        self.expected.append(("bins", bins))

    def acquire(self, channel, guard, samples):
        self.load(channel, 0, samples)
        self.add(f"acquire {channel} {GUARD_CODES[guard]}", "wait_acq")
        self.expected.append(("acq", channel, guard, guard_correlation(samples, guard)))


def build_stimulus(seed):
    rng = random.Random(seed)
    stim = Stimulus()

    # noise-like symbols, tones and full scale
    stim.read(stim.fft(3, 1, random_samples(rng, 512, 30)))
    stim.read(stim.fft(0, 0, tone(512, 37, 100, 0.3)))
    stim.read(stim.fft(7, 1, [(rng.choice((-128, 127)), rng.choice((-128, 127))) for _ in range(512)]))
    stim.read(stim.fft(1, 0, [(-128, -128)] * 512))
    stim.read(stim.fft(2, 1, [(a + b, c + d) for (a, c), (b, d) in zip(tone(512, 300, 60), tone(512, 5, 60, 1.0))]))

    # correlations while the banks are held, and a symbol that waits for the release
    held = stim.fft(4, 0, random_samples(rng, 512, 25))
    stim.symbol(6, 1, random_samples(rng, 512, 40))
    stim.acquire(5, 16, ofdm(rng, 16, 30, 0.23, rng.randrange(528)))
    stim.acquire(7, 128, ofdm(rng, 128, 35, -0.31, rng.randrange(640)))
    stim.read(held)
    stim.read(stim.wait_fft())

    # correlation on noise and at the other guards
    stim.acquire(2, 32, random_samples(rng, 1024, 30))
    stim.acquire(1, 64, ofdm(rng, 64, 25, 0.05, rng.randrange(576)))

    # a disabled channel is skipped
    stim.add("disable 6")
    stim.symbol(6, 0, random_samples(rng, 512, 30))
    stim.add("expect_quiet 3000", "enable 6")
    stim.read(stim.wait_fft())

    # a job abandoned in stage 4 leaves no result, and the next one is exact
    stim.load(3, 0, random_samples(rng, 512, 30))
    stim.add("symbol 3 0", "idle 1200", "disable 3", "expect_quiet 3000", "enable 3")
    stim.read(stim.fft(3, 1, random_samples(rng, 512, 35)))

    # disabling the channel that holds the banks frees them
    stim.fft(0, 1, random_samples(rng, 512, 30))
    stim.symbol(5, 0, random_samples(rng, 512, 30))
    stim.add("idle 100", "disable 0", "enable 0")
    stim.read(stim.wait_fft())
    return stim


def build(build_dir, jobs):
    verilator = shutil.which("verilator")
    if verilator is None:
        sys.exit("FAIL verilator not found")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sources = [os.path.join(sram, name) for name in SRAM_MODELS]
    rtl = os.path.join(ROOT, "rtl")
    sources += [os.path.join(rtl, name)
                for name in ("vimba_sram_2p256x32.sv", "vimba_sram_2p512x32.sv", "vimba_clock_gate.sv")]
    sources += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                      if name == "fft.sv" or (name.startswith("fft_") and name.endswith(".sv")))
    sources.append(os.path.join(ROOT, "tests", "unit", "fft_tb.sv"))
    libraries = [os.path.join(cells, name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    for path in sources + libraries:
        if not os.path.exists(path):
            sys.exit(f"FAIL missing {path}")
    command = [verilator, "--binary", "--timing", "--assert", "-DFUNCTIONAL", "--top-module", "fft_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-j", str(jobs),
               "--Mdir", os.path.join(build_dir, "obj_dir"), "-o", "fft_tb"] + sources
    for library in libraries:
        command += ["-v", library]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit("FAIL verilator build")
    return os.path.join(build_dir, "obj_dir", "fft_tb")


def parse_results(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    records = []
    index = 0
    while index < len(lines):
        fields = lines[index]
        if fields[0] == "fft":
            records.append(("fft", int(fields[1]), int(fields[2])))
        elif fields[0] == "acq":
            records.append(("acq", int(fields[1]), tuple(int(v) for v in fields[2:6]), int(fields[6])))
        elif fields[0] == "errors":
            records.append(("errors", int(fields[1])))
        else:
            bins = [(int(a), int(b)) for a, b in lines[index:index + 512]]
            records.append(("bins", bins))
            index += 512
            continue
        index += 1
    return records


def check(stim, records):
    failures = []
    fft_cycles = set()
    acq_cycles = {}
    errors = [r[1] for r in records if r[0] == "errors"]
    if errors != [0]:
        failures.append(f"testbench errors: {errors}")
    results = [r for r in records if r[0] != "errors"]
    if len(results) != len(stim.expected):
        failures.append(f"{len(results)} results for {len(stim.expected)} expected")
    for item, record in zip(stim.expected, results):
        if item[0] != record[0] or (item[0] != "bins" and item[1] != record[1]):
            failures.append(f"expected {item[:2]}, got {record[:2]}")
            break
        if item[0] == "fft":
            fft_cycles.add(record[2])
        elif item[0] == "acq":
            acq_cycles.setdefault(item[2], set()).add(record[3])
            if record[2] != tuple(item[3]):
                failures.append(f"correlation G={item[2]} channel {item[1]}: rtl {record[2]} model {item[3]}")
        else:
            mismatches = [b for b in range(512) if record[1][b] != item[1][b]]
            if mismatches:
                b = mismatches[0]
                failures.append(f"{len(mismatches)} bins differ, bin {b} rtl {record[1][b]} model {item[1][b]}")
    return failures, fft_cycles, acq_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fft"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.build, exist_ok=True)
    binary = build(args.build, args.jobs)
    built = time.time()

    stim = build_stimulus(args.seed)
    stimulus_path = os.path.join(args.build, "stimulus.txt")
    results_path = os.path.join(args.build, "results.txt")
    with open(stimulus_path, "w") as handle:
        handle.write("\n".join(stim.lines) + "\n")
    if os.path.exists(results_path):
        os.remove(results_path)
    try:
        run = subprocess.run([binary, f"+stimulus={stimulus_path}", f"+results={results_path}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit("FAIL simulation timeout")
    if run.returncode != 0 or "Assertion failed" in run.stdout + run.stderr:
        sys.stdout.write(run.stdout + run.stderr)
        sys.exit("FAIL simulation")
    if not os.path.exists(results_path):
        sys.exit("FAIL no results")

    failures, fft_cycles, acq_cycles = check(stim, parse_results(results_path))
    for line in (run.stdout + run.stderr).splitlines():
        if "ERROR" in line:
            failures.append(line)
    finished = time.time()
    print(f"fft_start to fft_done: {sorted(fft_cycles)} cycles")
    for guard in sorted(acq_cycles):
        print(f"correlation G={guard}: {sorted(acq_cycles[guard])} cycles from job start to acq_done")
    print(f"build {built - started:.1f} s, simulation {finished - built:.1f} s")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
