"""ISDB-T one-segment mode 3 test signal as the tuner delivers it on the sample bus."""

import numpy as np

from model import tmcc

USEFUL = 512
CARRIERS = 432
CENTER = 216
S_CLK_HZ = 8.127e6
INPUT_RATE = S_CLK_HZ / 8
SYMBOL_RATE = INPUT_RATE / 2
CARRIER_SPACING = INPUT_RATE / 1024
CARRIER_WORD = 16384
NCO_BITS = 24
SLOTS = 8
SAMPLE_BITS = 10
GUARDS = (16, 32, 64, 128)

TMCC_CARRIERS = (70, 133, 233, 410)
AC1_CARRIERS = (10, 28, 161, 191, 277, 316, 335, 425)
BOOST = 4.0 / 3.0

SYNC_WORDS = (tmcc.W0, tmcc.W1)
FRAME_BITS = tmcc.FRAME
CODE_FIRST = tmcc.FIRST_CODE_ROW
EMERGENCY_BIT = 26

INTERPOLATOR_TAPS = 47


def prbs(count, state=0x7FF):
    # x^11 + x^9 + 1, stage 1 in bit 0, output from stage 11
    bits = np.zeros(count, dtype=np.int64)
    for index in range(count):
        bits[index] = (state >> 10) & 1
        feedback = ((state >> 8) ^ (state >> 10)) & 1
        state = ((state << 1) | feedback) & 0x7FF
    return bits


PILOT_PRBS = prbs(CARRIERS)


def pilot_carriers(symbol):
    return np.arange(3 * (symbol % 4), CARRIERS, 12)


def carrier_bin(carrier):
    return (np.asarray(carrier) - CENTER) % USEFUL


def tmcc_frame(frame_index, emergency, rng):
    """The 204 bits B0..B203 of one TMCC frame."""
    bits = np.zeros(FRAME_BITS, dtype=np.int64)
    sync = SYNC_WORDS[frame_index % 2]
    bits[1:17] = [(sync >> (15 - i)) & 1 for i in range(16)]
    bits[17:20] = 1

    info = np.ones(tmcc.INFO_BITS, dtype=np.int64)
    info[0:2] = 0
    info[2:6] = 1
    info[EMERGENCY_BIT - CODE_FIRST] = 1 if emergency else 0
    # current and next transmission parameters, B27..B106
    info[7:87] = rng.integers(0, 2, 80)
    bits[CODE_FIRST:] = tmcc.encode([int(b) for b in info])
    return bits


def ofdm_symbols(tmcc_bits, ac1_bits, guard, rng, first_symbol=0):
    """Complex baseband at SYMBOL_RATE, one array of USEFUL + guard samples per symbol.

    tmcc_bits[s] and ac1_bits[s][j] are the DBPSK bits of symbol s. The reference
    carrier values before the first symbol are the pilot sequence values.
    """
    symbols = []
    tmcc_value = BOOST * (1 - 2 * PILOT_PRBS[list(TMCC_CARRIERS)]).astype(float)
    ac1_value = BOOST * (1 - 2 * PILOT_PRBS[list(AC1_CARRIERS)]).astype(float)
    special = set(TMCC_CARRIERS) | set(AC1_CARRIERS)
    for index, bit in enumerate(tmcc_bits):
        frame_symbol = first_symbol + index
        spectrum = np.zeros(USEFUL, dtype=complex)

        data = np.array([k for k in range(CARRIERS) if k not in special and k % 12 != 3 * (frame_symbol % 4)])
        qpsk = (1 - 2 * rng.integers(0, 2, len(data))) + 1j * (1 - 2 * rng.integers(0, 2, len(data)))
        spectrum[carrier_bin(data)] = qpsk / np.sqrt(2)

        pilots = pilot_carriers(frame_symbol)
        spectrum[carrier_bin(pilots)] = BOOST * (1 - 2 * PILOT_PRBS[pilots])

        tmcc_value = tmcc_value * (1 - 2 * int(bit))
        spectrum[carrier_bin(TMCC_CARRIERS)] = tmcc_value
        ac1_value = ac1_value * (1 - 2 * np.asarray(ac1_bits[index]))
        spectrum[carrier_bin(AC1_CARRIERS)] = ac1_value

        useful = np.fft.ifft(spectrum) * USEFUL / np.sqrt(CARRIERS)
        symbols.append(np.concatenate([useful[-guard:], useful]))
    return symbols


def interpolator():
    # half-band lowpass at a quarter of the output rate, gain 2 for zero stuffing
    half = INTERPOLATOR_TAPS // 2
    n = np.arange(-half, half + 1)
    taps = np.sinc(n / 2.0) * np.kaiser(INTERPOLATOR_TAPS, 6.0)
    return taps


def upsample(baseband, cyclic=False):
    """Doubles the rate to INPUT_RATE. With cyclic set the stream is treated as periodic."""
    stuffed = np.zeros(2 * len(baseband), dtype=complex)
    stuffed[0::2] = baseband
    taps = interpolator()
    half = len(taps) // 2
    if cyclic:
        kernel = np.zeros(len(stuffed), dtype=complex)
        kernel[:len(taps)] = taps
        kernel = np.roll(kernel, -half)
        return np.fft.ifft(np.fft.fft(stuffed) * np.fft.fft(kernel))
    return np.convolve(stuffed, taps)[half:half + len(stuffed)]


def add_noise(samples, snr_db, rng):
    power = np.mean(np.abs(samples) ** 2)
    sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    return samples + sigma * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))


def quantize(samples, rms=100.0):
    """Scales to the given RMS of each component and rounds to 10-bit integers."""
    scale = rms / np.sqrt(np.mean(np.abs(samples) ** 2) / 2)
    return saturate(np.floor(samples.real * scale + 0.5)) + 1j * saturate(np.floor(samples.imag * scale + 0.5))


def saturate(values):
    limit = 1 << (SAMPLE_BITS - 1)
    return np.clip(values, -limit, limit - 1)


def tuner(stream, offset_word, delay, count):
    """Channel input samples: stream read from sample delay on, rotated by +offset_word.

    The testbench applies the same rotation and rounding to the same stream.
    """
    n = np.arange(count, dtype=np.int64)
    source = stream[(n + delay) % len(stream)]
    phase = 2 * np.pi * ((n * offset_word) % (1 << NCO_BITS)) / (1 << NCO_BITS)
    cosine = np.cos(phase)
    sine = np.sin(phase)
    real = np.floor(source.real * cosine - source.imag * sine + 0.5)
    imag = np.floor(source.real * sine + source.imag * cosine + 0.5)
    return saturate(real) + 1j * saturate(imag)


def offset_word(hertz):
    return int(round(hertz / INPUT_RATE * (1 << NCO_BITS)))


def bus_words(channels):
    """Interleaves eight channels into slots 0..7: a list of (strobe, i, q) per s_clk cycle."""
    count = min(len(c) for c in channels)
    words = []
    for n in range(count):
        for slot in range(SLOTS):
            sample = channels[slot][n]
            words.append((1 if slot == 0 else 0, int(sample.real), int(sample.imag)))
    return words


def pack(sample):
    mask = (1 << SAMPLE_BITS) - 1
    return ((int(sample.real) & mask) << SAMPLE_BITS) | (int(sample.imag) & mask)


def unpack(word):
    def signed(value):
        return value - (1 << SAMPLE_BITS) if value >> (SAMPLE_BITS - 1) else value
    mask = (1 << SAMPLE_BITS) - 1
    return signed((word >> SAMPLE_BITS) & mask) + 1j * signed(word & mask)
