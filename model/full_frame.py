"""Writes the channel inputs of the full-frame testbench into a build folder.

Channel 0 carries TMCC frames with the emergency-alarm start flag set, and
channel 1 carries noise alone. The files are large and never committed.
"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
# run as a script, model/ would come first on the path and model/signal.py
# would hide the standard signal module
if sys.path and pathlib.Path(sys.path[0]).resolve() == ROOT / "model":
    sys.path[0] = str(ROOT)

import numpy as np

from model import signal as ofdm
from model import tmcc

SEED = 20240917
GUARD = 16
SNR_DB = 25.0
OFFSET_WORD = 37683
# the stream starts this many symbols into frame 0, so that B1 of frame 1
# comes about 34 symbols after reset, well after the channel has locked
FIRST_SYMBOL = 170
SYMBOLS = 270


def frame_channel(rng):
    frames = []
    for frame_index in range(3):
        frames.append(ofdm.tmcc_frame(frame_index, True, rng))
    bits = np.concatenate(frames)[FIRST_SYMBOL:FIRST_SYMBOL + SYMBOLS]
    ac1 = rng.integers(0, 2, (SYMBOLS, len(ofdm.AC1_CARRIERS)))
    symbols = ofdm.ofdm_symbols(bits, ac1, GUARD, rng, first_symbol=FIRST_SYMBOL)
    samples = ofdm.upsample(np.concatenate(symbols))
    samples = ofdm.quantize(ofdm.add_noise(samples, SNR_DB, rng))
    return ofdm.tuner(samples, OFFSET_WORD, 0, len(samples)), frames[1]


def noise_channel(count, rng):
    noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    return ofdm.quantize(noise)


def write_channel(path, samples):
    with open(path, "w") as out:
        for sample in samples:
            out.write("%05x\n" % ofdm.pack(sample))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)

    frames, frame = frame_channel(rng)
    noise = noise_channel(len(frames), rng)
    write_channel(args.out / "channel0.hex", frames)
    write_channel(args.out / "channel1.hex", noise)

    # expected decode of frame 1: no errors, zero syndrome, alarm set
    code = [int(bit) for bit in frame[tmcc.FIRST_CODE_ROW:]]
    _, inverted, zero, alarm = tmcc.decode(code)
    symbol_length = 2 * (ofdm.USEFUL + GUARD)
    # frame 1 is confirmed by B16 of frame 2
    confirm = 2 * tmcc.FRAME + 16 - FIRST_SYMBOL
    with open(args.out / "info.hex", "w") as out:
        for word in (len(frames), symbol_length, OFFSET_WORD, confirm,
                     tmcc.status_byte(inverted, int(zero), alarm)):
            out.write("%08x\n" % word)
    print("%d samples per channel, frame 1 confirmed by stream symbol %d" % (len(frames), confirm))


if __name__ == "__main__":
    main()
