"""Bit-accurate model of the equalizer: lane filter, four-state Viterbi, soft output."""

SYMBOLS = 156
STREAMS = 4
TAPS = 5
WEIGHTS = STREAMS * TAPS
TRAINING_START = 61
CORE_FIRST = 5
CORE_LENGTH = 16
SOFT_VALUES = 116
SOFT_WORDS = 29

LEVEL_WIDTH = 10
SAMPLE_LIMIT = 4095
LEVEL_LIMIT = 1023
METRIC_BITS = 16
MARGIN_LIMIT = 1023
RECIPROCAL_FLOOR = 256
RECIPROCAL_BITS = 20
SOFT_SHIFT = 16
SOFT_LIMIT = 31


def saturate(value, limit):
    return max(-limit, min(limit, value))


def training_symbol(training_sequence, index):
    return -1 if (training_sequence >> index) & 1 else 1


def bit_symbol(bit):
    return -1 if bit else 1


def soft_symbol(q):
    return 3 + q if q < 58 else 87 + (q - 58)


def filter_outputs(streams, w):
    y = []
    for n in range(SYMBOLS):
        total = 0
        for m in range(STREAMS):
            for k in range(TAPS):
                if n + k < SYMBOLS:
                    total += w[TAPS * m + k] * streams[m][n + k]
        y.append(total)
    return y


def training_levels(y, training_sequence):
    levels = []
    for k in range(3):
        total = 0
        for i in range(CORE_FIRST, CORE_FIRST + CORE_LENGTH):
            total += y[TRAINING_START + i] * training_symbol(training_sequence, i - k)
        levels.append(total)
    return levels


def level_shift(f0):
    magnitude = f0 if f0 >= 0 else ~f0
    width = magnitude.bit_length() + 1
    return max(0, width - LEVEL_WIDTH)


def branch_levels(g):
    # index 2*y+z: expected level for new symbol +1, previous symbols y, z
    return [g[0] + bit_symbol(y) * g[1] + bit_symbol(z) * g[2] for y in (0, 1) for z in (0, 1)]


def branch_metric(sample, levels, x, y, z):
    if x == 0:
        return abs(sample - levels[2 * y + z])
    return abs(sample + levels[2 * (1 - y) + (1 - z)])


def wrap(value):
    value &= (1 << METRIC_BITS) - 1
    return value - (1 << METRIC_BITS) if value >> (METRIC_BITS - 1) else value


def forward(samples, levels):
    """Returns the trellis (decision and margin per state per step) and the final metrics."""
    metrics = [0, 0, 0, 0]
    trellis = []
    for sample in samples:
        new_metrics = [0, 0, 0, 0]
        decisions = [0, 0, 0, 0]
        margins = [0, 0, 0, 0]
        for x in (0, 1):
            for y in (0, 1):
                state = 2 * x + y
                candidate_0 = wrap(metrics[2 * y] + branch_metric(sample, levels, x, y, 0))
                candidate_1 = wrap(metrics[2 * y + 1] + branch_metric(sample, levels, x, y, 1))
                difference = wrap(candidate_0 - candidate_1)
                choose_1 = difference > 0
                new_metrics[state] = candidate_1 if choose_1 else candidate_0
                decisions[state] = int(choose_1)
                margins[state] = min(abs(difference), MARGIN_LIMIT)
        metrics = new_metrics
        trellis.append((decisions, margins))
    return trellis, metrics


def best_state(metrics):
    low = 1 if wrap(metrics[0] - metrics[1]) > 0 else 0
    high = 3 if wrap(metrics[2] - metrics[3]) > 0 else 2
    return high if wrap(metrics[low] - metrics[high]) > 0 else low


def trellis_word(decisions, margins):
    word = 0
    for state in range(4):
        word |= (decisions[state] | (margins[state] << 1)) << (12 * state)
    return word


def reciprocal(g0):
    return (1 << RECIPROCAL_BITS) // max(abs(g0), RECIPROCAL_FLOOR)


def soft_value(bit, margin, scale):
    magnitude = min(SOFT_LIMIT, (margin * scale) >> SOFT_SHIFT)
    return -magnitude if bit else magnitude


def traceback(trellis, final_state, scale):
    """Newest first: returns decision bits a[0..155] and reliabilities per symbol."""
    bits = [0] * SYMBOLS
    soft = {}
    state = final_state
    bits[SYMBOLS - 1] = state >> 1
    bits[SYMBOLS - 2] = state & 1
    for n in range(SYMBOLS - 1, 1, -1):
        decisions, margins = trellis[n]
        bit = decisions[state]
        bits[n - 2] = bit
        soft[n - 2] = soft_value(bit, margins[state], scale)
        state = 2 * (state & 1) + bit
    return bits, soft


def equalize_detail(streams, w, training_sequence):
    y = filter_outputs(streams, w)
    f = training_levels(y, training_sequence)
    shift = level_shift(f[0])
    g = [saturate(value >> shift, LEVEL_LIMIT) for value in f]
    levels = branch_levels(g)
    samples = [saturate((16 * value) >> shift, SAMPLE_LIMIT) for value in y]
    trellis, metrics = forward(samples, levels)
    final_state = best_state(metrics)
    scale = reciprocal(g[0])
    bits, reliabilities = traceback(trellis, final_state, scale)
    soft = [reliabilities[soft_symbol(q)] for q in range(SOFT_VALUES)]
    decisions = [bit_symbol(bit) for bit in bits]
    return {
        "y": y, "f": f, "shift": shift, "g": g, "levels": levels, "samples": samples,
        "trellis": [trellis_word(*step) for step in trellis], "metrics": metrics,
        "final_state": final_state, "scale": scale, "bits": bits,
        "soft": soft, "decisions": decisions,
    }


def equalize(streams, w, training_sequence):
    detail = equalize_detail(streams, w, training_sequence)
    return detail["soft"], detail["decisions"]


def soft_words(soft):
    words = []
    for word in range(SOFT_WORDS):
        data = 0
        for slot in range(4):
            data |= (soft[4 * word + slot] & 0x3F) << (6 * slot)
        words.append(data)
    return words
