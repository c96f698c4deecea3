# Bit-accurate model of one engine on one paired burst.
import solver
import equalizer

SYMBOLS = 156
STREAMS = 4
TAPS = 5
ORDER = STREAMS * TAPS
TRAINING_START = 61
TRAINING_LENGTH = 26
ENERGY_FIRST = 50
ENERGY_LAST = 101
COVARIANCE_FIRST = TRAINING_START
COVARIANCE_LAST = TRAINING_START + TRAINING_LENGTH - 1
TAP_CORE_FIRST = 5
TAP_CORE_LAST = 20
TAP_SHIFT = 4


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def training_symbols(word):
    return [1 - 2 * ((word >> index) & 1) for index in range(TRAINING_LENGTH)]


def streams_of(samples):
    return [[int(samples[n][m]) for n in range(SYMBOLS)] for m in range(STREAMS)]


def observation(streams, n):
    vector = []
    for m in range(STREAMS):
        for k in range(TAPS):
            vector.append(streams[m][n + k] if n + k < SYMBOLS else 0)
    return vector


def stream_energies(streams):
    return [sum(streams[m][n] * streams[m][n] for n in range(ENERGY_FIRST, ENERGY_LAST + 1))
            for m in range(STREAMS)]


def normalizing_shifts(energies):
    largest = max(energies)
    shift_a = max(0, largest.bit_length() - 14)
    shift_b = max(0, (((26 * largest).bit_length() + 1) >> 1) - 13)
    return shift_a, shift_b


def channel_taps(streams, training):
    taps = []
    for m in range(STREAMS):
        row = []
        for k in range(TAPS):
            total = sum(streams[m][TRAINING_START + i + k] * training[i]
                        for i in range(TAP_CORE_FIRST, TAP_CORE_LAST + 1))
            row.append(saturate(total >> TAP_SHIFT, 12))
        taps.append(row)
    return taps


def tap_power(taps):
    return sum(value * value for row in taps for value in row)


def covariance(streams):
    """Lower triangle in write-back order, entry i (i + 1) / 2 + j for j <= i."""
    entries = [0] * (ORDER * (ORDER + 1) // 2)
    for n in range(COVARIANCE_FIRST, COVARIANCE_LAST + 1):
        x = observation(streams, n)
        for i in range(ORDER):
            for j in range(i + 1):
                entries[covariance_index(i, j)] += x[i] * x[j]
    return entries


def cross_correlation(streams, training):
    vector = [0] * ORDER
    for q in range(TRAINING_LENGTH):
        x = observation(streams, TRAINING_START + q)
        for i in range(ORDER):
            vector[i] += x[i] * training[q]
    return vector


def cancel(streams, taps, decisions):
    symbols = list(decisions)
    residual = []
    for m in range(STREAMS):
        row = []
        for n in range(SYMBOLS):
            regenerated = sum(taps[m][k] * symbols[n - k] for k in range(TAPS) if n - k >= 0)
            row.append(saturate(streams[m][n] - regenerated, 12))
        residual.append(row)
    return residual


def user_pass(streams, training, sequence):
    energies = stream_energies(streams)
    shift_a, shift_b = normalizing_shifts(energies)
    entries = covariance(streams)
    vector = cross_correlation(streams, training)
    weights = solver.solve(entries, vector, shift_a, shift_b)
    soft, decisions = equalizer.equalize(streams, weights, sequence)
    return {
        "energies": energies,
        "shift_a": shift_a,
        "shift_b": shift_b,
        "covariance": entries,
        "cross_correlation": vector,
        "weights": [int(value) for value in weights],
        "soft": [int(value) for value in soft],
        "decisions": [int(value) for value in decisions],
    }


def engine_trace(samples, sequence_0, sequence_1):
    streams = streams_of(samples)
    trainings = [training_symbols(sequence_0), training_symbols(sequence_1)]
    taps = [channel_taps(streams, trainings[user]) for user in range(2)]
    powers = [tap_power(taps[user]) for user in range(2)]
    strong = 1 if powers[1] > powers[0] else 0
    weak = 1 - strong

    sequences = [sequence_0, sequence_1]
    first = user_pass(streams, trainings[strong], sequences[strong])
    residual = cancel(streams, taps[strong], first["decisions"])
    second = user_pass(residual, trainings[weak], sequences[weak])

    soft = [None, None]
    soft[strong] = first["soft"]
    soft[weak] = second["soft"]
    return {
        "taps": taps,
        "powers": powers,
        "strong": strong,
        "first": first,
        "residual": residual,
        "second": second,
        "soft": soft,
    }


def engine_model(samples, sequence_0, sequence_1):
    trace = engine_trace(samples, sequence_0, sequence_1)
    return trace["soft"][0], trace["soft"][1]


def covariance_index(i, j):
    return i * (i + 1) // 2 + j
