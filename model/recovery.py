# Bit error rates of both users on generated bursts, by covariance window.
import sys

import numpy as np

import bursts
import engine

DATA_SYMBOLS = list(range(3, 61)) + list(range(87, 145))
BURSTS = 40
TRAINING_WINDOW = (engine.TRAINING_START, engine.TRAINING_START + engine.TRAINING_LENGTH - 1)
FIRST_PLAN_WINDOW = (50, 97)

# bound points: SNR, user 1 below user 0, stronger and weaker user's highest rate
BOUNDS = [
    (25.0, 4.0, 0.005, 0.02),
    (20.0, 4.0, 0.005, 0.05),
]
TABLE_POINTS = [(20.0, 4.0), (25.0, 4.0), (25.0, 2.0), (35.0, 4.0)]


def error_rates(snr_db, ratio_db, window, count=BURSTS):
    """Stronger and weaker user's bit error rates over the data symbols."""
    saved = engine.COVARIANCE_FIRST, engine.COVARIANCE_LAST
    engine.COVARIANCE_FIRST, engine.COVARIANCE_LAST = window
    errors = [0, 0]
    try:
        for seed in range(count):
            burst = bursts.paired_burst(seed, snr_db=snr_db, ratio_db=ratio_db)
            trace = engine.engine_trace(burst["samples"], burst["sequence_0"], burst["sequence_1"])
            for user in range(2):
                role = 0 if user == trace["strong"] else 1
                soft = np.array(trace["soft"][user])
                decided = np.where(soft > 0, 1, np.where(soft < 0, -1, 0))
                errors[role] += int(np.sum(decided != burst["symbols_%d" % user][DATA_SYMBOLS]))
    finally:
        engine.COVARIANCE_FIRST, engine.COVARIANCE_LAST = saved
    return [value / (count * len(DATA_SYMBOLS)) for value in errors]


def main():
    print(f"{'SNR':>6} {'ratio':>6}   {'61 to 86':>15}   {'50 to 97':>15}")
    for snr_db, ratio_db in TABLE_POINTS:
        now = error_rates(snr_db, ratio_db, TRAINING_WINDOW)
        old = error_rates(snr_db, ratio_db, FIRST_PLAN_WINDOW)
        print(f"{snr_db:4.0f}dB {ratio_db:4.0f}dB   {100 * now[0]:6.2f}% {100 * now[1]:6.2f}%"
              f"   {100 * old[0]:6.2f}% {100 * old[1]:6.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
