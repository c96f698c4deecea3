import numpy as np
import pytest

import bursts
import engine
import recovery
import schedule
import top

DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))


def symbol_errors(soft, symbols):
    decided = np.where(np.array(soft) > 0, 1, np.where(np.array(soft) < 0, -1, 0))
    return int(np.sum(decided != symbols[DATA_SYMBOLS]))


@pytest.mark.parametrize("table", [bursts.TRAINING_SET_1, bursts.TRAINING_SET_2])
def test_training_sequences_are_cyclic_with_clean_autocorrelation(table):
    assert len(table) == 8
    for bits in table:
        symbols = bursts.sequence_symbols(bits)
        assert len(symbols) == 26
        assert (symbols[0:5] == symbols[16:21]).all()
        assert (symbols[21:26] == symbols[5:10]).all()
        assert bursts.periodic_sidelobe(symbols[5:21]) == 0


def test_set_2_comes_from_its_seed():
    assert bursts.generate_set_2(bursts.SET_2_SEED) == bursts.TRAINING_SET_2
    for partner, bits in zip(bursts.TRAINING_SET_1, bursts.TRAINING_SET_2):
        assert bursts.partner_correlation(bursts.sequence_symbols(bits), bursts.sequence_symbols(partner)) <= 7


def test_bursts_are_deterministic_and_in_range():
    first = bursts.paired_burst(11)
    second = bursts.paired_burst(11)
    assert (first["samples"] == second["samples"]).all()
    assert first["samples"].shape == (156, 4)
    assert first["samples"].min() >= -2048 and first["samples"].max() <= 2047
    assert (bursts.paired_burst(12)["samples"] != first["samples"]).any()
    word = bursts.sample_word([-1, 2047, -2048, 5])
    assert word == 0x0058007FFFFF


def test_normalizing_shifts():
    assert engine.normalizing_shifts([0, 0, 0, 0]) == (0, 0)
    assert engine.normalizing_shifts([(1 << 14) - 1, 0, 5, 0]) == (0, 0)
    largest = 52 * 2047 * 2047
    assert engine.normalizing_shifts([1, largest, 3, 4]) == (14, 4)


def test_noiseless_taps_match_the_channel():
    generator = np.random.default_rng(5)
    training = bursts.sequence_symbols(bursts.TRAINING_SET_1[3])
    symbols = bursts.burst_symbols(generator, bursts.TRAINING_SET_1[3])
    channel = generator.integers(-300, 300, (4, 5))
    streams = [list(np.convolve(symbols, channel[m])[:156].astype(int)) for m in range(4)]
    taps = engine.channel_taps(streams, list(training))
    assert taps == channel.tolist()


def test_covariance_from_base_entries_and_edge_corrections():
    # The estimator sums only the entries with k = 0 or k' = 0 and derives the rest.
    streams = engine.streams_of(bursts.paired_burst(3)["samples"])
    entries = engine.covariance(streams)
    first = engine.COVARIANCE_FIRST
    last = engine.COVARIANCE_LAST
    for i in range(20):
        for j in range(i + 1):
            m, k = divmod(i, 5)
            m2, k2 = divmod(j, 5)
            level = min(k, k2)
            value = entries[engine.covariance_index(i - level, j - level)]
            for step in range(1, level + 1):
                p = k - level + step
                q = k2 - level + step
                value += streams[m][last + p] * streams[m2][last + q]
                value -= streams[m][first - 1 + p] * streams[m2][first - 1 + q]
            assert value == entries[engine.covariance_index(i, j)]


def test_cancellation_saturates():
    streams = [[1900] * 156 for _ in range(4)]
    taps = [[900, 0, 0, 0, 0] for _ in range(4)]
    decisions = [-1] * 156
    residual = engine.cancel(streams, taps, decisions)
    assert all(value == 2047 for row in residual for value in row)
    streams = [[-2048] * 156 for _ in range(4)]
    residual = engine.cancel(streams, taps, [1] * 156)
    assert all(value == -2048 for row in residual for value in row)


def test_engine_model_output_format():
    burst = bursts.paired_burst(21)
    soft_0, soft_1 = engine.engine_model(burst["samples"], burst["sequence_0"], burst["sequence_1"])
    for soft in (soft_0, soft_1):
        assert len(soft) == 116
        assert all(-31 <= value <= 31 for value in soft)
    assert (soft_0, soft_1) == engine.engine_model(burst["samples"], burst["sequence_0"], burst["sequence_1"])


def test_both_users_recovered():
    # 25 dB SNR on every stream, user 1 4 dB below user 0, 30 bursts.
    errors = [0, 0]
    strong_found = 0
    for seed in range(30):
        burst = bursts.paired_burst(seed, snr_db=25.0, ratio_db=4.0)
        trace = engine.engine_trace(burst["samples"], burst["sequence_0"], burst["sequence_1"])
        strong_found += trace["strong"] == 0
        for user in range(2):
            errors[user] += symbol_errors(trace["soft"][user], burst["symbols_%d" % user])
    rates = [count / (30 * 116) for count in errors]
    assert strong_found >= 27
    assert rates[0] < 0.06
    assert rates[1] < 0.15


# The solver in the coefficient store takes the same cycles at every lane count, so 9 and 10
# lanes miss their budgets. The engine uses 7.
STORE_BOUND = pytest.mark.xfail(strict=True, reason="the store-bound solver misses the budget above 8 lanes")


@pytest.mark.parametrize("lanes", [7, 8, pytest.param(9, marks=STORE_BOUND), pytest.param(10, marks=STORE_BOUND)])
def test_schedule_within_budget(lanes):
    assert schedule.burst_cycles(lanes) <= schedule.budget(lanes)


def test_schedule_budgets():
    assert [schedule.budget(lanes) for lanes in (7, 8, 10)] == [6200, 5600, 4800]
    cycles = [schedule.burst_cycles(lanes) for lanes in (7, 8, 9, 10)]
    assert cycles == sorted(cycles, reverse=True)


def within_bounds(window):
    for snr_db, ratio_db, strong_bound, weak_bound in recovery.BOUNDS:
        strong, weak = recovery.error_rates(snr_db, ratio_db, window)
        if strong > strong_bound or weak > weak_bound:
            return False
    return True


def test_recovery_bounds():
    assert (engine.COVARIANCE_FIRST, engine.COVARIANCE_LAST) == recovery.TRAINING_WINDOW
    assert within_bounds(recovery.TRAINING_WINDOW)


def test_first_plan_window_misses_recovery_bounds():
    # The bounds must reject the 48-position window that biased the weights.
    assert not within_bounds(recovery.FIRST_PLAN_WINDOW)


# slot rules of the top model

def silent_engine(samples, sequence_0, sequence_1):
    return [0] * top.SOFT_VALUES, [0] * top.SOFT_VALUES


def version(code):
    return top.Tables(list(range(top.TRAINING_ENTRIES)), [(1, code, 8 + code)] * top.CARRIERS)


def committed_model():
    model = top.TopModel(engine=silent_engine)
    model.write_shadow(version(0))
    model.commit()
    assert model.strobe()
    return model


def commit(model, code):
    model.write_shadow(version(code))
    model.commit()


def first_words(model, parity, carriers):
    for carrier in carriers:
        model.ingress(0, 0x80 | (parity << 6) | carrier)


def versions_used(model):
    return [burst.tables.pairing[burst.carrier][1] for burst in model.bursts]


def test_late_bursts_keep_their_slot_bank():
    model = committed_model()
    first_words(model, 0, [0, 1])
    commit(model, 1)
    assert model.strobe()
    first_words(model, 0, [2, 3])
    first_words(model, 1, [5, 6])
    assert versions_used(model) == [0, 0, 0, 0, 1, 1]


def test_carrier_not_above_begins_a_slot():
    model = committed_model()
    first_words(model, 0, [4, 5])
    commit(model, 1)
    assert model.strobe()
    first_words(model, 0, [5, 6])
    assert versions_used(model) == [0, 0, 1, 1]


def test_second_strobe_begins_a_slot():
    model = committed_model()
    first_words(model, 1, [0])
    assert not model.strobe()
    first_words(model, 0, [3])
    commit(model, 1)
    assert model.strobe()
    first_words(model, 0, [7])
    assert not model.strobe()
    commit(model, 2)
    assert not model.strobe()
    first_words(model, 0, [8])
    assert model.strobe()
    assert not model.strobe()
    first_words(model, 0, [9])
    assert versions_used(model) == [0, 0, 0, 1, 2]


def test_no_second_strobe_rule_for_the_first_slot_after_core_reset():
    model = committed_model()
    model.core_reset()
    first_words(model, 0, [3])
    assert not model.strobe()
    commit(model, 1)
    assert model.strobe()
    first_words(model, 0, [7])
    first_words(model, 1, [0])
    assert versions_used(model) == [0, 0, 1]


def test_empty_slots_leave_the_late_bursts_alone():
    model = committed_model()
    first_words(model, 0, [0, 5])
    for _ in range(151):
        assert not model.strobe()
    first_words(model, 1, [0, 1])
    commit(model, 1)
    assert model.strobe()
    first_words(model, 1, [2, 3])
    first_words(model, 0, [0])
    assert versions_used(model) == [0, 0, 0, 0, 0, 0, 1]


def test_bad_carrier_takes_no_part():
    model = committed_model()
    first_words(model, 0, [3])
    commit(model, 1)
    assert model.strobe()
    first_words(model, 1, [50])
    first_words(model, 0, [5])
    first_words(model, 1, [2])
    assert versions_used(model) == [0, 0, 1]
    assert model.counters["bad_carrier"] == 1


def test_commit_waits_for_the_spare_bank():
    model = committed_model()
    first_words(model, 0, [3])
    commit(model, 1)
    assert model.strobe()
    commit(model, 2)
    assert not model.strobe()
    first_words(model, 0, [1])
    assert model.strobe()
    first_words(model, 1, [1])
    assert versions_used(model) == [0, 1, 2]


def test_first_burst_after_core_reset_begins_a_slot():
    """A late burst of the slot that the reset cut takes a commit of the first strobe."""
    model = committed_model()
    first_words(model, 0, [3])
    model.core_reset()
    commit(model, 1)
    assert model.strobe()
    first_words(model, 0, [4, 5])
    assert versions_used(model) == [0, 1, 1]


@pytest.mark.parametrize("strobe_in_reset", [True, False])
def test_core_reset_between_a_slots_bursts(strobe_in_reset):
    model = committed_model()
    assert not model.strobe()
    first_words(model, 1, range(10))
    model.core_reset()
    if strobe_in_reset:
        model.strobe(counted=False)
    else:
        assert not model.strobe()
    first_words(model, 1, range(10, 15))
    first_words(model, 0, range(10))
    commit(model, 1)
    assert model.strobe()
    first_words(model, 0, range(10, 20))
    first_words(model, 1, range(2))
    assert versions_used(model) == [0] * 35 + [1] * 2
