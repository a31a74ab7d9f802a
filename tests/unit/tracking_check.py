#!/usr/bin/env python3
"""Runs tracking_tb against the tracking model on synthetic FFT results."""

import argparse
import cmath
import copy
import math
import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import simulator  # noqa: E402
sys.path.insert(0, os.path.join(ROOT, "model"))

import tracking as model  # noqa: E402

BUILD = os.path.join(ROOT, "build", "backend", "tracking")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")

OP_END = 0
OP_ENABLE = 1
OP_ACQ = 2
OP_FFT = 3
OP_DISABLE = 4
OP_SAMPLE = 5
OP_WATCHDOG = 6
SOFT_VALUES_SENT = 200


def u32(value):
    return value & 0xFFFFFFFF


def spectrum(rng, symbol, amplitude, offset, phase, tau, bits, noise):
    values = [0j] * 432
    for k in range(432):
        values[k] = complex(rng.choice((1, -1)), rng.choice((1, -1))) / math.sqrt(2)
    for k in model.pilot_carriers(symbol % 4):
        values[k] = 4 / 3 * rng.choice((1, -1))
    for i, k in enumerate(model.DIFFERENTIAL):
        values[k] = 4 / 3 * bits[i]
    table = [(rng.randint(-noise, noise), rng.randint(-noise, noise)) for _ in range(512)]
    for k in range(432):
        v = values[k] * amplitude * cmath.exp(1j * phase) * cmath.exp(-2j * math.pi * (k - 216) * tau / 512)
        v += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        re = max(-32768, min(32767, int(v.real)))
        im = max(-32768, min(32767, int(v.imag)))
        table[(k + 296 + offset) % 512] = (re, im)
    return table


def peak(rng, start, last):
    """Correlation position of a capture whose guard starts at start: the guard itself when the capture
    holds it, else the end of the range or a spurious peak."""
    if start <= last:
        return max(0, min(last, start + rng.randint(-1, 1)))
    return last if rng.random() < 0.5 else rng.randint(0, last)


def correlation(rng, pos):
    return (pos, rng.randint(-900000, 900000), rng.randint(-900000, 900000), rng.randint(1000000, 4000000))


def acquire(rng, words, ch, channel, pairs=()):
    """Acquisition of a channel that has just sent its first request, until a pair is accepted.

    pairs: results (first, second) to use before random symbol timings. Returns the number of refuted pairs."""
    span = model.symbol_samples(ch.guard_code)
    last = 511 - model.guard_samples(ch.guard_code)
    pairs = list(pairs)
    refuted = 0
    while True:
        if pairs:
            first, second = pairs.pop(0)
        else:
            start = rng.randrange(span)
            first = correlation(rng, peak(rng, start, last))
            second = correlation(rng, peak(rng, (start + span // 2) % span, last))
        ch.acq_done(*first)
        words += [OP_ACQ, channel] + [u32(v) for v in first] + [0, u32(ch.request()[1])]
        align = ch.acq_done(*second)
        if align is not None:
            words += [OP_ACQ, channel] + [u32(v) for v in second] + [1, align, u32(ch.nco_freq)]
            return refuted
        ch.request()
        words += [OP_ACQ, channel] + [u32(v) for v in second] + [2, 0]
        refuted += 1


def restart(words, ch, channel, op, mask):
    ch.restart()
    ch.request()
    words += [op, channel, mask]


def scenario(rng, words, channel, guard_code, amplitude, symbols, step_phase, tau, offset, cuts=None, noise=None,
             pairs=()):
    """cuts: symbol index -> cycle after fft_done at which wd_restart hits the channel. noise: fixed noise level."""
    cuts = cuts or {}
    ch = model.Channel(guard_code)
    words += [OP_ENABLE, channel, guard_code]
    ch.restart()
    words.append(u32(ch.request()[1]))
    refuted = acquire(rng, words, ch, channel, pairs)

    bits = [1] * 12
    phase = rng.uniform(-3, 3)
    counts = {"tp": 0, "slip": 0, "lock": 0, "restart": 0, "refuted": refuted, "compared": 0, "present": 0}
    fresh_offset = True
    for index in range(symbols):
        fresh = [b * (1 - 2 * rng.randint(0, 1)) for b in bits]
        scale = amplitude * (0.5 + rng.random())
        table = spectrum(rng, index + 1, scale, offset if fresh_offset else 0, phase,
                         tau, fresh, noise if noise is not None else 15 if index % 7 else 300)
        fresh_offset = False
        bits = fresh
        phase += step_phase
        cut = cuts.get(index, 0)
        compared = 0
        if cut:
            # the soft values leave about 130 cycles into the symbol, before a late restart
            tp = copy.deepcopy(ch).fft_done(lambda b: table[b])[0] if cut > SOFT_VALUES_SENT else None
            slip = None
            ch.restart()
            ch.request()
        else:
            if ch.state in (model.TRACK, model.LOCK) and ch.valid:
                present = model.track_symbol(lambda b: table[b], ch.previous, ch.set_index)["present"]
                compared = 1 << 3 | present << 4
                counts["compared"] += 1
                counts["present"] += present
            tp, slip = ch.fft_done(lambda b: table[b])
        if ch.state == model.ACQ1:
            counts["restart"] += 1
            ch.request()
        packed = 0
        for i, value in enumerate(tp or [0, 0, 0, 0]):
            packed |= (value & 0xFFFF) << (16 * i)
        flags = (tp is not None) | (slip is not None) << 1 | (slip or 0) << 2 | compared
        words += [OP_FFT, channel, cut]
        words += [u32(re << 16 | (im & 0xFFFF)) for re, im in table]
        words += [flags, u32(packed), u32(packed >> 32), u32(ch.nco_freq), ch.timing_mu, ch.state]
        counts["tp"] += tp is not None
        counts["slip"] += slip is not None
        counts["lock"] += ch.state == model.LOCK
        if cut:
            counts["cut"] = counts.get("cut", 0) + 1
            counts["refuted"] += acquire(rng, words, ch, channel)
            fresh_offset = True
    return ch, counts


FAULTS = []


def expect(condition, what):
    if not condition:
        FAULTS.append(what)
        print(f"model check failed: {what}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--rtl", action="append", default=[], metavar="FILE",
                        help="simulate FILE in place of the source of the same name")
    options = parser.parse_args()
    build = os.path.abspath(options.build)

    rng = random.Random(int(os.environ.get("SEED", "11")))
    os.makedirs(build, exist_ok=True)
    words = []
    # a restart inside a tracked symbol: in the pilots (cycle 250) and in the scale reads (cycle 6)
    ch, counts = scenario(rng, words, 3, 2, 900.0, 30, 0.05, 2.0, -9, {17: 250})
    print(f"channel 3 guard 2: {counts}")
    expect(counts["lock"] > 0, "signal on channel 3 did not lock")
    restart(words, ch, 3, OP_WATCHDOG, 1 << 3)
    words += [OP_DISABLE, 3]

    ch, counts = scenario(rng, words, 0, 0, 60.0, 24, -0.3, -4.0, 14, {9: 6})
    print(f"channel 0 guard 0: {counts}")
    restart(words, ch, 0, OP_SAMPLE, 1 << 0)
    acquire(rng, words, ch, 0)
    words += [OP_DISABLE, 0]

    ch, counts = scenario(rng, words, 6, 3, 9000.0, 40, 1.2, 0.5, 3)
    print(f"channel 6 guard 3: {counts}")
    words += [OP_DISABLE, 6]

    # a truncated first peak and a weak spurious second one refute each other, and the next pair is the
    # truncated first peak with the true second one
    truncated = (495, -21574, -1745, 33803)
    pairs = [(truncated, (327, 8086, -18189, 31878)), (truncated, (237, -15613, -4980, 16438))]
    ch, counts = scenario(rng, words, 4, 0, 900.0, 12, 0.05, 1.0, 7, pairs=pairs)
    print(f"channel 4 guard 0, refuted pair: {counts}")
    expect(counts["refuted"] == 1 and counts["lock"] > 0, "refuted pair on channel 4")
    words += [OP_DISABLE, 4]

    # a spurious second peak refutes the true first one, which is strong and is taken
    pairs = [((437, 27099, -20231, 33856), (263, 9975, 17220, 31838))]
    ch, counts = scenario(rng, words, 7, 0, 900.0, 8, 0.05, 1.0, -2, pairs=pairs)
    print(f"channel 7 guard 0, strong first peak: {counts}")
    expect(counts["refuted"] == 0 and counts["lock"] > 0, "strong first peak on channel 7")
    words += [OP_DISABLE, 7]

    # no signal: noise only, then an all-zero input
    ch, counts = scenario(rng, words, 5, 1, 0.0, 20, 0.0, 0.0, 0, noise=300)
    print(f"channel 5 guard 1, noise only: {counts}")
    expect(counts["lock"] == 0 and counts["compared"] >= 12 and 2 * counts["present"] < counts["compared"],
           "noise only on channel 5")
    words += [OP_DISABLE, 5]
    ch, counts = scenario(rng, words, 2, 0, 0.0, 20, 0.0, 0.0, 0, noise=0)
    print(f"channel 2 guard 0, zero input: {counts}")
    expect(counts["lock"] == 0 and counts["compared"] >= 12 and counts["present"] == 0, "zero input on channel 2")
    words.append(OP_END)
    with open(os.path.join(build, "vectors.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")

    sources = [os.path.join(ROOT, "tests", "unit", "tracking_tb.sv")]
    sources += [os.path.join(ROOT, "rtl", name) for name in
                ("tracking.sv", "tracking_cmult.sv", "tracking_cordic.sv",
                 "tracking_scale.sv", "vimba_clock_gate.sv", "vimba_sram_1p64x64.sv")]
    sources += [os.path.join(SRAM, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
                os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    libraries = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    replacements = {os.path.basename(path): os.path.abspath(path) for path in options.rtl}
    for name, path in replacements.items():
        if name not in {os.path.basename(source) for source in sources} or not os.path.isfile(path):
            parser.error(f"{path} replaces no source of this bench")
        print(f"using {path} in place of {name}")
    sources = [replacements.get(os.path.basename(path), path) for path in sources]
    for path in sources + libraries:
        if not os.path.exists(path):
            print(f"missing {path}")
            return 1
    command = simulator.command("tracking_tb", sources, [f"+vectors={os.path.join(build, 'vectors.hex')}"],
                                defines=["FUNCTIONAL"], libraries=libraries)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"simulator did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    with open(os.path.join(build, "tracking_tb.log"), "w") as handle:
        handle.write(output)
    summary = [line for line in output.splitlines() if line.startswith("tracking_tb:")]
    shown = 0
    for line in output.splitlines():
        if ("MISMATCH" in line or "rror" in line) and shown < 30:
            print(line)
            shown += 1
    print("\n".join(summary) if summary else "no summary line")
    print(f"simulation {time.time() - start:.1f} s, exit {result.returncode}")
    passed = result.returncode == 0 and summary and summary[-1].endswith(" 0 failed") and not FAULTS
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
