import math
import random

import numpy as np
import pytest

import solver
import solver_schedule

SYMBOLS = 156
STREAMS = 4
TAPS = 5
TRAINING_START = 61
TRAINING_LENGTH = 26


def bit_length(value):
    return int(value).bit_length()


def paired_burst(rng, snr_db, correlated=False, weak_antenna=1.0):
    """Four 12-bit streams of two users through random five-tap channels, plus noise."""
    symbols = [rng.choice([-1, 1], SYMBOLS + 8) for _ in range(2)]
    channels = rng.normal(size=(2, STREAMS, 4))
    if correlated:
        channels[1] = 0.95 * channels[0] + 0.05 * channels[1]
    streams = []
    for m in range(STREAMS):
        value = np.convolve(symbols[0], channels[0][m])[:SYMBOLS]
        value = value + 0.7 * np.convolve(symbols[1], channels[1][m])[:SYMBOLS]
        streams.append(value)
    streams = np.array(streams)
    power = np.mean(streams ** 2)
    streams = streams + rng.normal(size=streams.shape) * math.sqrt(power * 10 ** (-snr_db / 10))
    streams[2:] *= weak_antenna
    streams = streams / np.max(np.abs(streams)) * rng.uniform(300, 2000)
    samples = np.clip(np.round(streams), -2048, 2047).astype(int)
    return samples, symbols[0][TRAINING_START:TRAINING_START + TRAINING_LENGTH]


def solver_inputs(samples, training):
    """Covariance, cross-correlation and both shifts as the estimator forms them."""
    energies = [sum(int(samples[m][n]) ** 2 for n in range(50, 102)) for m in range(STREAMS)]
    largest = max(energies)
    shift_a = max(0, bit_length(largest) - 14)
    shift_b = max(0, -(-bit_length(26 * largest) // 2) - 13)

    def x(n, i):
        m, k = divmod(i, TAPS)
        return int(samples[m][n + k]) if n + k < SYMBOLS else 0

    covariance = [sum(x(n, i) * x(n, j) for n in range(50, 98))
                  for i in range(solver.SIZE) for j in range(i + 1)]
    cross = [sum(x(TRAINING_START + q, i) * int(training[q]) for q in range(TRAINING_LENGTH))
             for i in range(solver.SIZE)]
    return covariance, cross, shift_a, shift_b


def loaded_system(covariance, cross, shift_a, shift_b):
    """The quantized, loaded system that the solver factors, in floating point."""
    rows = solver.load(covariance, cross, shift_a, shift_b)
    matrix = np.zeros((solver.SIZE, solver.SIZE))
    for i in range(solver.SIZE):
        for j in range(i + 1):
            matrix[i, j] = matrix[j, i] = rows[i][j]
    return matrix, np.array(rows[solver.RIGHT_SIDE], float)


def correlation(first, second):
    return float(first @ second / np.linalg.norm(first) / np.linalg.norm(second))


def explained_loss_db(weights, matrix, right_side):
    """How far the weights fall short of the best filter's explained energy, in dB."""
    best = right_side @ np.linalg.solve(matrix, right_side)
    achieved = (weights @ right_side) ** 2 / (weights @ matrix @ weights)
    return 10 * math.log10(best / achieved)


def check_format(weights):
    assert len(weights) == solver.SIZE
    assert all(-2048 <= value <= 2047 for value in weights)
    assert 1024 <= max(abs(value) for value in weights) <= 2047


def test_reciprocal_root_within_two_steps():
    for pivot in range(solver.PIVOT_FLOOR, 32768):
        root, half_shift = solver.reciprocal_root(pivot)
        exact = 2 ** 18 / math.sqrt(pivot << (2 * half_shift))
        assert 1024 <= root <= 2047
        assert pivot << (2 * half_shift) < 1 << 16
        assert abs(root - min(exact, 2047)) <= 2.1


@pytest.mark.parametrize("snr_db, least_correlation", [(5, 0.99), (10, 0.99), (15, 0.99), (20, 0.97)])
def test_normal_covariances_follow_float_solution(snr_db, least_correlation):
    rng = np.random.default_rng(snr_db)
    for correlated in (False, True):
        for _ in range(12):
            samples, training = paired_burst(rng, snr_db, correlated)
            covariance, cross, shift_a, shift_b = solver_inputs(samples, training)
            weights = np.array(solver.solve(covariance, cross, shift_a, shift_b), float)
            check_format(weights)
            matrix, right_side = loaded_system(covariance, cross, shift_a, shift_b)
            assert correlation(weights, np.linalg.solve(matrix, right_side)) > least_correlation
            assert explained_loss_db(weights, matrix, right_side) < 0.05


def test_loading_costs_little_at_working_snr():
    rng = np.random.default_rng(7)
    for _ in range(20):
        samples, training = paired_burst(rng, 12)
        covariance, cross, shift_a, shift_b = solver_inputs(samples, training)
        weights = np.array(solver.solve(covariance, cross, shift_a, shift_b), float)
        matrix = np.zeros((solver.SIZE, solver.SIZE))
        for i in range(solver.SIZE):
            for j in range(i + 1):
                matrix[i, j] = matrix[j, i] = covariance[solver.triangle_index(i, j)] / 2 ** shift_a
        right_side = np.array(cross, float) / 2 ** shift_b
        assert explained_loss_db(weights, matrix, right_side) < 0.1


# Near-singular directions make the weights themselves differ from the float solution,
# so these cases are judged by the filter's explained energy instead.
@pytest.mark.parametrize("kind", ["high_snr", "correlated_high_snr", "weak_antenna"])
def test_poorly_conditioned_covariances_stay_useful(kind):
    rng = np.random.default_rng(11)
    options = {
        "high_snr": {"snr_db": 40},
        "correlated_high_snr": {"snr_db": 40, "correlated": True},
        "weak_antenna": {"snr_db": 20, "weak_antenna": 0.1},
    }[kind]
    for _ in range(12):
        samples, training = paired_burst(rng, **options)
        covariance, cross, shift_a, shift_b = solver_inputs(samples, training)
        weights = np.array(solver.solve(covariance, cross, shift_a, shift_b), float)
        check_format(weights)
        matrix, right_side = loaded_system(covariance, cross, shift_a, shift_b)
        assert explained_loss_db(weights, matrix, right_side) < 0.5


def test_shifts_scale_out():
    rng = np.random.default_rng(3)
    samples, training = paired_burst(rng, 15)
    covariance, cross, shift_a, shift_b = solver_inputs(samples, training)
    weights = solver.solve(covariance, cross, shift_a, shift_b)
    for extra in (1, 3):
        wider_covariance = [value << extra for value in covariance]
        wider_cross = [value << extra for value in cross]
        assert solver.solve(wider_covariance, cross, shift_a + extra, shift_b) == weights
        assert solver.solve(covariance, wider_cross, shift_a, shift_b + extra) == weights


def test_too_small_shift_saturates():
    rng = np.random.default_rng(5)
    samples, training = paired_burst(rng, 15)
    covariance, cross, shift_a, shift_b = solver_inputs(samples, training)
    rows = solver.load(covariance, cross, max(0, shift_a - 4), max(0, shift_b - 4))
    assert max(max(row) for row in rows) == 32767
    check_format(solver.solve(covariance, cross, max(0, shift_a - 4), max(0, shift_b - 4)))


def test_non_positive_pivot_is_raised_to_floor():
    floor = solver.reciprocal_root(solver.PIVOT_FLOOR)
    for pivot in (-32768, -1, 0, 1, solver.PIVOT_FLOOR - 1):
        assert solver.reciprocal_root(pivot) == floor
    negated = [-1000 * (i == j) for i in range(solver.SIZE) for j in range(i + 1)]
    weights = solver.solve(negated, [100 * (i + 1) for i in range(solver.SIZE)], 0, 0)
    check_format(weights)


def test_garbage_input_stays_in_range():
    generator = random.Random(9)
    for _ in range(20):
        covariance = [generator.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(solver.TRIANGLE)]
        cross = [generator.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(solver.SIZE)]
        weights = solver.solve(covariance, cross, generator.randint(0, 31), generator.randint(0, 31))
        assert all(-2048 <= value <= 2047 for value in weights)


def test_zero_right_side_gives_zero_weights():
    rng = np.random.default_rng(2)
    samples, training = paired_burst(rng, 15)
    covariance, _, shift_a, shift_b = solver_inputs(samples, training)
    assert solver.solve(covariance, [0] * solver.SIZE, shift_a, shift_b) == [0] * solver.SIZE


def test_identity_gives_right_side():
    covariance = [(1 << 14) * (i == j) for i in range(solver.SIZE) for j in range(i + 1)]
    cross = [(i - 10) * 300 for i in range(solver.SIZE)]
    weights = np.array(solver.solve(covariance, cross, 0, 0), float)
    assert correlation(weights, np.array(cross, float)) > 0.9999


def test_schedule_model_matches_solve():
    rng = np.random.default_rng(11)
    for trial in range(12):
        samples, training = paired_burst(rng, [5, 12, 20, 40][trial % 4], correlated=trial % 3 == 0)
        covariance, cross, shift_a, shift_b = solver_inputs(samples, training)
        model = solver_schedule.SolverModel(covariance, cross, shift_a, shift_b, taps=list(range(20)))
        assert model.run() == solver.solve(covariance, cross, shift_a, shift_b)
        assert model.hazards() == []
        assert all(model.store.words[230 + index] == index for index in range(20))


def test_schedule_model_on_any_input():
    rng = random.Random(7)
    for trial in range(12):
        covariance = [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(solver.TRIANGLE)]
        cross = [rng.randint(-2 ** 31, 2 ** 31 - 1) for _ in range(solver.SIZE)]
        shift_a, shift_b = rng.randint(0, 31), rng.randint(0, 31)
        model = solver_schedule.SolverModel(covariance, cross, shift_a, shift_b)
        assert model.run() == solver.solve(covariance, cross, shift_a, shift_b)


def test_schedule_packing():
    places = {}
    for column in range(solver.SIZE):
        for row in range(column, solver.SIZE + 1):
            address = solver_schedule.packed_address(row, column)
            assert 0 <= address < 210
            places.setdefault(address, set()).add((row - column) // 2 + 1000 * column)
    assert len(places) == 120
    assert all(len(words) == 1 for words in places.values())


def test_schedule_cycles():
    assert solver_schedule.cycles() == 1247


def test_schedule_hazard_seen():
    model = solver_schedule.SolverModel([0] * solver.TRIANGLE, [0] * solver.SIZE, 0, 0)
    model.run()
    cycle = max(model.store.reads)
    model.store.reads[cycle + 3] = model.store.reads[cycle]
    assert model.hazards()
