# Synthetic paired bursts for the engine model and the test vectors.
import numpy as np

SYMBOLS = 156
TRAINING_START = 61
TRAINING_LENGTH = 26
STREAMS = 4
TAPS = 5

# Normal burst training sequences, set 1 (3GPP TS 45.002, TSC 0 to 7), first bit first in time.
TRAINING_SET_1 = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

# Set 2 holds test sequences, not the standard's: generate_set_2(SET_2_SEED) gives them.
SET_2_SEED = 45002
TRAINING_SET_2 = [
    "11000000101000001100000010",
    "00011010100000100001101010",
    "00001001001010110000100100",
    "00010011010100100001001101",
    "11110011101000101111001110",
    "01111001111110010111100111",
    "01000001010001110100000101",
    "10100100111010001010010011",
]


def sequence_symbols(bits):
    return np.array([1 - 2 * int(bit) for bit in bits], dtype=np.int64)


def sequence_word(bits):
    return sum(int(bit) << index for index, bit in enumerate(bits))


def periodic_sidelobe(core):
    return max(abs(int(np.dot(core, np.roll(core, lag)))) for lag in range(1, 6))


def generate_set_2(seed):
    # Draw 16-symbol cores with periodic autocorrelation of at most 4 at lags 1 to 5, periodic
    # cross-correlation of at most 8 against every set 1 core and no shifted copy of an earlier
    # choice, then add the 5 + 16 + 5 cyclic extension.
    generator = np.random.default_rng(seed)
    set_1_cores = [sequence_symbols(bits)[5:21] for bits in TRAINING_SET_1]
    chosen = []
    while len(chosen) < 8:
        core = 1 - 2 * generator.integers(0, 2, 16)
        if periodic_sidelobe(core) > 4:
            continue
        against_set_1 = max(abs(int(np.dot(core, np.roll(other, lag))))
                            for other in set_1_cores for lag in range(16))
        against_chosen = [abs(int(np.dot(core, np.roll(sequence_symbols(bits)[5:21], lag))))
                          for bits in chosen for lag in range(16)]
        if against_set_1 > 8 or 16 in against_chosen:
            continue
        symbols = np.concatenate([core[11:16], core, core[0:5]])
        chosen.append("".join("1" if value < 0 else "0" for value in symbols))
    return chosen


def burst_symbols(generator, training_bits):
    symbols = np.ones(SYMBOLS, dtype=np.int64)
    data = 1 - 2 * generator.integers(0, 2, SYMBOLS)
    symbols[3:61] = data[3:61]
    symbols[87:145] = data[87:145]
    symbols[TRAINING_START:TRAINING_START + TRAINING_LENGTH] = sequence_symbols(training_bits)
    return symbols


def paired_burst(seed, snr_db=25.0, ratio_db=4.0, tsc=None, scale=360.0):
    """One paired burst: samples[156][4] as 12-bit integers, both sequence words, both users'
    symbols (+1 or -1) and the real channels used."""
    generator = np.random.default_rng(seed)
    if tsc is None:
        tsc = int(generator.integers(0, 8))
    training_0 = TRAINING_SET_1[tsc]
    training_1 = TRAINING_SET_2[tsc]
    symbols = [burst_symbols(generator, training_0), burst_symbols(generator, training_1)]

    profile = np.array([1.0, 0.75, 0.5, 0.3, 0.15])
    profile = profile / np.sqrt(np.sum(profile ** 2))
    gains = [1.0, 10.0 ** (-ratio_db / 20.0)]
    channels = []
    received = np.zeros((STREAMS, SYMBOLS))
    for user in range(2):
        channel = generator.normal(0.0, 1.0, (STREAMS, TAPS)) * profile * gains[user]
        channels.append(channel)
        for stream in range(STREAMS):
            received[stream] += np.convolve(symbols[user], channel[stream])[:SYMBOLS]

    noise_power = 10.0 ** (-snr_db / 10.0)
    received += generator.normal(0.0, np.sqrt(noise_power), received.shape)
    quantized = np.clip(np.round(received * scale), -2048, 2047).astype(np.int64)
    return {
        "samples": quantized.T.copy(),
        "sequence_0": sequence_word(training_0),
        "sequence_1": sequence_word(training_1),
        "symbols_0": symbols[0],
        "symbols_1": symbols[1],
        "channels": channels,
        "tsc": tsc,
    }


def sample_word(row):
    word = 0
    for stream in range(STREAMS):
        word |= (int(row[stream]) & 0xFFF) << (12 * stream)
    return word
