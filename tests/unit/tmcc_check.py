#!/usr/bin/env python3
"""Runs tmcc_tb against the TMCC model: decoder through the ring, soft bytes and frame sync."""

import os
import random
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import simulator  # noqa: E402
sys.path.insert(0, os.path.join(ROOT, "model"))

import tmcc  # noqa: E402

BUILD = os.path.join(ROOT, "build", "backend", "tmcc")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")

OP_END = 0
OP_DECODE = 1
OP_SYMBOL = 2
OP_STATE = 3


def soft_for(bit, rng, weak=False):
    magnitude = rng.randint(0, 3) if weak else rng.randint(1, 127)
    return -magnitude - 1 if bit else magnitude


def expected_decode(bytes_):
    bits = [tmcc.hard_bit(b) for b in bytes_]
    _, inverted, zero, alarm = tmcc.decode(bits)
    return tmcc.status_byte(inverted, zero, alarm) | (alarm and zero) << 8


def codeword(rng, errors, alarm=None):
    info = [rng.randint(0, 1) for _ in range(tmcc.INFO_BITS)]
    if alarm is not None:
        info[6] = alarm
    word = tmcc.encode(info)
    for position in rng.sample(range(tmcc.CODE_BITS), errors):
        word[position] ^= 1
    return word


def decode_cases(rng, words):
    counts = {}
    for errors in list(range(0, 9)) * 4 + list(range(9, 17)) * 2 + [40, 92]:
        lane = rng.randrange(8)
        bits = codeword(rng, errors, alarm=rng.randint(0, 1))
        bytes_ = [soft_for(b, rng) for b in bits]
        words += [OP_DECODE, lane, expected_decode(bytes_)] + [b & 0xFF for b in bytes_]
        counts[errors] = counts.get(errors, 0) + 1
    return counts


def tp_for(soft, rng):
    # four values whose sum lands in the byte's bin of 1024
    total = soft * 1024 + rng.randrange(1024)
    base = total // 4
    spread = 32767 - abs(base) - 4
    parts = [base + rng.randint(-spread, spread) for _ in range(3)]
    last = total - sum(parts)
    if not -32768 <= last <= 32767:
        parts = [base] * 3
        last = total - sum(parts)
    return parts + [last]


def frame_bits(rng, word, errors):
    bits = [rng.randint(0, 1)]
    bits += [word >> (15 - i) & 1 for i in range(16)]
    bits += [rng.randint(0, 1) for _ in range(3)]
    bits += codeword(rng, errors, alarm=1)
    return bits


def symbol_cases(rng, words):
    """Per channel streams: noise, an unconfirmed candidate, then confirmed frames."""
    sync = [tmcc.FrameSync() for _ in range(8)]
    store = [[0] * 8 for _ in range(256)]
    streams = {}
    for channel in (2, 5):
        bits = [rng.randint(0, 1) for _ in range(37)]
        # candidate on w1 whose next frame brings a wrong word
        bits += [tmcc.W1 >> (15 - i) & 1 for i in range(16)]
        bits += [rng.randint(0, 1) for _ in range(187)]
        bits += [1 - (tmcc.W0 >> 15 & 1)] + [tmcc.W0 >> (14 - i) & 1 for i in range(15)]
        bits += [rng.randint(0, 1) for _ in range(40)]
        # three frames: candidate, confirmation with decode, one more decode
        bits += frame_bits(rng, tmcc.W0, 3)[1:]
        bits += frame_bits(rng, tmcc.W1, 5)
        bits += frame_bits(rng, tmcc.W0, 8)
        bits += frame_bits(rng, tmcc.W1, 0)[:18]
        streams[channel] = bits
    decodes = 0
    dropped = 0
    order = []
    length = max(len(b) for b in streams.values())
    for index in range(length):
        for channel, bits in streams.items():
            if index < len(bits):
                order.append((channel, bits[index]))
    for channel, bit in order:
        soft = soft_for(bit, rng, weak=rng.random() < 0.1)
        tp = tp_for(soft, rng)
        assert tmcc.soft_byte(tp) == soft
        before = sync[channel].sync
        row, decode_now = sync[channel].symbol(soft)
        dropped += before == 1 and sync[channel].sync == 0
        store[row][channel] = soft
        packed = 0
        for i, value in enumerate(tp):
            packed |= (value & 0xFFFF) << (16 * i)
        words += [OP_SYMBOL, channel, packed & 0xFFFFFFFF, packed >> 32,
                  decode_now << 16 | row << 8 | (soft & 0xFF)]
        if decode_now:
            decodes += 1
            words.append(expected_decode([store[r][channel] for r in range(20, 204)]))
        words += [OP_STATE, channel, sync[channel].read()]
    return len(order), decodes, dropped


def main():
    rng = random.Random(int(os.environ.get("SEED", "7")))
    tmcc.check_code()
    os.makedirs(BUILD, exist_ok=True)
    words = []
    counts = decode_cases(rng, words)
    symbols, decodes, dropped = symbol_cases(rng, words)
    words.append(OP_END)
    with open(os.path.join(BUILD, "vectors.hex"), "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    print(f"decode cases by error count: {dict(sorted(counts.items()))}")
    print(f"symbols {symbols}, confirmed-frame decodes {decodes}, candidates dropped {dropped}")

    sources = [os.path.join(ROOT, "tests", "unit", "tmcc_tb.sv"),
               os.path.join(ROOT, "rtl", "tmcc_demod.sv"),
               os.path.join(ROOT, "rtl", "tmcc_decode.sv"),
               os.path.join(ROOT, "rtl", "vimba_clock_gate.sv"),
               os.path.join(ROOT, "rtl", "vimba_sram_1p256x64.sv"),
               os.path.join(SRAM, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    libraries = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    for path in sources + libraries:
        if not os.path.exists(path):
            print(f"missing {path}")
            return 1
    command = simulator.command("tmcc_tb", sources, [f"+vectors={os.path.join(BUILD, 'vectors.hex')}"],
                                defines=["FUNCTIONAL"], libraries=libraries)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"simulator did not run: {error}")
        return 1
    output = result.stdout + result.stderr
    with open(os.path.join(BUILD, "tmcc_tb.log"), "w") as handle:
        handle.write(output)
    summary = [line for line in output.splitlines() if line.startswith("tmcc_tb:")]
    for line in output.splitlines():
        if "MISMATCH" in line or "rror" in line:
            print(line)
    print("\n".join(summary) if summary else "no summary line")
    print(f"simulation {time.time() - start:.1f} s, exit {result.returncode}")
    passed = result.returncode == 0 and summary and summary[-1].endswith(" 0 failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
