import random

import numpy as np

import equalizer as eq

# Training sequence codes 0 to 7 of set 1, first symbol in time as the leftmost digit.
TRAINING_CODES = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]


def sequence_value(code):
    return sum(int(digit) << i for i, digit in enumerate(code))


def burst_bits(rng, training_sequence):
    bits = [rng.randrange(2) for _ in range(eq.SYMBOLS)]
    for i in range(26):
        bits[eq.TRAINING_START + i] = (training_sequence >> i) & 1
    for n in (0, 1, 2, 145, 146, 147):
        bits[n] = 0
    return bits


def received(bits, taps, noise=0.0, rng=None):
    symbols = [eq.bit_symbol(bit) for bit in bits]
    streams = []
    for m in range(eq.STREAMS):
        stream = []
        for n in range(eq.SYMBOLS):
            value = sum(taps[m][k] * (symbols[n - k] if n - k >= 0 else 1)
                        for k in range(len(taps[m])))
            if noise:
                value += rng.gauss(0.0, noise)
            stream.append(max(-2048, min(2047, int(round(value)))))
        streams.append(stream)
    return streams


def least_squares_weights(streams, bits, delay):
    rows = []
    target = []
    for n in range(eq.SYMBOLS - 4):
        rows.append([streams[m][n + k] for m in range(eq.STREAMS) for k in range(eq.TAPS)])
        target.append(eq.bit_symbol(bits[n]))
    solution, *_ = np.linalg.lstsq(np.array(rows, float), np.array(target, float), rcond=None)
    scale = 2000.0 / np.max(np.abs(solution))
    return [int(round(value * scale)) for value in solution]


def test_single_stream_isi_decoded_exactly():
    rng = random.Random(1)
    for code in TRAINING_CODES:
        sequence = sequence_value(code)
        bits = burst_bits(rng, sequence)
        taps = [[700, 350, -210], [0], [0], [0]]
        streams = received(bits, taps)
        w = [0] * eq.WEIGHTS
        w[0] = 1500
        detail = eq.equalize_detail(streams, w, sequence)
        assert detail["bits"] == bits
        assert detail["g"][0] >= 256


def test_multipath_four_streams_decoded_exactly():
    rng = random.Random(2)
    for trial in range(8):
        sequence = sequence_value(TRAINING_CODES[trial])
        bits = burst_bits(rng, sequence)
        taps = [[rng.randint(-400, 400) for _ in range(4)] for _ in range(eq.STREAMS)]
        streams = received(bits, taps)
        w = least_squares_weights(streams, bits, 0)
        soft, decisions = eq.equalize(streams, w, sequence)
        # the filter runs short of samples over the guard symbols 148 to 155
        assert decisions[:148] == [eq.bit_symbol(bit) for bit in bits[:148]]
        assert all(abs(value) >= 20 for value in soft)


def test_soft_signs_match_decisions():
    rng = random.Random(3)
    for trial in range(20):
        sequence = sequence_value(TRAINING_CODES[trial % 8])
        bits = burst_bits(rng, sequence)
        taps = [[rng.randint(-300, 300) for _ in range(3)] for _ in range(eq.STREAMS)]
        streams = received(bits, taps, noise=120.0, rng=rng)
        w = least_squares_weights(streams, bits, 0)
        soft, decisions = eq.equalize(streams, w, sequence)
        for q, value in enumerate(soft):
            decision = decisions[eq.soft_symbol(q)]
            assert value == 0 or (value > 0) == (decision > 0)


def unbounded_forward(samples, levels):
    metrics = [0, 0, 0, 0]
    spread = 0
    for sample in samples:
        new_metrics = []
        for x in (0, 1):
            for y in (0, 1):
                candidates = [metrics[2 * y + z] + eq.branch_metric(sample, levels, x, y, z)
                              for z in (0, 1)]
                spread = max(spread, abs(candidates[0] - candidates[1]))
                new_metrics.append(min(candidates))
        metrics = new_metrics
    return spread


def test_saturation_range_and_metric_bound():
    rng = random.Random(4)
    for trial in range(40):
        sequence = rng.getrandbits(26)
        if trial % 2:
            streams = [[rng.choice((-2048, 2047)) for _ in range(eq.SYMBOLS)] for _ in range(4)]
            w = [rng.choice((-2048, 2047)) for _ in range(eq.WEIGHTS)]
        else:
            streams = [[rng.randint(-2048, 2047) for _ in range(eq.SYMBOLS)] for _ in range(4)]
            w = [rng.randint(-2048, 2047) for _ in range(eq.WEIGHTS)]
        detail = eq.equalize_detail(streams, w, sequence)
        assert len(detail["soft"]) == eq.SOFT_VALUES
        assert all(-31 <= value <= 31 for value in detail["soft"])
        assert all(abs(value) < 2 ** 31 for value in detail["f"])
        assert all(abs(value) <= 4095 for value in detail["samples"])
        assert all(abs(value) <= 2558 for value in detail["levels"])
        assert unbounded_forward(detail["samples"], detail["levels"]) < 2 ** (eq.METRIC_BITS - 1)
        assert 2048 <= detail["scale"] <= 4096
        assert all(word >> 48 == 0 for word in detail["trellis"])


def test_soft_word_packing():
    soft = [(q % 63) - 31 for q in range(eq.SOFT_VALUES)]
    words = eq.soft_words(soft)
    assert len(words) == eq.SOFT_WORDS
    for q, value in enumerate(soft):
        field = (words[q // 4] >> (6 * (q % 4))) & 0x3F
        assert field - 64 * (field >> 5) == value
