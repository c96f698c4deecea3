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
    "10101100111111001010110011",
    "11100110101001111110011010",
    "01100111111001010110011111",
    "00000011001010110000001100",
    "10001110110111101000111011",
    "01010000011011100101000001",
    "00011001010110000001100101",
    "11001101010011111100110101",
]


def sequence_symbols(bits):
    return np.array([1 - 2 * int(bit) for bit in bits], dtype=np.int64)


def sequence_word(bits):
    return sum(int(bit) << index for index, bit in enumerate(bits))


def periodic_sidelobe(core):
    return max(abs(int(np.dot(core, np.roll(core, lag)))) for lag in range(1, 6))


def partner_correlation(symbols, partner):
    # Largest correlation against the partner at lags up to 5, over the whole sequence as the
    # cross-correlation sees it and over the core as the channel estimate sees it.
    worst = 0
    for lag in range(-5, 6):
        whole = sum(int(partner[q]) * int(symbols[q + lag]) for q in range(26) if 0 <= q + lag < 26)
        core = sum(int(partner[i]) * int(symbols[i + lag]) for i in range(5, 21))
        worst = max(worst, abs(whole), abs(core))
    return worst


def generate_set_2(seed):
    # For each set 1 sequence, every 16-symbol core with zero periodic autocorrelation at lags
    # 1 to 5, as set 1 has, is extended to 5 + 16 + 5 symbols, and one of those with the lowest
    # partner correlation is drawn with a generator of the given seed.
    generator = np.random.default_rng(seed)
    cores = 1 - 2 * ((np.arange(1 << 16)[:, None] >> np.arange(16)) & 1)
    sidelobes = np.zeros(len(cores), dtype=np.int64)
    for lag in range(1, 6):
        sidelobes = np.maximum(sidelobes, np.abs(np.sum(cores * np.roll(cores, lag, axis=1), axis=1)))
    candidates = np.concatenate([cores[:, 11:16], cores, cores[:, 0:5]], axis=1)[sidelobes == 0]
    chosen = []
    for bits in TRAINING_SET_1:
        partner = sequence_symbols(bits)
        worst = np.zeros(len(candidates), dtype=np.int64)
        for lag in range(-5, 6):
            q = np.array([q for q in range(26) if 0 <= q + lag < 26])
            worst = np.maximum(worst, np.abs(candidates[:, q + lag] @ partner[q]))
            i = np.arange(5, 21)
            worst = np.maximum(worst, np.abs(candidates[:, i + lag] @ partner[i]))
        best = np.nonzero(worst == worst.min())[0]
        symbols = candidates[generator.choice(best)]
        chosen.append("".join("1" if value < 0 else "0" for value in symbols))
    return chosen


def burst_symbols(generator, training_bits):
    symbols = np.ones(SYMBOLS, dtype=np.int64)
    data = 1 - 2 * generator.integers(0, 2, SYMBOLS)
    symbols[3:61] = data[3:61]
    symbols[87:145] = data[87:145]
    symbols[TRAINING_START:TRAINING_START + TRAINING_LENGTH] = sequence_symbols(training_bits)
    return symbols


DEFAULT_PROFILE = (1.0, 0.75, 0.5, 0.3, 0.15)


def paired_burst(seed, snr_db=25.0, ratio_db=4.0, tsc=None, scale=360.0, profile=DEFAULT_PROFILE):
    """One paired burst: samples[156][4] as 12-bit integers, both sequence words, both users'
    symbols (+1 or -1) and the real channels used."""
    generator = np.random.default_rng(seed)
    if tsc is None:
        tsc = int(generator.integers(0, 8))
    training_0 = TRAINING_SET_1[tsc]
    training_1 = TRAINING_SET_2[tsc]
    symbols = [burst_symbols(generator, training_0), burst_symbols(generator, training_1)]

    profile = np.array(profile, dtype=float)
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
